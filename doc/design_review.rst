Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan and
requirements added cases S1 to S5, and a reading of the layout, the run
records and the scripts before hand-off added cases C1 to C5. The plan of
release 1.1, the head mask as an ECO on the released block, was reviewed
against the released specification and RTL in the same way (cases E1 to E5),
and so was the plan of release 1.2, a designed clock tree and power recovery
(cases F1 to F3). Case F4 was found by the estimate of release 1.2's first
tree structure, and case F5 by its routed layouts. Each row gives the failing case found in
the plan, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case in the plan
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two beats shared one FIFO word, so the first waited for the second and
       reached the FIFO at edge 12 with eight lanes and at edge 13 or 14 with
       four, over the 12 cycles allowed.
     - serious
     - One beat per FIFO entry, two entries per head word. The window waits
       only for the next beat's first two columns. Edge 11 with eight lanes,
       12 with four.
     - Latency check at LANES = 8 and LANES = 4, failing above 12
   * - R2
     - A misplaced ``px_last`` left a beat waiting forever and hung the
       stream. Skipping to ``px_last`` decoded pixel beats as headers and
       wrote pixel data into memories. A memory write past the end wrapped.
     - serious
     - ``px_last`` ends packets only and line ends come from the beat counter.
       An early end is completed with blank beats, extra beats and unknown
       types are dropped to ``px_last``, and writes past the end stop and are
       flagged.
     - ``framing`` run, each error followed by traffic checked against the
       model
   * - R3
     - Two status updates to one word overlapped their read-modify-writes and
       the second restored the first nozzle's old status. A band right after
       an update read the status memory in the cycle of the update's write.
     - serious
     - A header or pixel beat waits until every memory operation of earlier
       packets is complete.
     - ``config`` run, with back-to-back updates to one word and an update
       followed at once by a band
   * - R4
     - With the identity curve x = 255 gave v = 1,016, which is level 2 for
       thresholds up to 5.
     - serious
     - t = (771x + 128) >> 8 and v = u + (u >> 8), which reaches 1,023.
     - ``levels`` run, solid fill and blank at all 256 thresholds
   * - R5
     - A reset of one side cleared the other side of the FIFO
       asynchronously, left the head a fragment of a line, and let
       ``px_ready`` accept a beat while the ingress was in reset.
     - serious
     - Clear handshake between the two sides, ``px_ready`` and ``hd_valid``
       from registers cleared by the synchronized resets, head reset discards
       the rest of the line, minimum reset lengths in both clocks.
     - ``reset_core``, ``reset_head``, ``reset_both`` and ``sweep`` runs;
       random start state runs
   * - R6
     - Only the 0.6 ns clock transition limit was planned, while sign-off
       holds every clock pin to 150 ps at the typical corner.
     - serious
     - The tree is built to 150 ps at typical, with limited fanout behind
       each gate. The project's clock slew script checks 0.6 ns at every
       corner.
     - Sign-off clocks check and ``make clock-slew`` on the routed block
   * - R7
     - With split and gain registers in the west and the window in the east,
       stage 8 needed 11.2 to 13.3 ns at ss against about 11.0.
     - serious
     - Split and gain registers sit in the window, weights are looked up
       before the values arrive, and the own-value add and clamp move to the
       levels stage.
     - Placed timing at ss, then sign-off setup
   * - R8
     - Port-1 inputs on the top face of each 512x32 macro could not be tied
       off with the rows flush against the core edge.
     - minor
     - The die extends at least 15 um beyond each macro's outer face, free of
       rings.
     - Floorplan check; sign-off routing and structure checks
   * - R9
     - ``px_ready`` had no output budget and the scan ports had none in
       ``shift``.
     - minor
     - ``px_ready`` comes from a register with 4.8 ns; scan ports have 10 ns
       of 50 in ``shift``.
     - Sign-off sdc and constrained checks in both modes
   * - R10
     - Releasing a line's last beat at once put it in the same window stage
       as the beat before it.
     - minor
     - The last beat keeps its slot and skips only the wait, with the next
       beat's columns masked.
     - ``nozzles`` run, lines ending with failed nozzles, back-to-back lines
   * - R11
     - The macros have typical views only, and the sign-off derate of 10% may
       understate their access at ss.
     - minor
     - The read path budget takes the access at 2.2 times typical, and the
       constraints apply that factor at the slow corner (see S5).
     - Sign-off setup on the capture registers
   * - S1
     - After a core reset alone in mid-packet, a source that was not reset
       continues with pixel beats, which were decoded as a header and could
       write memories.
     - serious
     - After a core reset the ingress drops every beat up to and including
       the first ``px_last``. A source that restarts with the block sends a
       one-beat Null packet first.
     - ``reset_core`` run
   * - S2
     - A core reset alone cleared the head side of the FIFO, so the head drive
       got part of a line followed by the next line.
     - serious
     - Each FIFO entry carries the number of head words left in its line. On
       a core reset the head side completes the open line with level-0 words
       and ``hd_last``.
     - ``reset_core`` run, checking whole lines at the head drive, also with
       whole lines waiting in the FIFO
   * - S3
     - The write pointer cleared asynchronously could reach the head side
       before its clear did, so a stale word was sent.
     - serious
     - Pointers are never cleared by an asynchronous reset. A request and
       acknowledge handshake clears the head side first, then the write
       pointer, and both sides wait for its end.
     - ``sweep`` run, reset asserted at every offset of a transfer
   * - S4
     - An asynchronous reset could change a memory's address during a write
       and overwrite another word.
     - serious
     - Registers that drive a macro's write request, address and data have no
       asynchronous reset. Write requests clear on a synchronous copy of the
       core reset, so a registered write completes. Memory contents are kept
       over a reset.
     - ``reset_core`` run, reset between edges at 27 offsets during a status
       write
   * - S5
     - Sign-off derates the macros by 10% at every corner, while the read
       budget assumes 2.2 times the typical access at ss.
     - serious
     - The constraints derate the macros' cell delays by 2.2 late at the slow
       corner in the flow and in sign-off.
     - Sign-off setup at ss on the capture registers
   * - C1
     - The wire estimate reached 486 of the 1,000 longest nets within 10% in
       delay, against 900, with one attempt made.
     - serious
     - A breakdown by class, position and layer (``make rc-breakdown``)
       showed resistance within 3% and capacitance following each net's
       neighbours. Bus spacing, long nets on met3 and met4, and a fit on the
       longest nets each cut one part of the error (runs r07 to r09), at best
       570. The two routing rules failed sign-off in r18 and were dropped,
       and the final run r20 reads 495. The target stays open in
       ``signoff/pending``.
     - ``make rc-check``, runs r07 to r09 and r17 to r20
   * - C2
     - Lane 3's curve memory clock pin saw 164 ps of slew at typical, over
       the plan's 150 ps, because a tree leaf far from the pin drove it.
     - minor
     - Each macro clock pin has a ``clkbuf_4`` of its own beside it. The
       worst register or macro clock pin reads 131 ps at typical in r20.
     - ``make clock-slew``, runs r11 and r20
   * - C3
     - ``clk`` reached its registers 5.07 ns after the port at ss, and
       ``hclk`` took 2.18 ns to reach 66 registers by the bus channel.
     - minor
     - ``clk`` enters on the north edge next to the trunk's middle, and the
       FIFO has a region by the east pins, which cut ``hclk``'s insertion at
       ss from 2.29 to 1.90 ns. The ``clk`` insertion stands (5.49 ns mean
       at ss in r20), since the tree builder balances every register to the
       deepest gated branch (runs r10 and r14), and the plan says why.
     - ``make layout-report``, runs r10 to r14 and r20
   * - C4
     - The placer gathered the FIFO by the bus channel, 1.6 mm from the head
       drive pins, while the plan put it east.
     - minor
     - A region at the east end of the spine holds the FIFO's registers. An
       ingress region by the west pins cost input slack and was not kept.
     - ``fifo_place`` in ``check_floorplan``, runs r11, r12 and r15
   * - C5
     - The placement margin of 2.94 ns was set by endpoints with several ns of
       slack, and on one run the tree's largest loss exceeded its margin.
     - minor
     - Clock gates get their early tree arrival before the tree, and each
       margin is the largest loss among the endpoints below a window. The
       check reports that loss for every stage.
     - ``make check-margins``, runs r13 (M4 to M6) and r20
   * - E1
     - The mask registers hung on a configuration register's clock gate. Each
       of those gates opens on its own address, so on the ``GAIN`` gate a
       write of ``HEAD_MASK`` = 2 would not load, head 1 would fire, and a
       later ``GAIN`` write would load the mask.
     - serious
     - The mask has a gate of its own, enabled by a write of 0x11 with
       ``scan_en`` as test enable, on an ungated ``clk`` leaf beside the
       configuration gates.
     - ``mask`` run (a ``GAIN`` write after the mask), gate simulation of the
       ECO's netlist and equivalence of its final netlist with the patched
       RTL in sign-off, runs e05 and e06
   * - E2
     - With ``HEAD_MASK`` = 2 a failed column 2,048 weighted toward -1 fired
       column 2,047 of head 0 on white paper, and ink of failed columns 2,046
       and 2,047 toward +1 and +2 was lost in masked columns.
     - serious
     - A masked head's columns count as outside the line in the window: with
       a head masked, beat 255 ends the line there.
     - ``mask`` run, failed columns on both sides of the boundary with each
       head masked, against the model
   * - E3
     - An incremental route moved neighbours and the ``clk`` trunk, and the
       plan went from routing straight to fill, although long new nets can
       break the antenna rule.
     - serious
     - Only the changed nets are routed, with every other net held as special
       wiring in a scratch session, and a round with diodes follows each
       antenna violation until the check is clean, before fill. Insertion and
       port skew are compared with release 1.0.
     - ECO runs e02 to e08: in e06, 111 nets rerouted by sign-off's count,
       one routing round, no antenna or routing fault, ``clk`` insertion
       +3 ps and the port skew unchanged; e08 for the diode rounds
   * - E4
     - The nearest chain by location could be chain 7, on ``hclk``, whose hop
       into a ``clk`` register fails shift hold at ff by about 1 ns.
     - minor
     - The mask registers join the nearest of chains 0 to 6.
     - ``make eco-scan`` (chain 2 of 512, every chain shifted), sign-off's
       shift hold at ff, run e06
   * - E5
     - A mask write sent as the first packet after a reset is dropped by the
       resynchronizing ingress, so that case tested nothing.
     - minor
     - The case is the first packet after the Null packet that follows the
       reset.
     - ``mask`` run, resets part
   * - F1
     - One gate copy per cluster drives all of that cluster's registers. The
       window's input stage has at least 80 registers behind one gate, 132 fF
       of clock pins, or 0.61 ns on an ``sdlclkp_4`` at ss before any wire,
       over the 0.6 ns clock limit.
     - serious
     - Gate copies by place and by load, each within a design load of 45 fF
       with wire and its leaf inputs at 5 fF each, several in a part of the
       block where needed, all at one level, every clock pin the same number
       of levels from the port. A copy under its design load stands toward
       its tap until it drives that load, since a copy's delay follows its
       load.
     - ``make rel12-clock-slew`` at every corner and mode, sign-off's clocks
       check (132 ps at typical, run p04, layout t36), the layout report's
       levels (3,584 clock pins six levels down) and the clock script's depth
       check after the tree, after global routing and after detailed
       routing
   * - F2
     - Power recovery downsizes long repeater chains until their slack equals
       the global-route margin, and a downsized repeater is about four times
       as sensitive to the wire estimate, so an endpoint that met the stage
       margin fails at sign-off.
     - serious
     - A first ``rel12`` run with recovery on measures each stage's slack
       loss, the margins of ``rel12`` are derived from it, and recovery stops
       at those margins.
     - Run p03: margins derived on t2 (place 1.31, cts 0.81, grt 0.39 ns,
       ``setup/margins_rel12.txt``); ``make rel12-check-margins`` on the final
       layout t36 of run p04
   * - F3
     - The plan promised the macros and grid unchanged, but the frozen table
       kept only pins, pin order and outline, so a moved macro or strap would
       pass.
     - minor
     - The frozen table also keeps met5 and via4, and the floorplan check
       holds each macro's place and orientation to release 1.0's on
       ``rel12``'s placed design.
     - Sign-off's frozen check of release 1.2, ``make rel12-check-floorplan``
       in CI (``macro_place`` on all ten memories)
   * - F4
     - Gate copies on the registers, as F1's first fix had them, number 566,
       since a gate's registers lie spread over the block, and the wire to
       each copy toggles in every cycle while 44 of the 70 gates are off in
       over 98% of the workload's cycles. The estimate put that tree 2.1 mW
       over release 1.1's.
     - serious
     - Every register hangs under a leaf buffer, and the gate copies stand
       one level above the leaves, each within 45 fF of leaf inputs, at the
       level of the ungated leaves' drivers, so below a gate that is off
       nothing toggles.
     - Run p02 (estimates of five structures); sign-off's power in runs p03
       and p04 (144.90 mW on t36 against release 1.1's 145.08 mW); a copy for
       every leaf (t16 of run p04) cost 0.97 mW more in the tree
   * - F5
     - The tree is balanced on placement wires, on which some tree nets stood
       20 to 37% over their extracted load, and the routed block's skew
       figure came out at 0.52 ns against the goal of 0.47 ns; sizes alone
       move a leaf by about 0.05 ns, too little to lift its earliest
       branches.
     - serious
     - The taps, cluster drivers and leaves may take clock delay buffers,
       and the detailed routing step sizes every level of the tree again on
       the routed block's extracted wires and routes the changed cells' nets
       again. A root's group is split again where its load with the run from
       the roots' place passes 300 fF.
     - Run p04: skew figure 0.401 ns on t36 (sign-off), ``make
       rel12-clock-slew`` at every corner and mode, the depth check after
       detailed routing

Release 1.3: spare cells and a metal-only fix
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - G1
     - A spare's output is unconnected while release 1.3 is routed, so other
       nets' met1 may cover every access point, and the ECO's router finds
       no way in.
     - serious
     - A met1 routing blockage over each free spare output through detailed
       routing; once the routes stand, each blockage is tested for a via up
       to met2, and the signal nets that shut a pin in are routed again with
       a met2 blockage over it (run h04); the inventory confirms an access
       spot on every free pin.
       Inputs are reached by the tie wiring, which the cut clears off a
       reused pin; a spare the router still cannot reach is set aside and
       the next taken.
     - ``make rel13-spares`` (3,084 free pins, all with a usable spot, run
       h04, after one without in run h02) and ``make rel13-spares-fault``; the ECO's routing rounds (run h01, and
       one ``o21ai_2`` set aside between two met1 wires of other nets)
   * - G2
     - Rerouting a net that loses a pin changes met4 and via3 where it used
       them.
     - serious
     - Every net keeps its released wires but the met1-to-met3 branch to a
       lost pin; the cut refuses one that touches met4 or via3, and the
       splice refuses any lost released shape or new shape above met3.
     - Sign-off's frozen check of release 1.3.1 with met4, via3, via4 and
       met5 held; ``eco/hold/kept_wires.py`` in ``make hold``;
       ``tests/def_wires/run.sh`` (its met4 refusal case)
   * - G3
     - A filter by the mask in force lets the late "all failed" reports of
       the last masked lines through once the mask is cleared.
     - serious
     - A status hold of its own for each head, set and cleared by the host
       apart from the mask.
     - The bench's ``hold`` test, which fails on release 1.1's RTL
       (``runs/hold_test_release_rtl.txt``)
   * - G4
     - 30 to 40 groups cannot put every cell within 100 um of a group.
     - minor
     - The count is derived from the spread.
     - The inventory's largest distance, 98.0 um over 257 groups (run h02)
   * - G5
     - ``spare_<group>_<kind>`` names two cells alike.
     - minor
     - The name ends with an index.
     - The inventory's name check
   * - G6
     - A power goal at release 1.2's measured figure leaves no room for a new
       placement.
     - minor
     - Release 1.2's goal plus the spares' leakage.
     - Sign-off goals of release 1.3 (145.080003 mW; 145.045 mW, run h02)
   * - G7
     - A Lines packet sent with the head still masked shows none of its
       status, so the test could not fail on release 1.1.
     - minor
     - The Lines packets that read the status are sent with the mask clear.
     - The ``hold`` test on release 1.1's RTL
   * - G8
     - A spare diode can be far from the gate, and release 1.1's diode rounds
       counted only a diode on the gate's own met1 piece.
     - minor
     - Antennas are judged by the router's and sign-off's antenna checks.
     - The routing session's antenna check (no violation) and sign-off's
       antenna check of release 1.3.1
   * - G9
     - One pin more on a register leaf took its typical slew over 150 ps in
       run e07.
     - minor
     - The hold flops join the mask registers' leaf only if it keeps the
       aim with them; the inventory names a clock leaf for every spare flop.
     - ``make hold-clock-slew`` and sign-off's clocks check of release 1.3.1
       (run h03: 233 ps on the mask registers' leaf, 131 ps with the hold
       flops on ungated leaves behind a spare ``mux2_2``)
   * - G10
     - With ``LINE_BEATS`` of 256 or less head 1 prints nothing and reports
       failed as if masked.
     - minor
     - The hold acts at any line length.
     - The ``hold`` test's 256-beat lines with head 1 held
   * - G11
     - The hold is known before the masks are cut, so a metal spin costs a
       sign-off the RTL would not.
     - minor
     - None to the releases; the releases document states why it is made
       on metal (section Release 1.3 and 1.3.1).
     - Sign-off of release 1.3.1 with ``base_layers`` frozen

