Verification
============

The block is verified by a self-checking top-level bench against a reference
model, both written from the interface specification alone, by unit benches
of the datapath, and by checks on the netlist. The sign-off command runs the
bench on the RTL and on the netlists, measures coverage and draws mutants.

Reference model and bench
-------------------------

The reference model (``model/ndc_model.sv``) holds the memories and
registers, parses packets with every framing rule, computes the curve, window,
gain, clamp and level arithmetic, packs head words and applies the reset
rules. It predicts every head word and every sticky flag. Its own test
(``model/ndc_model_test.sv``) checks 81 hand-worked cases of release 1.0.

The bench (``tb/eolienne_ndc_tb.sv``) drives the pixel stream and
``hd_ready``, runs ``clk`` at the period that sign-off passes and ``hclk`` at
20 ns with an odd phase, and compares every head word with the model in
order. In every run it also checks ``wf_out`` against ``wf_in`` two cycles
earlier, the hold of an offered head word, the release rules of both resets,
every ``st_*`` output, and a watchdog ends a hung run.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Six 4,096-column lines with real curves, random contone and failed
       nozzles, ``hd_ready`` high; prints ``FIGURE line_cycles`` and gives the
       activity for power
   * - ``config``
     - Register writes, each followed at once by lines; partial, odd and
       overlapping memory writes; two status updates to one word; an update
       followed at once by a band; ``ERR_CLEAR``
   * - ``framing``
     - Every row of the Framing table, each followed by traffic that must
       print correctly, and the error flags
   * - ``backpressure``
     - Random ``hd_ready`` and stream gaps, a long stall, the FIFO's exact
       capacity
   * - ``levels``
     - Solid fill and blank at all 256 thresholds of the tile, on all 32 rows
   * - ``nozzles``
     - Failed nozzles in the first and last two columns, back-to-back lines,
       saturation
   * - ``reset_core``
     - ``rst_n`` alone mid-line, with a word held, idle, during blank beats and
       with whole lines waiting in the FIFO; resync through the first
       ``px_last``; level-0 line completion; memories kept; 27 assertion
       offsets during a status write
   * - ``reset_head``
     - ``hrst_n`` alone mid-line, with the FIFO full, idle, twice, during blank
       beats, and while a beat waits in the window
   * - ``reset_both``
     - Both resets together and overlapping in both orders, and traffic and
       resets with ``scan_mode`` high
   * - ``sweep``
     - Reset assertion in 1.37 ns steps over 60 ns of transfers for the core,
       the head and both, and ``hrst_n`` swept over 136 ns after a core release
   * - ``random``, seeds 1 and 2
     - Random packets, framing errors and handshakes

Every reset in the bench is of the minimum length that the specification
gives, and an access is attempted in the first cycle after each release.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Content
   * - Unit benches
     - ``tests/unit/run.sh``
     - Each datapath unit and wrapper against the specification's
       arithmetic and the plan's stage timing, and a smoke test of the top
   * - Latency
     - ``tests/latency/run.sh``
     - Every accepted pixel beat paired with its FIFO write at LANES = 8 and
       4, failing above 12 cycles
   * - Random start state
     - ``tools/random_start.sh``
     - The reset runs from random two-state start values of the block
   * - Four-state
     - ``tools/four_state.sh``
     - RTL and netlist started from X; no control output unknown after the
       resets
   * - Scan shift
     - ``tests/scan/run.sh``
     - Patterns shifted through all eight chains of the placed netlist, with
       chain lengths traced from the netlist
   * - Grade bench
     - ``tests/grade/grade_tb.sv``, an extra bench of
       ``signoff/eolienne_ndc_rel14.toml``
     - Release 1.4's stream rate and header wait at 10 and 10.01 ns, with
       head words against the specification's arithmetic (section Release
       1.4)

Results
-------

At commit c10f74b, ``signoff run --only coverage,mutants`` gave 100% of lines
(412 of 412) and 99.4% of branches (168 of 169). The one miss is an ``else`` of the FIFO clear's state
machine on the core side, which needs the core to see a head reset for longer
than the head side takes to acknowledge after its release, and the two clocks'
periods leave that unreachable. Mutants: 28 of 30 caught over all modules and 18 of 20 in control
logic, with one proved equivalent and four set aside by the command's rule for
memory pins and unused reads.

