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
(``model/ndc_model_test.sv``) checks 81 hand-worked cases.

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

Not verified
------------

Gate delays behind clock gates are not simulated; the netlist runs use zero
cell delay. The macros are simulated with behavioural models that change
their read data only after a read.
