e04: first sign-off of the ECO
==============================

The layout of e03, with the ECO's sign-off configuration, every group but
the function group, DRC and LVS (commit e985903 with the configuration's
exceptions still empty).

::

   FAIL  grid    6 of 7 items passed
           fail pins: 480 supply pins are on no net of their kind ...
           ECO_FILL_0/VGND, ECO_FILL_0/VNB, ...
   ERROR ir      0 of 1 items passed
           error run: the current of eco_13577_, eco_13598_, eco_13599_ and
           36 more cannot be counted, since their supply pins are on no net
   FAIL  frozen  3 of 5 items passed
           fail placement: 6 changes: _24509_ (removed), _24510_ (removed), ...
           fail clock_tree: 3 changes: u_config.head_mask[0]$_DFF_PP0_ (added), ...
   SIGNOFF FAIL eolienne_ndc_eco: 18 passed; failed: frozen, grid, ir, goals

The goals failed only because the function group, which measures the line
rate, was left out of the run. Structure, equivalence with the patched
synthesis, crossings, antenna, electrical, slack, placement, routing and
clocks passed. Setup at ss was +1.544 ns and hold at ff +0.129 ns in both
modes, with 43 cells added, none moved, 6 removed and 111 nets rerouted.

The new cells' supply pins were not connected, since the flow's global
connection had run long before. The edit now connects them as the grid
does. The frozen table now lists the two registers and the gate, new sinks
of the ``clk`` tree, and the six gates of ``st_err_range``'s old cone that
the new cone left without a load and the edit swept. Sign-off does not
count the fill cells that the ECO takes and adds as placement changes.

The ECO's goals were written into its configuration from the plan's
estimate after the trial rounds e01 to e03 and before this first sign-off
run: at most 300 cells added, none moved and 190 nets rerouted. The bound
on cells counted two fill cells for each placed cell; sign-off's figure
leaves fill out, so 43 stands against the 86 logic cells of the estimate.