The surviving mutants, for which no input within the specification was found
that shows them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no test shows it
   * - FIFO occupancy one higher while the write pointer is even
     - It only delays ``px_ready`` near a full FIFO. The block still settles
       at 32 beats plus the word on offer, and the specification gives no
       cycle for ``px_ready`` near full, since it follows a synchronized
       pointer.
   * - Second stage of the ``st_head_line`` synchronizer never reset
     - It only changes ``st_head_line`` while the core is in reset and up to
       the second edge after the release, where the specification gives no
       value.
   * - First stage of the core reset synchronizer never reset
     - The core leaves reset one edge earlier, but ``px_ready`` waits for the
       FIFO clear, and ``st_idle`` and ``st_err_head`` differ only at edges
       that the specification leaves open.
   * - Head reset discard not waiting for the pipeline to drain
     - A head reset lasts at least 16 ``clk`` cycles and no beat is taken
       during it, and the clear flushes the beat held in the window, so the
       pipeline is empty before the clear ends.

Head mask
---------

Release 1.1 adds ``HEAD_MASK``. Its RTL, model and bench are the release 1.0
files with the patches in ``eco/`` applied by ``make eco-sources``, and
``signoff/eolienne_ndc_eco.toml`` runs them. The model gains the register,
level 0 at masked columns and the neighbour-sum rule at the head boundary.
Its own test adds 29 hand-worked cases on a 258-beat line with failed columns
2,047 and 2,048, unmasked, with each head masked and with both (110 cases in
all).

The bench gains the run ``mask``, in which every head word is compared with
the model as in the other runs.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Mask values
     - Values 0 to 3, then values with bits above ``[1:0]`` set, each before
       a 4,096-column line of random contone with 5% failed nozzles, and
       ``st_err_range`` checked low after them
   * - Ordering
     - Mask writes between Lines packets with ``hd_ready`` high 40% of the
       time, so that the earlier lines are still in the head FIFO
   * - Own register
     - Mask values that would change ``LINE_BEATS``, ``GAIN``, a split
       register or the error flags if they loaded there, then ``GAIN``,
       ``SPLIT2``, ``LINE_BEATS`` and ``ERR_CLEAR`` written after the mask
       with ones in bits ``[1:0]``
   * - Head boundary
     - Failed columns 2,047 and 2,048, 2,046 and 2,049, 2,046 and 2,047,
       2,048 and 2,049, 2,047 alone and 2,048 alone, with every split weight
       above zero, each unmasked and with each head masked. Identity curves,
       contone 80 and zero thresholds keep every column at level 0 unless
       ink reaches it. Lines of 258 and 256 beats follow.
   * - Resets
     - A mask written in the first packet after the Null packet that follows
       ``rst_n``, then ``rst_n`` without a new mask, a mask write that ends
       the packet dropped at resynchronization, the mask kept over
       ``hrst_n``, and a mask written after ``hrst_n``

Sign-off allows twelve runs, so in release 1.1 ``reset_head`` and
``reset_both`` share one run (``+test=reset_head,reset_both``). A run that
names several tests starts each of them with both resets. The framing test
writes the unknown address 0x12 in place of 0x11.

The run ``mask`` was also made against the release 1.0 RTL, with the release
1.1 model and bench, and fails there with 54 errors (run record
``runs/eco_mask_test_release_rtl.txt``). Masked heads are printed, every
write of 0x11 sets ``st_err_range``, and ink crosses the head boundary.
With a model that masks the levels but leaves the neighbour sum as in release
1.0, the run fails on 16 lines of the boundary and reset parts against the
release 1.1 RTL, so those parts depend on the boundary rule.

At commit 56dc828 with the release 1.1 patches applied, ``signoff run
signoff/eolienne_ndc_eco.toml --only lock,design,bench,coverage,mutants``
gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Bench
     - 12 runs pass in 3.5 s of simulation, of which 0.69 s for ``mask``
       (520 us of simulated time)
   * - Lines
     - 100% (416 of 416)
   * - Branches
     - 99.4% (170 of 171), the same ``else`` of the FIFO clear as above
   * - Mutants, all modules
     - 27 of 30 caught
   * - Mutants, control logic
     - 15 of 20 caught, one proved equivalent

