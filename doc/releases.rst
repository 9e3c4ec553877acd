Eolienne-NDC releases
=====================

Every release of the block is described here with what it changed, how it
was signed off and its figures, each with the commit and run it came from.

Release 1.0
-----------

Release 1.0 is the routed block of run r20, with its figures from commit
cce2e15. The commits after it change only documents and run records. Its
``make signoff``, from a clean checkout with an empty build folder, gave
SIGNOFF PASS from the sign-off command (31 checks passed, the record and the
outline goals included) and 9 passed, 1 failed of the project's own checks.
The block is not signed off, because one own check fails: the wire delay of
the estimate, which stands in ``signoff/pending`` with 495 of the 1,000
longest nets within 10% against 900. Its cause is capacitance that follows
each net's neighbours, which a table of one figure per layer cannot follow.
Three attempts (bus spacing, long nets on met3 and met4 with a table fitted
on the longest nets, and a table refitted on the layout that it was checked
on) reached 555, 570 and at best 601. Both routing rules then failed sign-off
and were dropped. The stage margins cover the error in timing, and no
endpoint that met them fails. ``signoff run signoff/eolienne_ndc.toml
--release`` on the same layout also gave SIGNOFF PASS with 31 checks. Its
bars cover the command's own checks, so the project's open wire-delay check
stands outside that verdict. The RTL is frozen as of commit d010f5d, its last
change.

To rebuild the release, run ``make signoff`` in a clean checkout: it builds
the routed block from the RTL, runs the sign-off command and every own check,
and ends with the number passed and failed. ``make views`` then writes the
hand-off views into ``build/views`` and reads them back. The hand-off, item by
item, is listed in the integration notes. The clean checkouts of commits
c62f139, 9895733 and 019e7c7 rebuilt run r20's layout to the byte, with
SIGNOFF PASS and the same figures.

.. image:: layout.png
   :width: 600

The routed block of run r20: curve memories of lanes 0 to 3 (north) and 4 to
7 (south), the status memory (west) and the tile memory (east) in the spine,
the waveform bus channel between lanes 1 and 2 and between lanes 5 and 6,
and the FIFO's region at the east end of the spine.

Release 1.1
-----------

