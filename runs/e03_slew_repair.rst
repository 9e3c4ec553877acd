e03: slew and load of the new nets
==================================

With copies found through inverter pairs, the flow's final report had no
setup or hold violation (worst setup slack +1.22 ns in the flow's own
estimate), but 11 slew and 3 capacitance violations, all on nets of the
ECO:

::

   u_config.u_mask_gate.u_cell/GATE   1.20   2.63   -1.43 (VIOLATED)
   eco_24281_/D1                      1.20   2.31   -1.11 (VIOLATED)
   eco_24359_/A                       1.20   1.88   -0.68 (VIOLATED)

The gate's enable came from a ``nor3_1`` 176 um away, ``w1_last``'s cone
crossed 100 um from a ``nor4bb_1``, and one existing net gained loads far
from its driver. The edit now runs the repair of slew and load before the
cells are put into free sites, with every start cell and every unchanged
net under dont_touch, so that only the ECO's own cells and nets change. It
added 4 buffers and resized 2 new cells, and the final report then showed
no slew, capacitance, setup or hold violation.

Not run: sign-off.
