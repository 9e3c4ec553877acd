rg05: release 1.4 repaired to its own stage margins
===================================================

Release 1.4's flow kept release 1.2's margins as its repair targets after
the grade's own were derived on runs rg03 and rg04. After the tree and on
the global routes, ``repair_timing`` and its power recovery therefore worked
down to 0.81 and 0.39 ns, where the grade's measured losses are 0.97 and
0.41 ns (``setup/margins_rel14.txt``). ``make rel14-check-margins`` judged
only the endpoints that met 0.97 ns after the tree, so it passed.

The margin check now first holds each variant's repair targets, the largest
margin of the tables that its ``SETUP_MARGINS_FILE`` names, to the variant's
own sheet (``make check-repair-margins``, commit 005df11). On the former
``rel14`` settings it failed::

   check_repair_margins: place repair target 1.31 ns, margin 1.04 ns: PASS
   check_repair_margins: cts   repair target 0.81 ns, margin 0.97 ns: FAIL
   check_repair_margins: grt   repair target 0.39 ns, margin 0.41 ns: FAIL
   check_repair_margins: repair tables margins_rel12.txt, margins margins_rel14.txt
   check_repair_margins: FAIL

``rel14`` now names both sheets, and each stage repairs to the larger
margin: 1.31 ns after placement, 0.97 ns after the tree and 0.41 ns after
global routing (commit 3990a3e). Placement's target did not change, and the
placed database came out equal to the byte to run rg04's, as rebuilt from
commit 7ca5399 in a separate folder. The tree and routing stages were run
again from it.

Stage slack
-----------

