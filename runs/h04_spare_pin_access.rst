h04: release 1.3's shut-in spare output opened
==============================================

Run h02's release 1.3 layout failed the spare inventory on one free pin,
``spare_251_nor2_2_1/Y``, and so did release 1.3.1, built on it (run h03).
This run found the cause, tried a fix before detailed routing that moved
the skew figure over its goal, and settled on a fix after it. Each layout
came from ``make rel13-final`` (``REL13_VARIANT`` and the settings named
below for the trials) in the working build folder and was judged by the
inventory (``scripts/spare_inventory.tcl``) and by the sign-off command's
groups named in each row; the last in full.

Cause
-----

The met1 blockage over the pin stood on its one spot clear of the wired
inputs, at (2070.69, 1208.19) um, and the router kept it free. But
``scan_en_tree_0_121`` ran met1 down both sides of it, 0.46 um away on the
next met2 tracks, and across above it one met1 track up, and another net
took the met2 track over the spot. A via up fits neither over the spot nor
beside it, and the other spots of the pin lie under the wired inputs' met1
clearances or the clock leaf ``clock_leaf237_net``. Only li1, which the
router does not use, still reaches the pin.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against h02's release 1.3
     - Inventory
     - Skew figure at ss, power, other
   * - met2 everywhere (the working tree after febd37a, sign-off in full)
     - a met2 blockage over a via at the middle spot of every free output's
       met1 blockage, before detailed routing
     - PASS: 0 pins without a spot, 10,206 of 11,822 spots usable
     - 0.521 ns against the goal of 0.47 ns, 145.026 mW; SIGNOFF FAIL on the
       goals alone (30 passed); its ECO SIGNOFF PASS (31)
   * - the same with gate copies at 40 fF (``REL12_COPY_LOAD=40``;
       clocks, power, slack and electrical)
     - as above
     - not run
     - 0.356 ns, but 145.37 mW, over the goal of 145.080003 mW, and
       ``_24274_/S`` at 1.346 ns at ss against the 1.2 ns slew limit
   * - the same with delay buffers at the roots (``REL12_DELAY_LEVELS="2 3
       4 5"``), and with copies up to 600 um toward their taps
       (``REL12_COPY_WIRE=600``)
     - as above
     -
     - both the same DEF to the byte as the first: no size or place changed
   * - met2 on one-spot blockages alone (1,028 of 3,084)
     - as the first, on blockages of one spot
     - not run
     - not timed: the tree's sizing aimed level 3 at 2.987 ns, as in the
       first (2.988), against 3.049 on h02's layout
   * - routes opened after routing (release 1.3)
     - ``flow/rel13/route_done.tcl``, below
     - PASS: 0 pins without a spot, 10,200 of 11,822 spots usable
     - 0.437 ns, 145.05 mW (clocks, power, slack and electrical), then the
       full run below

The blockages change the routes all over the block: with met2 over every
free output the route stage's antenna rounds put 529 diodes in place of
480, and its repairs sized 121 cells otherwise and moved 27. Release 1.2's
sizing of the tree on the routed wires aims each level at the upper quartile
of that level's subtrees as they stand. On these routes it aimed the arms at
2.988 ns and the taps at 3.013 ns, against 3.049 and 3.078 ns on h02's,
while the FIFO's words at the east edge, which no size makes earlier, stayed
the latest at 3.458 ns (own extraction): the earliest register,
``u_window.w2_sum[99]``, came to 2.911 ns behind a gate copy already at
``sdlclkp_1`` and a leaf whose smaller sizes break the leaves' 0.2 ns slew
bound. Sizing those cells toward a bound 0.40 ns under the latest pin
(a trial of ``route_done.tcl``, not kept) found only two leaves it could
change. A fix that leaves the routes alone where no pin is shut in was
therefore taken.

Release 1.3
-----------

The met1 blockages are placed before detailed routing as in h02, so the
tree and its sizing come out as there (the clock stage's DEF equal to the
byte, the arms aimed at 3.049 ns). Once release 1.2's sizing on the routed
wires is done, ``route_done.tcl`` tests every free output's blockage: a via
to met2 fits over one of its spots, or at the next met2 track on either side
with a met1 run to it, clear of every other net's met1 and met2 by their
spacing. The test is stricter than the inventory's, which also takes the
other contact shapes and a run of three tracks: it found 28 pins shut in,
``spare_251_nor2_2_1/Y`` among them. The 78 signal nets in the way of them
(clock nets held) were routed again with a met2 blockage over each pin's
middle spot, with no routing violation; the incremental global route
mended 11 antenna violations on them with 15 jumpers and 10 diodes. Nothing
else in the layout changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run h02 (751c577)
     - Release 1.3, this run
   * - Spare groups, cells, area
     - 257, 3,341, 27,332 um2 (0.43%)
     - the same
   * - Placed cells; antenna diodes
     - 22,740; 480
     - 22,750; 490
   * - Largest distance to a group
     - 98.0 um
     - 98.0 um
   * - Free pins without a usable spot; spots usable
     - 1 (``spare_251_nor2_2_1/Y``); 10,188 of 11,822
     - 0; 10,200 of 11,822
   * - Setup at ss ``func``, ``shift``; hold
     - +1.004, +22.669; +0.057 ns
     - +1.004, +22.669; +0.057 ns
   * - ``clk`` insertion, skew figure, port skew at ss
     - 3.039, 0.437, 0.152 ns
     - 3.040, 0.437, 0.149 ns
   * - Clock slew at typical
     - 131 ps
     - 131 ps
   * - Power; IR drop
     - 145.045 mW; 0.064%
     - 145.049 mW; 0.064%
   * - Wire-delay check (listed miss)
     - 506 of 1,000
     - 508 of 1,000
   * - Sign-off
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (31)

Its own checks: the inventory passes (``make rel13-spares``) and fails on
the planted shut-in pin (``make rel13-spares-fault``); clock slew at every
corner and mode (131 ps at typical), the layout report, scan shift through
every chain (22 passed), the stage margins, four-state and latency pass;
the wire-delay check gives 508 of 1,000 nets, the listed miss.

Release 1.3.1 was built again on this layout by ``make hold``: the same four gates, two
flops and two ``mux2_2`` of groups 14 and 142 as in run h03, the hold flops
on ``clock_leaf271_net`` and ``clock_leaf273_net``, in one round. Of the 28
opened pins, ``spare_14_mux2_2_1/X`` is one that the ECO uses; its met1 and
met2 blockages are cleared with the others over the used spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1, run h03
     - Release 1.3.1, this run
   * - Spares used
     - 8 (4 gates, 2 flops, 2 ``mux2_2``)
     - the same 8
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 20
     - 0, 0, 0, 0; 20, the goal
   * - Released shapes kept, cut, new
     - 381,454, 107, 415
     - 381,603, 107, 414, all new ones on met1 to met3
   * - Masks that differ (``make hold-masks``)
     - mcon, met1, via, met2, via2, met3
     - the same (8 of 60 layers)
   * - Setup at ss ``func``, ``shift``; hold
     - +0.937, +22.669; +0.057 ns
     - +0.938, +22.669; +0.057 ns
   * - ``clk`` insertion, skew figure, port skew at ss
     - 3.040, 0.436, 0.151 ns
     - 3.040, 0.436, 0.149 ns
   * - Clock slew at typical
     - 131 ps
     - 131 ps
   * - Power; IR drop
     - 145.064 mW; 0.064%
     - 145.068 mW; 0.064%
   * - Wire-delay check (listed miss)
     - 503 of 1,000
     - 505 of 1,000
   * - Sign-off
     - SIGNOFF PASS (31)
     - SIGNOFF PASS (31)

Its own checks: the inventory (3,076 free pins, all reachable, 8 used),
clock slew at every corner and mode (131 ps at typical), the layout report,
scan shift through every chain (22 passed, chain 2 at 513), four-state and
latency pass; the wire-delay check gives 505 of 1,000, the listed miss.
The verdict lines of both full runs and of the failed one are in
``runs/release_1.3_signoff.txt``.