The four survivors of the release 1.0 table above survive again. The other
four are the mutants that the release 1.0 run sets aside by the command's
rule for memory pins and unused reads: the read flag of three curve memory
wrappers (stuck at 1, or blind to the write enable) and the second valid
stage of lane 3 stuck at 1. At commit 56dc828 the release 1.1 configuration
did not yet hold ``scan_en`` low for the analysis, as the release 1.0
configuration does. It holds it from commit e985903 on, and there the four
are set aside and redrawn too. At commit 0a2aa42 the main draw gives 28 of 30
and 18 of 20, as in release 1.0. No mutant of the main draw falls in the mask
logic.

Of two further draws, the one with ``--seed 2`` places a mutant on the mask
term of the window's head end (``|head_mask`` stuck at 0), which the run
``mask`` catches. At commit 56dc828 the draw with ``--seed 3`` left five
survivors outside the mask logic and missed the bar for all modules (25 of
30). With ``scan_en`` held low, three of them are set aside by the command's
rule and redrawn. For one of the other two the release 1.1 bench gains a
check in every run: ``st_idle`` must be low while ``rst_n`` is low and up to
the third ``clk`` edge after its release, where the interface specification
puts the core's first edge out of reset. The check is left out with
``scan_mode`` high, because the reset pin then acts directly. With the check
on top of commit 0a2aa42, ``signoff run signoff/eolienne_ndc_eco.toml --only
lock,design,bench,coverage,mutants --seed 3`` gives 29 of 30 and 20 of 20.
The main draw then gives 28 of 30 and 19 of 20, since the check also catches
the first stage of the core reset synchronizer never reset, a survivor of the
release 1.0 table, and its twelve bench runs take 3.5 s together. The
``make signoff`` from a clean checkout of commit c62f139 gave the same, with
lines at 100% and branches at 99.4%.

.. list-table::
   :header-rows: 1

   * - Mutant of the ``--seed 3`` draw
     - Outcome
   * - First stage of the core reset synchronizer stuck at 1
     - Caught by the ``st_idle`` check, first in the run ``workload``. The
       core leaves reset one edge early, and ``st_idle`` rises after the
       second ``clk`` edge that follows the release.
   * - The ingress's drain condition without the beat emitted in the same
       cycle (``!emit`` stuck at 1 in ``drained``)
     - Survives, and no legal input shows it. The condition matters only in
       a cycle that emits the last beat of a line, since only then does the
       ingress return to its header state. The window holds the line's
       previous beat until the last beat reaches it, so one beat is in
       flight and not retiring in that cycle, and ``drained`` is low in both
       designs. No beat is emitted while the discard flag is high. The
       command's proof stops at its limit of eight time frames, short of the
       pipeline's depth. A scratch copy of the ingress with a counter, run
       through the twelve runs and 20 more seeds of ``random``, saw no such
       cycle.
   * - Enable of the ingress's beat data clock gate also open for the beats
       of a dropped line
     - Set aside by the command's rule, without proof. The lanes read the
       beat data only with a valid beat, and the configuration only with a
       command flag, and each follows a load of its own beat.
   * - Enable of the side band delay's clock gate stuck at 1
     - Set aside by the command's rule, without proof. Valid beats move as
       before, and the empty slots that now shift are read only as the status
       memory's address while its select is low.
   * - Test pin of lane 0's stage clock gate stuck at 0
     - Set aside by the command's rule for test pins, because ``scan_en`` is
       held low in functional use. It shows only in scan shift.

Status hold
-----------

Release 1.3.1 adds the status hold, bits 3 and 2 of ``HEAD_MASK``. Its RTL,
model and bench are those of release 1.1 with the patches
``eco/hold_rtl.patch``, ``eco/hold_model.patch`` and ``eco/hold_tb.patch``
applied on top by ``make hold-sources``, and
``signoff/eolienne_ndc_rel13_eco.toml`` runs them. The model gains the two
hold bits, loaded by every write of ``HEAD_MASK`` and cleared by ``rst_n``,
and drops a status update to a held head. Its own test adds 15 hand-worked
cases (125 in all).