Worst setup slack at ss by stage, as the flow times its own database
(``make rel14-paths STAGE=...``), against the margin in force:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin in force
     - Worst
     - Endpoints under the margin
   * - Placement
     - 1.31 ns
     - +0.601 ns (lane 1's interpolation multiply)
     - 322 of 12,068 (126 under the grade's own 1.04 ns)
   * - Tree
     - 0.97 ns
     - +1.186 ns (lane 5's interpolation multiply)
     - 0 of 12,272
   * - Global routing
     - 0.41 ns
     - +0.804 ns (window, ``w0_v`` to ``w1_plus2``)
     - 0 of 12,272

The 322 placed endpoints under 1.31 ns are 53 in the lanes, 197 in the
window, 58 from the window to the FIFO, 10 from ``px_*`` and 4 from the
ingress to the lanes.

Antennas
--------

The first layout with the new targets failed only sign-off's antenna check.
Net ``net1672``, write data bit 18 into the curve memories of lanes 6 and 7
and the tile memory, broke the side-area rule on met4 at all three memory
pins::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net1672 on met4 at
           gen_lane[6].u_lane.gen_col[0].u_curve_sram.u_macro/din0[18] (ratio 3181.42, at most 400.00)

The router's own check had passed the net at 3,203 against 3,436. Its route
ran from the driver (``rebuffer1680``, a ``clkinv_8`` at x = 1,902 um) up to
met4 twice on its way to the pins, 355 um of met4 in all. The router's check
credits the driver's diffusion to the memories' met4 gates through those
met4 runs, and sign-off's check does not, so the pins' 0.18 um2 of gate
carried all the met4 alone. Three fixes were tried:

.. list-table::
   :header-rows: 1

   * - Fix
     - Result
   * - Antenna repair again after routing, 10% under the router's limits
     - 32 diodes and 9 load gates; one load gate joined ``net1672``, which
       still failed sign-off's check at 3,181 against 400 on met4. Dropped.
   * - ECO: the net routed again in a scratch session, met4's global
       routing capacity taken away over its area
     - 519.4 um of met4; the ECO's own check with sign-off's rules failed
       it again, and the layout was not replaced
   * - ECO: the same session with met4 blocked over the area but within
       5 um of each macro pin
     - 16.7 um of met4, no violation on the net; sign-off's check passes

The last is the antenna ECO stage that ``rel14`` now runs after its routing
step (``make antenna-eco``, commit ed7e085). Its first sign-off failed the
grid check with 2,140 supply pins on no net: the layout read back from DEF
had lost the grid's global connection rules, so the cells added after the
grid were left off the rails. The write-back now gives the rules of
``flow/pdn.tcl`` again and fails if any supply pin stays open; without those
lines it fails on the same 2,140 pins.

Sign-off
--------

The full sign-off run in the working folder (``signoff run
signoff/eolienne_ndc_rel14.toml --record``, 19 minutes) gave SIGNOFF PASS
with 31 checks, the goals included. Its verdict lines are in
``runs/release_1.4_signoff.txt`` and its worst paths in ``runs/rg05_paths.txt``.
The abstract equals release 1.1's to the byte, and ``views/1.4`` holds the
layout's timing models. The clean-checkout ``make signoff`` of commit
58a1de4 rebuilt this layout to the byte (GDS apart from header dates) and
gave SIGNOFF PASS with the same figures, the record check included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rg04
     - Run rg05
   * - Repair targets after placement, the tree and global routing
     - 1.31, 0.81, 0.39 ns
     - 1.31, 0.97, 0.41 ns
   * - Setup slack at ss, tt, ff (``func``)
     - +0.714, +2.386, +2.848 ns
     - +0.902, +2.408, +2.865 ns
   * - Setup slack at ss (``shift``)
     - +22.674 ns
     - +22.695 ns
   * - Hold slack at ff, tt, ss
     - +0.083, +0.167, +0.473 ns
     - +0.079, +0.169, +0.431 ns
   * - Worst setup path
     - ``px_data[62]`` to ``u_ingress.px_ready``
     - ``px_data[61]`` to ``u_ingress.px_ready``
   * - Cells placed; standard-cell area
     - 23,967; 261,072 um2
     - 24,207; 263,323 um2
   * - ``clk`` insertion at ss, mean; skew figure
     - 2.881, 0.356 ns
     - 2.885, 0.421 ns
   * - ``clk`` spread at ss (layout report)
     - 2.871 to 3.244 ns
     - 2.827 to 3.270 ns
   * - Port skew; clock slew at typical
     - 0.207 ns; 128.6 ps
     - 0.226 ns; 129.4 ps
   * - Hold buffers; clock delay buffers
     - 161; 30
     - 163; 28
   * - Power at the workload
     - 155.146 mW
     - 155.083 mW
   * - of it: clock tree, sequential, combinational, leakage
     - 8.199, 9.010, 9.042, 0.169 mW
     - 8.119, 9.044, 9.027, 0.169 mW
   * - IR drop, 10 mW a macro
     - 1.216 mV, 0.068%
     - 1.216 mV, 0.068%
   * - Nets routed again by the antenna ECO
     - none (no stage)
     - 1

The skew figure rose by 0.065 ns with the tree's new repair and stays under
its goal of 0.47 ns. The spread at ss widened to 0.442 ns, with the latest
leaf again behind a FIFO word's gate (``u_fifo.gen_word[10].u_high_gate``,
3.270 ns).

Own checks on this layout, in the working folder: ``make rel14-check-margins``
passes (every endpoint met the tree's and global routing's margins, and
none of those that met placement's fails at sign-off; one placed endpoint
lost 2.565 ns, 0.065 ns beyond the 2.5 ns window, and the margins derived
again on this run come out the same, 1.04, 0.97 and 0.41 ns, with a placement
window of 2.57 ns; the sheet was not rewritten). ``make rel14-clock-slew``
passes at every corner and mode (worst tree pin 0.547 ns at ss against
0.6 ns, worst clock pin 0.203 ns); ``make rel14-layout-report`` passes with
every ``clk`` clock pin six levels below the port; ``make rel14-spares``
passes (260 groups, 3,380 spares, 97.2 um, 3,120 free pins all reachable);
``make rel14-scan`` 22 passed, with the chains of run rg04; the floorplan and
placed checks pass; latency at 10 ns is 10 and 12 cycles; four-state 32
passed; the random-start reset runs at 10 ns 12 passed. ``make
rel14-rc-check`` gives 525 of 1,000 nets within 10% of wire delay
(capacitance -0.6%), the listed miss in ``signoff/pending``.

The placed slack is run rg04's, so the plan's rule that RTL work goes on
until placed slack reaches the placement margin stays open, now against the
1.31 ns in force as well as the grade's own 1.04 ns.