Release 1.4: a 100 MHz speed grade
----------------------------------

The plan's release 1.4 section was reviewed against the requirements by
working its cases at a 10 ns ``clk`` period. Three serious and three minor
faults were found, one further case was answered without a change, and the
plan was corrected for each fault.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - H1
     - An input register stage on the pixel stream takes a spare edge at
       eight lanes and the only edge left at four, where the latency is
       already 12 cycles. Bypassing the stage at four lanes keeps the path
       from ``px_valid``, which on release 1.2's cells fails by about 1.2 ns
       at 10 ns.
     - serious
     - No stage. The ingress decode and the in-flight count are formed from
       registers both as if the beat is taken and as if not, and
       ``px_valid`` only selects between them. The room compares take
       registers alone. The latency stays 10 cycles at eight lanes and 12 at
       four.
     - The latency test at both lane counts with its limit of 12 (``make
       rel14-latency``), and the placed and signed-off paths from ``px_*``
       on the grade's layouts (-0.045 ns placed in run rg01, +0.785 ns placed
       in run rg02)
   * - H2
     - With ``px_ready`` high, a two-entry input stage takes the first beat
       of a band behind its header while the header waits for the drain. The
       header is admitted at edge 13, and the beat reaches the FIFO 23
       cycles after it was taken, with neither the stream nor the FIFO
       stalled.
     - serious
     - The stage is not used (H1).
     - The locked bench's latency bound on every beat, run at 10 ns
   * - H3
     - RTL work was to stop once placed slack came within 5% of the period
       (-0.5 ns), but this flow loses 1.31 ns from placement to sign-off
       (release 1.2's placement margin), so such an endpoint would reach
       sign-off near -1.8 ns.
     - serious
     - RTL fixes go on until placed slack at ss reaches the placement margin
       in force, and the grade's own margins are then derived from its first
       full run. The work stopped after one change, with +0.587 ns of worst
       placed slack, once the first full layout met setup at sign-off. On
       the final layout the worst placed slack is +0.601 ns against the
       1.31 ns in force, with 322 endpoints under it (126 under the grade's
       own 1.04 ns), so the rule stands open; each of them met setup at
       sign-off.
     - The trial placement's slack table (run rg01), sign-off setup of the
       first full layout (+0.497 ns at ss, run rg02), the final layout's
       placed slack and sign-off (+0.902 ns at ss, run rg05), and ``make
       rel14-check-margins`` on the grade's final layout
   * - H4
     - Counted from the clock port, the output delays would leave ``st_*``
       at -0.035 ns with 3.5 ns of insertion.
     - none
     - No change. The port delays count from the mean clock arrival at the
       registers, at a reference pin after the tree, so the insertion is not
       subtracted. What counts is the spread of the port registers about the
       mean, which sign-off's clocks check bounds. The plan's table now says
       how the time inside is counted.
     - Sign-off slack on every port path and the clocks check on the grade's
       layout
   * - H5
     - The plan gave a FIFO entry 16 levels, which at two entries to a
       32-bit head word would be 64 bits.
     - minor
     - An entry is one beat of eight 2-bit levels (16 bits), as in
       ``ndc_fifo``. The rate argument holds, one entry per ``clk`` cycle in
       and two per ``hclk`` cycle out.
     - The locked bench's sustained workload at 10 ns, 512 cycles per line
   * - H6
     - A period variable edits the released constraints, whose releases
       must rebuild unchanged.
     - minor
     - The period joins the constraints' switches (``CLK_PERIOD``) with
       12.121 ns as its default. The released layouts rebuild to the byte,
       and the constraints their flows write compare equal.
     - The clean-checkout ``make signoff``, which compares releases 1.0 to
       1.3.1 to the byte
   * - H7
     - At exactly 10 and 20 ns the bench's clocks keep one phase, so each
       synchronizer always has the same latency, and the resets during a
       transfer and the credit at its longest round trip are never
       exercised.
     - minor
     - A second run of the locked bench at 10.01 ns walks the phase through
       every alignment. A faster core period would let the core outrun the
       head drive.
     - The second bench run in the grade's sign-off configuration and in CI

The port windows at 10 ns (4.84, 3.64, 4.14 and 3.64 ns), the half-cycle
memory read (5.00 ns), the line time (5.12 us, 195 kHz), the FIFO's credit
loop at the 2:1 ratio and the reset lengths at the new ratio were also worked
at 10 ns and found sound. The review put the credit loop at about 19 to 23
beats against 32, and the plan's count gives at most 20.