The bench gains the test ``hold``, which shares the run ``mask`` (sign-off
allows twelve runs). Identity curves, contone 80, zero thresholds and strong
splits leave a column at level 0 unless the ink of a failed neighbour reaches
it, so each line shows which nozzles are failed, and each group of checks
starts from a freshly loaded status memory.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Hold by head
     - Updates to nozzles 2,047 and 2,048 with head 0 held, head 1 held,
       both and neither
   * - Ordering
     - A hold written directly after an update and directly before one, two
       updates to one word back to back under the other head's hold and under
       their own, and a held update between two that land
   * - Hold and mask
     - The mask cleared with the hold still set, then the hold cleared, on
       each head, and the mask alone holding nothing; the Lines packets that
       read the status are sent with the mask clear
   * - Line length
     - ``LINE_BEATS`` of 256 with head 1 held
   * - Head ends
     - Nozzles 0, 2,047, 2,048 and 4,095 in lines of 512 beats, with each head
       held in turn and then neither; the curves of nozzles 2,064 to 4,095
       are loaded for this part
   * - Framing and memory
     - A held update without ``px_last``, consumed as before, and a memory
       write to the status memory that lands in a held head
   * - Resets
     - The hold kept over ``hrst_n``, a core reset at 12 points across a held
       update, and the hold cleared by ``rst_n``

