h03: release 1.3.1, the status hold on release 1.3's spares
==========================================================

``make hold`` on release 1.3's layout (commit 751c577). The map gave four
gates (``o21ai_2``, ``nand2_2``, ``inv_2``, ``a21oi_2``), all taken in group
14 beside the configuration unit, and the two hold registers took the spare
flops of groups 14 and 142, the free spare flops nearest the mask registers
(40 and 120 um away). On an earlier build of the layout one ``o21ai_2`` was
set aside after the router left a short between its ``A1`` and ``A2``, which
two met1 wires of other nets shut in, and the next group's took its place.

The first ECO (commit 751c577) put the hold flops on the mask registers'
gated leaf. Sign-off passed every check but clocks: the leaf, now driving
two flops 40 and 120 um off, reached 233 ps at typical at
``spare_14_sdfrtp_1_1/CLK`` against the 150 ps aim, four pins over, the case
G9 foresaw. The plan's answer is an ungated leaf with a spare ``mux2_2`` as
each bit's load enable (``HOLD_CLOCK=leaf`` in the edit). Its first two
trials stopped at the splice: ``clock_leaf280_net``, whose route climbs to
met4, lost 1.5 um of a released met3 wire, which the router replaced by a
hop over via3 and met4 beside the new branch, routed with the other nets or
alone. The edit now takes only a leaf routed on met1 to met3, and the
leaves are routed first, alone, with the router's top layer at met3
(commit 556d5b9): the flops joined ``clock_leaf271_net`` and
``clock_leaf273_net``, the ``mux2_2`` of groups 14 and 142 under the mask
gate's ``GATE`` net, and every released wire was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1, mask leaf
     - Release 1.3.1, ungated leaves
   * - Spares used
     - none of 3,341
     - 6 (4 gates, 2 flops)
     - 8 (4 gates, 2 flops, 2 ``mux2_2``)
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets changed (edit) and rerouted (sign-off)
     -
     - 16 and 16
     - 20 and 20: 8 new, 10 that gain pins, 4 that lose them
   * - Released shapes kept, cut, new
     -
     - 381,460, 101, 403
     - 381,454, 107, 415, all new ones on met1 to met3
   * - Masks that differ (``make hold-masks``)
     -
     - mcon, met1, via, met2, via2, met3
     - the same
   * - Setup at ss ``func``, ``shift``; hold
     - +1.004, +22.669; +0.057 ns
     - +0.933, +22.669; +0.057 ns
     - +0.937, +22.669; +0.057 ns
   * - ``clk`` insertion, skew figure, port skew at ss
     - 3.039, 0.437, 0.152 ns
     - 3.040, 0.461, 0.151 ns
     - 3.040, 0.436, 0.151 ns
   * - Clock slew at typical
     - 131 ps
     - 233 ps, over the aim
     - 131 ps
   * - Power, IR drop
     - 145.045 mW, 0.064%
     - 145.051 mW, 0.064%
     - 145.064 mW, 0.064%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, clocks
     - SIGNOFF PASS

The last ECO passed every check of the sign-off command (31): frozen (base
layers, clock tree with the two hold flops excepted, pins, outline, met4,
via3, via4, met5), equivalence with the patched RTL, gate simulation,
routing, antenna, DRC, LVS, clocks and the goals. Its own checks: clock slew
at every corner and mode (131 ps at typical), layout report, scan shift
through every chain (22 passed, chain 2 at 513 flip-flops), four-state and
latency pass; the wire-delay check gives 503 of 1,000 (the listed miss); the
spare inventory fails on the free ``spare_251_nor2_2_1/Y`` as on release
1.3 (taken up in run h04, where both releases were built again). The verdict lines are in ``runs/release_1.3_signoff.txt``.
