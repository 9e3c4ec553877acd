rg04: release 1.4's layout and sign-off
=======================================

The grade's final layout is ``make rel14-final`` on commit 19b3e08: the RTL
with the ingress decode (run rg02), gate copies at 35 fF and release 1.0's
core width (run rg03), release 1.3's flow with spares at a ``clk`` period of
10 ns. It is the 35 fF trial's layout to the byte. The full sign-off run in
the working folder (``signoff run signoff/eolienne_ndc_rel14.toml
--record``, 32 minutes beside the own checks and a CI run) gave SIGNOFF PASS
with 31 checks, the goals included; its verdict lines are in
``runs/rg04_signoff.txt`` and its worst paths in
``runs/rg04_paths.txt``. The clean-checkout ``make signoff`` of the same
commit rebuilt this layout to the byte, and releases 1.0 to 1.3.1 to the byte
too, and gave SIGNOFF PASS on all six configurations with the same figures
(58 own-check steps passed, 6 failed: the wire-delay check on each layout). No violation was left for an ECO stage on the
routed database: the router, DRC, LVS, antennas, slack, slew, capacitance
and fanout are clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (12.121 ns)
     - Release 1.4 (10 ns)
   * - Setup slack at ss, tt, ff (``func``)
     - +1.004, +3.992, +4.789 ns
     - +0.714, +2.386, +2.848 ns
   * - Setup slack at ss (``shift``)
     - +22.669 ns
     - +22.674 ns
   * - Hold slack at ff, tt, ss
     - +0.057, +0.142, +0.392 ns
     - +0.083, +0.167, +0.473 ns
   * - Worst setup path
     - ``px_valid`` to ``u_ingress.flight``
     - ``px_data[62]`` (packet type) to ``u_ingress.px_ready``
   * - Cells synthesized, placed
     - 14,620; 22,750
     - 15,915; 23,967
   * - Standard-cell area; utilization
     - 256,903 um2; 48.3%
     - 261,072 um2; 48.3%
   * - ``clk`` insertion at ss, mean; skew figure
     - 3.040, 0.437 ns
     - 2.881, 0.356 ns
   * - ``clk`` spread at ss (layout report)
     - 2.988 to 3.446 ns
     - 2.871 to 3.244 ns
   * - Port skew; clock slew at typical
     - 0.149 ns; 131.3 ps
     - 0.207 ns; 128.6 ps
   * - Hold buffers; clock delay buffers
     - 182; 37
     - 161; 30
   * - Spare groups, spares, largest distance
     - 257, 3,341, 98.0 um
     - 260, 3,380, 97.2 um
   * - Power at the workload
     - 145.049 mW
     - 155.146 mW
   * - of it: clock tree, sequential, combinational, leakage
     - 6.456, 7.360, 7.367, 0.169 mW
     - 8.199, 9.010, 9.042, 0.169 mW
   * - of it: memories (nine 512x32, one 256x32)
     - 123.866 mW (12.298 and 13.183 each)
     - 128.894 mW (12.782 and 13.856 each)
   * - IR drop, 10 mW a macro
     - 1.157 mV, 0.064%
     - 1.216 mV, 0.068%
   * - Stage margins (place, tree, global routing)
     - 1.31, 0.81, 0.39 ns (release 1.2's)
     - 1.04, 0.97, 0.41 ns (the grade's own)

Each memory's share is its Liberty power at the workload's activity plus the
specification's 10 mW, which sign-off adds to every macro; the Liberty part
is 2.782 mW for each 512x32 and 3.856 mW for the 256x32 at 100 MHz, against
2.298 and 3.183 mW at 82.5 MHz. The power outside the memories rises with the clock
(26.25 mW against 21.18), and the workload's energy falls (12,737 nJ against
14,431), since the same lines take 82.1 us in place of 99.5 us.

Own checks on this layout, in the working folder: ``make rel14-clock-slew``
passes at every corner and mode (worst tree pin 0.540 ns at ss against
0.6 ns, worst clock pin 0.206 ns at ss); ``make rel14-layout-report`` passes
with every ``clk`` clock pin six levels below the port; ``make
rel14-spares`` passes (3,120 free pins all reachable); ``make rel14-scan``
22 passed; ``make rel14-check-margins`` passes; latency at 10 ns is 10 and
12 cycles; four-state 32 passed; the random-start reset runs at 10 ns 12
passed. ``make rel14-rc-check`` gives 489 of 1,000 nets within 10% of wire
delay (capacitance -1.5%), the listed miss in ``signoff/pending``.

The stage margins were derived again on this layout (``make rel14-margins``),
keeping the larger of each stage's new figure and that of the 30 fF layout
of run rg03: the tree's margin rose from 0.69 to 0.97 ns (largest loss below
the window 0.962 ns), placement and global routing kept 1.04 and 0.41 ns.
Placed slack at ss on this layout is +0.601 ns at worst (lane 1's
interpolation multiply), and 126 of 12,068 endpoints are under the
placement margin: 24 in the lanes, 95 in the window (the neighbour sums and
the gain multiply) and 7 from ``px_valid``. Every one of them met setup at
sign-off, but the plan's rule that RTL work goes on until placed slack
reaches the placement margin was not carried through; it stands open.