Every part also checks that no sticky flag is set. The test was run against
the release 1.1 RTL with the release 1.3.1 model and bench and fails there
with 22 errors (run record ``runs/hold_test_release_rtl.txt``). With the
patched RTL, ``signoff run signoff/eolienne_ndc_rel13_eco.toml --only
lock,design,bench,coverage,mutants`` passes: 12 runs, lines 419 of 419,
branches 170 of 171 (the FIFO clear's ``else`` as above), mutants 28 of 30
and 19 of 20. The survivors are the release 1.0 ones. No mutant of the main
draw, nor of the draws with ``--seed 2`` and ``--seed 3``, falls in the hold
logic, so mutants of it were written into ``ndc_config.v`` by hand. All seven
of the hold logic (head select, bit slice, reset, line length) are caught, one
that blocks status memory writes while held only by the memory part. A
``busy`` that keeps its value through reset is caught by the ``st_idle``
check. The draw with ``--seed 2`` leaves ``busy`` out of the reset, which
survives; it is taken to change no output, since ``busy`` clears on the first
edge in reset and ``merge`` is held in it, but that was not proved. The same
draw leaves a survivor in the tile memory wrapper (``we0`` stuck at 0 in
``read_pending0``), which was not analysed.

Known gaps of the test: a hold written directly after an update cannot take
effect early in this RTL, since the next header waits for the update's write,
and a core reset before the update's write loses the update in release 1.1
too, so only 3 of the 12 reset points tell the two releases apart.

Not verified
------------

Gate delays behind clock gates are not simulated; the netlist runs use zero
cell delay. The macros are simulated with behavioural models that change
their read data only after a read.

Release 1.2
-----------

Release 1.2 has release 1.1's function, so its RTL, model and bench are
release 1.1's, held by the lock with the patches in ``eco/``, and
``signoff/eolienne_ndc_rel12.toml`` runs them with release 1.1's synthesis.
The new layout is proved against that synthesis by sign-off's equivalence
check, which treats the gate copies as enables, and the placed netlist
against the patched RTL by ``make rel12-equivalence-placed`` in CI. The
tree's second sizing in the detailed routing step changes cell sizes only,
and the same equivalence check proves the final netlist with it. The own
checks run on release 1.2's layout: clock slew at every pin of the tree at
every corner and mode (``make rel12-clock-slew``), the layout report with the
levels from the port to every clock pin, the shift through every chain at its
new length (``make rel12-scan``), the four-state and latency runs, the stage
margins against ``setup/margins_rel12.txt`` and the wire-delay check. The
floorplan check holds each memory's place and orientation to release 1.0's
placed layout; on a reference with the tile memory moved by 0.46 um it
fails with ``macro_place``, as it must.

Release 1.4
-----------

Release 1.4 is a 100 MHz speed grade of release 1.3.1's function, with
``clk`` at 10 ns and ``hclk`` at 20 ns. Its RTL is release 1.3.1's with one
more patch, ``eco/grade_rtl.patch``, which forms the ingress decode in
``ndc_ingress.v`` twice, once as if the beat is taken and once as if it is
not, and leaves the accept term only to select. The model and the locked
bench are release 1.3.1's without change, since the model changes only with
the specification and the specification did not change.
``signoff/eolienne_ndc_rel14.toml`` runs them.

The bench check of sign-off runs the twelve runs of the locked bench at
10 ns. The design file gives ``clk`` at 10.0 ns, which sign-off appends to
each run as ``+period_ns=10``, after the run's arguments. The
configuration adds two benches as ``[[extra_bench]]`` entries, which run
inside coverage and mutants only and do not count at a release. The first
repeats the twelve runs with ``+period_ns=10.01`` ahead of the other
arguments. ``$value$plusargs`` takes the first match, so these runs are at
10.01 ns. This was checked by building the extra bench's coverage run of
``sweep`` with the arguments in both orders, which gave 744 lines matched and
3,120 words with 10.01 ns first, and 747 lines and 3,132 words with 10 ns
first. At exactly 10 and 20 ns each synchronizer sees a single alignment of
the two clocks for the whole run, while at 10.01 ns the phase walks through
all alignments during a run.

The second extra bench is the grade bench (``tests/grade/grade_tb.sv``). It
is self-checking, written from the specification, and drives and samples the
ports only, without reaching inside the design. Its four tests run at 10 ns
and again at 10.01 ns with a second seed, eight runs that take 0.93 s
together.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``rate``
     - Lines of 512 beats with ``hd_ready`` high. Each pixel beat must be
       taken one cycle after the previous beat of its line.
   * - ``lengths``
     - The same rule for ``LINE_BEATS`` of 2 to 512
   * - ``packets``
     - Register, status, Null and memory packets between Lines packets.
       Each header must be taken within 12 cycles of the previous packet's
       last beat, the wait that the interface specification allows in
       section Ordering. The longest wait seen was 10 cycles.
   * - ``gaps``
     - Random gaps in the stream and random ``hd_ready``

In each run the bench compares every head word with the specification's
arithmetic, requires an offered word to hold until it is taken, and ends by
checking ``st_idle``, ``st_band`` and the sticky flags. A watchdog stops a
hung run. The bench applies the resets twice at the start. In simulation the
synchronized resets start low with no falling edge, and registers on a gated
clock missed the first reset (``LINE_BEATS`` stayed 0).

The grade bench was added for a control mutant of the ``--seed 3`` draw,
``taken_hold`` stuck at 1 in ``ndc_ingress.v``. The locked bench passed it
with 1,023 cycles a line. It prints the line-cycle figure, which the goals
check of sign-off holds to 512, but a run does not fail on it. The
grade bench fails the mutant at both periods with ``pixel beat waited 1
cycles``, and ``lengths`` and ``packets`` fail on it too. A scratch copy of
the grade bench with the wait limit set to 9 failed with ``header taken 10
cycles after``, which shows that the wait check can fire. With the grade
bench, the ``--seed 3`` draw gives 30 of 30 and 20 of 20.

``signoff run signoff/eolienne_ndc_rel14.toml --only
lock,design,bench,coverage,mutants`` with the default draw gave these
results. The release 1.3.1 column is from the run of
``signoff/eolienne_ndc_rel13_eco.toml`` above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - Bench
     - 12 runs pass
     - 12 runs pass at 10 ns
   * - Lines
     - 419 of 419
     - 423 of 423
   * - Branches
     - 170 of 171
     - 179 of 180
   * - Mutants, all modules
     - 28 of 30 caught
     - 28 of 30 caught
   * - Mutants, control logic
     - 19 of 20 caught
     - 20 of 20 caught, one proved equivalent and three set aside by the
       command's rule (92, 95 and 105)

The uncovered branch is the FIFO clear's ``else`` at ``ndc_fifo.v:65``, as in
release 1.3.1. The 20 of 20 does not mean that release 1.3.1's control
survivor is gone. That mutant (``drained`` stuck at 1 in ``!drained`` of
``discard_next``) lay in an expression that the grade rewrote, so it is no
longer drawn. Its hand-made counterparts M1 and M2 in the table below still
survive.

The full sign-off of the grade's final layout (run rg05) passed the bench,
coverage, mutants, gate simulation (24 of 24, the twelve runs on the
synthesized and on the final netlist), equivalence and the comparison with
the RTL. That comparison is not a full proof, since 1,049 of its 11,683
compare points rest on 20,000 random cycles. By the design's bench alone, which is what binds at a release, lines
were at 100.0%, branches at 99.4%, mutants at 93.3% over all modules and
100.0% in control logic. Its two survivors are those of release 1.3.1 and
are the first two rows of the release 1.0 table above, where their reasons
are given. They are mutant 8, ``u_fifo.write_after[0]`` stuck at 1 in the
used count (``ndc_fifo.v:103``), and mutant 11, ``u_fifo.u_line_sync.stage2``
never reset (``ndc_sync.v:13``).

The other draws, made with ``--seed``, and four mutants written into
``ndc_ingress.v`` by hand (M1 to M4) leave these survivors. The 32 runs named
in the table are the locked bench at 10 and at 10.01 ns and the eight runs of
the grade bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``--seed 2``, 95: ``!untaken_emit`` stuck at 1 in ``untaken_drained``
       (``ndc_ingress.v:203``)
     - Survives. It lies in the grade's logic and is the counterpart of
       release 1.1's ``--seed 3`` survivor (``!emit`` stuck at 1 in
       ``drained``). It can change the design only in a cycle that emits a
       line's last beat, returns the ingress to its header state and finds
       the pipeline empty (``flight == retire``). That cycle cannot occur,
       because the window holds the line's previous beat until the last beat
       reaches it. A probe copy of the ingress saw no such cycle in the 32
       runs. This is a test result, not a proof.
   * - ``--seed 2``, 11: tile memory ``we0`` stuck at 0 in ``read_pending0``
       (``ndc_sram_256x32.v:38``)
     - Survives, as in release 1.3.1. Not analysed further.
   * - ``--seed 2``, 107: ``busy`` never reset (``ndc_config.v:197``)
     - Survives, as in release 1.3.1. Not proved.
   * - M1, M2: ``taken_discard`` and ``untaken_discard`` reduced to
       ``head_reset`` (``ndc_ingress.v:204`` and 205)
     - Survive the 32 runs. At the minimum ``hrst_n`` length the core sees
       the head reset for 18 to 20 cycles (16 with ``scan_mode`` high), and
       in each probed reset the pipeline was empty by the 12th cycle, so
       waiting for the drain changes nothing.
   * - M3, M4: ``untaken_drained`` and ``taken_drained`` reduced to
       ``flight_empty`` (``ndc_ingress.v:203`` and 202)
     - Survive the 32 runs, for the reason given for mutant 95.

