h03: release 1.3.1, the status hold on release 1.3's spares
==========================================================

``make hold`` on release 1.3 (commit 751c577). The map gave four gates
(``o21ai_2``, ``nand2_2``, ``inv_2``, ``a21oi_2``), all taken in group 14
beside the configuration unit, and the two hold registers took the spare
flops of groups 14 and 142, the free spare flops nearest the mask
registers (40 and 120 um away). The first round routed clean; on an earlier
build of the same layout one ``o21ai_2`` was set aside after the router left
a short between its ``A1`` and ``A2``, which two met1 wires of other nets
shut in, and the next group's took its place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Spares used
     - none of 3,341
     - 6 (4 gates, 2 flops)
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets changed (edit) and rerouted (sign-off)
     -
     - 16 and 16: 6 new, 8 that gain pins, 4 that lose them
   * - Released shapes kept, cut, new
     -
     - 381,460 kept, 101 cut, 403 new, all on met1 to met3
   * - Masks that differ (``make hold-masks``)
     -
     - mcon, met1, via, met2, via2, met3 (and met1's 68/10 layer)
   * - Setup at ss ``func``, ``shift``; hold
     - +1.004, +22.669; +0.057 ns
     - +0.933, +22.669; +0.057 ns
   * - ``clk`` insertion, skew figure, port skew at ss
     - 3.039, 0.437, 0.152 ns
     - 3.040, 0.461, 0.151 ns
   * - Clock slew at typical
     - 131 ps
     - 233 ps at ``spare_14_sdfrtp_1_1/CLK``, over the 150 ps aim
   * - Power, IR drop
     - 145.045 mW, 0.064%
     - 145.051 mW, 0.064%

Sign-off passed every check but clocks: frozen (base layers, clock tree
with the two hold flops excepted, pins, outline, met4, via3, via4, met5),
equivalence with the patched RTL, gate simulation, routing, antenna, DRC,
LVS and the goals. The clocks check fails on four pins over 150 ps at
typical: the two hold flops and the mask registers, whose gated leaf now
drives two flops 40 and 120 um off. The own clock slew check passes (its
limit is 0.6 ns at every corner). This is the case G9 foresaw, and the plan's
answer is an ungated leaf with a spare ``mux2_2`` as each bit's load enable.
``eco/hold/edit.tcl`` has it (``HOLD_CLOCK=leaf``: the hold flops on
``clock_leaf272_net`` and ``clock_leaf280_net``, ``mux2_2`` of groups 14 and
142 under the mask gate's ``GATE`` net), but both trials stopped at the
splice. Routed with the other nets, and again in a session of their own
ahead of them, ``clock_leaf280_net`` lost 1.5 um of a released met3 wire,
which the router replaced by a hop over via3 and met4 beside the new
branch, although via3 was blocked there. The mask leaf therefore stands and
the clocks check stays open; the next step is to keep the router off a
released clock wire, or to take the branch to the leaf from a point away
from it.

The own checks on release 1.3.1: clock slew, layout report, scan shift
through every chain (22 passed, chain 2 with the two hold flops), four-state
and latency pass; the wire-delay check fails as on every layout (the listed
miss); the spare inventory fails on the free ``spare_251_nor2_2_1/Y`` as on
release 1.3.