Release 1.1 adds ``HEAD_MASK`` at 0x11: a masked head sends level 0 at every
column, and the neighbour window treats its columns as outside the line (the
interface document's section Head mask). It is made as a functional ECO on
the routed block of release 1.0, which stays as released: ``rtl/``,
``model/`` and ``tb/`` keep their release 1.0 content, and the change is the
patches in ``eco/`` with the ECO scripts beside them (the plan's section
Release 1.1). ``make signoff`` rebuilds release 1.0 to the byte and then
makes the ECO on it. The ECO adds 43 cells and moves none, sweeps 6 dead
gates and reroutes 111 nets, all within its own goals, and the top level
need not rebalance its clocks (integration notes, section Release 1.1).

The figures come from ``make signoff`` run from a clean checkout of commit
c62f139 (``runs/release_1.1_signoff.txt``, run e06). It gave SIGNOFF PASS
from the sign-off command on both configurations, 31 checks for release 1.0
and 32 for release 1.1 (the frozen table, the ECO's goals and the record
included), and 16 passed, 2 failed of the project's own checks: the wire
delay on each layout, the listed miss. Release 1.0's DEF and synthesized
netlist came out equal to the byte to run r20's. The commits after c62f139
change documents, run records and an option of the route script that
``make eco`` does not set; ``make eco`` on the last of them gave the same
DEF to the byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.0
     - Release 1.1
   * - Setup slack at ss, ``func`` and ``shift``
     - >= 0
     - +1.544, +22.664 ns
     - +1.544, +22.664 ns
   * - Hold slack at ff, both modes
     - >= 0
     - +0.127 ns
     - +0.129 ns
   * - ``clk`` insertion at ss, mean; port skew
     - port skew <= 0.5 ns
     - 5.227 ns; 0.238 ns
     - 5.230 ns; 0.238 ns
   * - Cells added, moved; nets rerouted
     - 300, 0; 190 (the ECO's goals)
     - (the start)
     - 43, 0; 111
   * - Power, workload; IR drop
     - 3% per rail
     - 145.0 mW; 0.064%
     - 145.1 mW; 0.064%
   * - Own checks (clock slew, scan, four-state, latency, layout report)
     - pass
     - pass, and the stage margins
     - pass (chain 2 of 512); the stage margins do not apply to an ECO

The stage margins hold the flow's placement, clock tree and global routing
estimates to sign-off, and the ECO has none of those stages, so
``make check-margins`` runs on release 1.0 alone.

The mask test (``+test=mask``) fails on the release 1.0 RTL as it should
(``runs/eco_mask_test_release_rtl.txt``). Release 1.1 is not signed off for
the same reason as release 1.0: the wire-delay check stands open in
``signoff/pending``, with 495 of 1,000 nets on the ECO's layout. Its mutant
run leaves the release 1.0 survivors, one of which (the drain condition of
the ingress) no legal input shows; the verification document lists them
(sections Results and Head mask). The
mask registers are the block's earliest ``clk`` registers, 0.24 ns before
release 1.0's earliest at ss, because their gate hangs on a clock net high in
the tree (runs e06 and e07). The ECO's diode rounds were not needed; on a
stricter antenna rule they placed each wanted diode too far from its gate to
count, and the stage stopped after four rounds (run e08).

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function on the same outline,
pins, macro places and power grid, with a designed ``clk`` tree (the plan's
section Release 1.2, the flow variant ``rel12``). Every ``clk`` clock pin is
six levels below the port, gate copies stand one level above leaf buffers,
each copy drives about the same load, and the tree's sizes are taken once
more on the routed block's extracted wires in the detailed routing step. Its
abstract equals release 1.1's to the byte, and the top level changes only its
clock arrivals (integration notes, section Release 1.2).

The figures come from ``make signoff`` run from a clean checkout of commit
27a45f4 with an empty build folder (116 minutes,
``runs/release_1.2_signoff.txt``). It rebuilt release 1.0 and release 1.1 to
the byte, then release 1.2's layout t36 of run p04 to the byte as the working
build had it. The sign-off command gave SIGNOFF PASS on all three: release
1.0 (31 checks), 1.1 (32) and 1.2 (32, with DRC, LVS, the frozen pins and
outline, the rebuilt abstract and timing models, the goals and the record).
Of the project's own checks 26 passed and 3 failed: the wire-delay check on
each of the three layouts, the listed miss in ``signoff/pending`` (496 of
1,000 nets on release 1.2). The own checks that pass on release 1.2 are the
clock slew at every corner and mode, the layout report with every ``clk``
clock pin six levels down, the clock breakdown, the stage margins, the scan
shift through all eight chains, four-state and latency. Release 1.2 thus
stands where releases 1.0 and 1.1 do: SIGNOFF PASS from the sign-off command,
with the project's wire-delay check open in ``signoff/pending``.

.. image:: rel12_clock_tree.png
   :width: 600

Release 1.2's ``clk`` tree over the routed block (``make rel12-pictures``):
the feed, roots, arms and taps, the gate copies, and the leaf buffers by the
registers, with the FIFO's words at the east end of the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Release 1.1
     - Release 1.2
   * - ``clk`` insertion at ss, mean
     - 3.5 ns (aim 3.6)
     - 5.230 ns
     - 3.014 ns
   * - ``clk`` skew figure at ss
     - 0.47 ns (aim 0.40)
     - 0.630 ns
     - 0.401 ns
   * - ``clk`` port skew at ss
     - 0.5 ns
     - 0.238 ns
     - 0.144 ns
   * - Power, workload
     - below release 1.1's 145.08 mW
     - 145.080 mW
     - 144.898 mW
   * - ``clk`` tree power; hold buffers
     -
     - 6.247 mW; 457
     - 6.198 mW; 155
   * - Setup slack at ss, ``func``; hold at ff
     - >= 0
     - +1.544; +0.129 ns
     - +0.951; +0.087 ns
   * - Clock slew at typical
     - 150 ps
     - 131 ps
     - 132 ps

The skew goal was missed on every layout of run p03 (0.512 to 0.957 ns). Run
p04 found why and closed it. A gate copy's delay follows its load, and the
copies of one leaf arrived early while copies of several leaves stood over
their design load; each copy is now grouped at a realistic leaf load and
brought up to its design load by standing toward its tap, which also moves
wire off the always-on tap nets. Sizes move a leaf by only about 0.05 ns, so
the taps, cluster drivers and leaves may take clock delay buffers. The
placement wires misjudged some tree nets by 20 to 37%, so the tree is sized
again on the extracted wires of the routed block. The skew figure is
0.401 ns, under the goal and 1 ps over the aim of 0.40 ns. Power fell by
0.18 mW, most of it from 302 fewer hold buffers. Setup and hold slack are
smaller than release 1.1's, since ``rel12``'s derived stage margins are
larger, and both are positive at every corner in both modes.

Release 1.3 and 1.3.1
---------------------

Release 1.3 is a new layout of release 1.1's function with groups of spare
cells in its base layers, so that a later fix can be made on metal alone
(the plan's section Release 1.3, the flow variant ``rel13``). Release 1.3.1
is the first such fix: the status hold of each head (``HEAD_MASK`` bits 3
and 2, interface document, section Head mask), made on release 1.3's routed
block with eight spares and new wires and vias on met1 to met3 only. The hold
is known before release 1.3's masks are cut and a product spin would take it
into the RTL; it is made on metal here as the block's first use of its
spares, so that the spare mix, the pin access and the procedure are proven
on a real change before one is needed after fabrication.

The figures come from the sign-off command in the clean-checkout ``make
signoff`` of commits 9895733 and 019e7c7 (the same figures), whose layouts of
release 1.3 and of the ECO that ``make hold`` made on it are equal to the
byte to those built in the working folder at commit b2e4148
(``runs/release_1.3_signoff.txt``, runs h02 to h04). Both gave SIGNOFF PASS,
with 32 checks each: DRC, LVS, the goals and the rebuilt abstract and timing
models on both, and for release 1.3.1 the frozen base layers, clock tree,
pins, outline and met4 to met5 masks, equivalence with the patched RTL, 0
cells added, removed, moved or resized and 20 nets rerouted, the edit's
estimate. The hold registers run on ungated ``clk`` leaves behind a spare
``mux2_2`` each, since on the mask registers' leaf they took its slew at
typical to 233 ps (the first ECO, whose sign-off failed on the clocks check
alone). Every free spare output keeps a met1 blockage through detailed
routing, and once the routes stand the signal nets that still shut one in are
routed again around it (28 pins, 78 nets, run h04); a met2 blockage over
every free output before routing had moved the skew figure to 0.521 ns, over
its goal.

.. image:: hold_spares.png
   :width: 600

The 257 spare groups over release 1.3.1's layout (``make hold-pictures``),
free in green and those with used spares in red.

.. image:: hold_eco.png
   :width: 600

The ECO's region of release 1.3.1 (``make hold-pictures``). New wires are
drawn by layer, met1 in blue, met2 in red and met3 in green, and the released
wires that stay on the four nets that lost a branch in grey. The eight used
spares are framed in yellow and the spare groups in or next to the region in
orange. Groups 142 and 14 are drawn again at about 3.6 times the region's
scale, with each used spare labelled by its kind and each flop by its
register, and an inset places the region on the block. A wire counts as new
where the cut layout lacks it, so wiring that the cut cleared and the router
laid again in the same place shows as new.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Release 1.2
     - Release 1.3
     - Release 1.3.1
   * - Spare groups, cells, area
     - every cell within about 100 um
     - none
     - 257, 3,341, 27,332 um2 (0.43%)
     - 8 spares used (4 gates, 2 flops, 2 ``mux2_2``)
   * - Largest distance to a group
     - 100 um
     -
     - 98.0 um
     - 98.0 um
   * - Placed cells
     -
     - 19,651
     - 22,750
     - 22,750
   * - Setup slack at ss, ``func``, ``shift``; hold
     - >= 0
     - +0.951, +22.595; +0.087 ns
     - +1.004, +22.669; +0.057 ns
     - +0.938, +22.669; +0.057 ns
   * - ``clk`` insertion, skew figure at ss
     - 3.5, 0.47 ns
     - 3.014, 0.401 ns
     - 3.040, 0.437 ns
     - 3.040, 0.436 ns
   * - Clock slew at typical
     - 150 ps
     - 132 ps
     - 131 ps
     - 131 ps
   * - Power; IR drop
     - 145.080003 mW (release 1.3)
     - 144.898 mW; 0.064%
     - 145.049 mW; 0.064%
     - 145.068 mW; 0.064%
   * - Cells added, removed, moved, resized; nets rerouted
     - 0; 20
     -
     -
     - 0, 0, 0, 0; 20
   * - Masks changed
     - met1 to met3 and their vias
     -
     -
     - mcon, met1, via, met2, via2, met3

The clean-checkout ``make signoff`` of commit 019e7c7 (1 h 36 min, at most
three sign-off runs at once) rebuilt all five layouts equal to the working
build's (DEF and netlists to the byte, GDS apart from its header dates) and
gave SIGNOFF PASS on all five configurations, releases 1.0 to 1.3.1, with
their goals and the record check. Every own check passed but the listed
wire-delay check on each layout (46 passed, 5 failed;
``runs/release_1.3_signoff.txt``). That of commit 9895733 gave the same,
before the ECO wire tool's tests gained cases and the hold test a part for
the ends of both heads (nozzles 0 to 4,095); neither changes a layout.

Open: the wire-delay check on both layouts (508 and 505 of 1,000, the listed
miss). The spare inventory passes on both. The groups number 257 against the
60 to 80 first estimated, since the cells in the channels and the buffers
that repair and the tree add later need groups of their own (run h02).
Known weaknesses: after routing, the test for a shut-in spare pin is
stricter than the inventory's and routes only signal nets again, so a pin
shut in by clock wires alone would stay shut; the ECO's router takes only
clock leaves on met1 to met3.

Release 1.4
-----------

Release 1.4 is a 100 MHz speed grade of release 1.3.1's function: ``clk`` at
10 ns, ``hclk`` and the scan shift unchanged, a line in 512 cycles (5.12 us,
195 kHz). The status hold is in its RTL, since a new layout is a product
spin, and one timing change is patched over release 1.3.1's RTL: the ingress
decode is formed with and without the beat taken, so that ``px_valid`` only
selects (``eco/grade_rtl.patch``, run rg02). The layout is the flow variant
``rel14``, release 1.3's flow with spares at the grade's period, on the same
outline, pins, pin order, macro places and orientations, core and power
grid; its abstract equals release 1.1's to the byte and its timing models are
its own (``views/1.4``). The plan's section Release 1.4 derives the budgets
at 10 ns, the FIFO's credit loop and the reset lengths.

The figures come from the full sign-off run of run rg05 in the working
folder, on the layout that the scripts of commit ed7e085 make
(``runs/rg05_own_margins.rst``), which gave SIGNOFF PASS with 31
checks, the goals of period, insertion, skew figure and outline included.
Each stage of ``rel14`` repairs to the larger of release 1.2's and the
grade's own margins (1.31, 0.97 and 0.41 ns), and an antenna ECO on the
routed database routes again the nets that sign-off's antenna check fails
(one on run rg05). The clean-checkout ``make signoff`` of commit 58a1de4
(55 min, ``runs/release_1.4_signoff.txt``) rebuilt release 1.4 equal to run
rg05's layout and releases 1.0 to 1.3.1 to the byte, and gave SIGNOFF PASS
on all six configurations with the same figures, the goals, the lock and the
record check included (release 1.1's run made again alone, after the machine
ran out of memory). Every own check passed but the listed wire-delay
check on each of the six layouts.

.. image:: rel14_spares.png
   :width: 600

Release 1.4's 260 spare groups over its routed block (``make
rel14-pictures``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Release 1.3.1 (12.121 ns)
     - Release 1.4 (10 ns)
   * - ``clk`` period
     - at most 10.0 ns (release 1.4)
     - 12.121 ns
     - 10.0 ns
   * - Setup slack at ss, ``func`` and ``shift``; hold at ff
     - >= 0
     - +0.938, +22.669; +0.057 ns
     - +0.902, +22.695; +0.079 ns
   * - ``clk`` insertion at ss, mean; skew figure
     - 3.5, 0.47 ns
     - 3.040, 0.436 ns
     - 2.885, 0.421 ns
   * - Clock slew at typical
     - 150 ps
     - 131 ps
     - 129.4 ps
   * - Power at the workload; IR drop at 10 mW a macro
     - recorded; 3% per rail
     - 145.068 mW; 0.064%
     - 155.083 mW; 0.068%
   * - Cells placed; spare groups
     -
     - 22,750; 257
     - 24,207; 260
   * - Latency at eight and four lanes; line time
     - 12 cycles; 512 cycles
     - 10, 12; 512
     - 10, 12; 512

The grade's own bench (``tests/grade``) runs beside the locked bench, which
runs unchanged at 10 ns and again at 10.01 ns so that the clocks' phase walks
through every alignment (the verification document, section Release 1.4).
The tree keeps release 1.2's method with gate copies at 35 fF, between the
late FIFO copies at 45 fF and the early window copies at 30 fF (run rg03).
The antenna ECO routed one memory write data net again off met4
(``net1672``). No other violation was left on the routed layout.

Open: the wire-delay check (525 of 1,000, the listed miss). The plan's rule
that RTL work goes on until placed slack at ss reaches the placement margin
was not carried through: the worst placed slack is +0.601 ns against the
1.31 ns in force, with 322 of 12,068 endpoints under it (126 under the
grade's own 1.04 ns), each of which met setup at sign-off (run rg05).