The ``--seed 3`` draw also proves three mutants of the grade's logic
equivalent. Two are in the BLANK arm of the taken decode, where no beat is
taken. The third is ``!head_reset`` in ``ready_free``, which repeats what
``!taken_discard`` and ``!untaken_discard`` already do.

The checks of the section Own checks gave these results on release 1.4.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Latency
     - ``make rel14-latency``
     - At ``LATENCY_PERIOD=10.0`` (the test prints ``clk at 10.000 ns, hclk
       at 20.000 ns``), 10 cycles at eight lanes and 11 to 12 at four lanes,
       within the limit of 12
   * - Four-state
     - ``make rel14-four-state``
     - 16 PASS lines each for the RTL and the synthesized netlist, 32 passed
       and 0 failed. The bench keeps ``clk`` at release 1.0's 12.121 ns.
   * - Random start state
     - ``make rel14-random-start``
     - At ``RANDOM_START_PERIOD=10.0``, 12 passed and 0 failed. With the
       reset of ``head_reset_held`` taken out, 1 passed and 3 failed.
   * - Scan shift
     - ``make rel14-scan``
     - 3,641 of 3,641 scan flops in a chain, 22 passed and 0 failed

Release 1.4 leaves these points open:

* The locked bench does not fail a run on the line-cycle figure, so the
  grade's rate in each run rests on the grade bench, which does not count at
  a release. On the locked bench alone the ``--seed 3`` draw gives 19 of 20
  control mutants.
* The survivors 95 and M1 to M4 are argued and probed, not proved.
* The four-state bench was not run at 10 ns.
