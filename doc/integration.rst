Integration notes
=================

Eolienne-NDC is delivered as a hard block for the chip's top level. This page
gives what the top level must know beyond the interface document. Figures are
from the routed layout of run r20, and each table names the target that
produces its figures, so that they can be taken again from a later layout.

Hand-off
--------

The block is handed over as the third exit criterion of the requirements
names it, with the files below, from which ``make signoff`` rebuilds the
routed block and ``make views`` its views.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
   * - RTL
     - ``rtl/``, one module a file, with its testbench in ``tb/``
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` by mode, and
       ``constraints/flow.sdc`` for the flow
   * - Set-up scripts
     - ``setup/cell_list.tcl``, ``setup/derive_layer_rc.tcl``,
       ``setup/macro_views.tcl``
   * - Hook scripts
     - ``flow/`` (floorplan, macros, pins, power grid, scan, clock tree,
       repair and routing hooks, with ``flow/config.mk``), and ``tools/``
       for synthesis
   * - Cell list
     - ``setup/dont_use.txt`` and ``setup/clock_tree_cells.txt``
   * - RC table
     - ``setup/layer_rc.tcl``, from the factors in ``setup/rc_fit.txt``
       (fitted on run r19), and ``setup/layer_rc_kit.tcl`` for synthesis
   * - Margin sheet
     - ``setup/margins.txt``, derived as *Wire estimates and setup margins*
       describes (section Stage margins)
   * - Build
     - ``Makefile``
   * - Views
     - ``views/`` (abstract and timing models of run r20), and the rest in
       ``build/views`` after ``make views``
   * - Release 1.1 change
     - ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` on the
       release 1.0 files, and the ECO scripts in ``eco/``
   * - Release 1.1 views
     - ``views/1.1/`` (abstract and timing models of run e06), and the rest
       in ``build/eco/views`` after ``make eco eco-views``
   * - Release 1.2 flow
     - ``flow/rel12/`` (its settings on release 1.0's, the clock tree, power
       recovery and pin hooks) and ``setup/margins_rel12.txt``
   * - Release 1.2 views
     - ``views/1.1/eolienne_ndc.lef``, which release 1.2's abstract equals,
       ``views/1.2/`` (timing models of run p04, layout t36), and the rest in
       ``build/rel12/views`` after ``make rel12-final rel12-views``
   * - Release 1.3 flow
     - ``flow/rel13/`` (release 1.2's flow with the spare groups and their
       pin blockages)
   * - Release 1.3 spare inventory
     - ``make rel13-spares`` writes ``build/rel13/spares.txt``: every spare
       with its kind, place, group, state, free pins and the nearest clock
       leaf for a spare flop, from which a later fix can be planned without
       the database
   * - Release 1.3 views
     - ``views/1.1/eolienne_ndc.lef``, which release 1.3's abstract equals,
       ``views/1.3/`` (timing models), and the rest in ``build/rel13/views``
       after ``make rel13-final rel13-views``
   * - Release 1.3.1 change
     - ``eco/hold_rtl.patch``, ``eco/hold_model.patch`` and
       ``eco/hold_tb.patch`` on release 1.1's files, and the metal-only
       procedure in ``eco/hold/`` (plan, section Metal-only procedure), run
       by ``make hold``
   * - Release 1.3.1 views
     - ``views/1.1/eolienne_ndc.lef``, ``views/1.3.1/`` (timing models), and
       the rest in ``build/hold/views`` after ``make hold hold-views``
   * - Release 1.4 change and flow
     - ``eco/grade_rtl.patch`` over release 1.3.1's patches (``make
       rel14-sources``), ``flow/rel14/`` (release 1.3's flow with spares
       at a ``clk`` period of 10 ns) and the antenna ECO after routing
       (``eco/antenna/``)
   * - Release 1.4 views
     - ``views/1.1/eolienne_ndc.lef``, which release 1.4's abstract equals,
       ``views/1.4/`` (timing models of run rg05), and the rest in
       ``build/rel14/views`` after ``make rel14-final rel14-views``

Views
-----

``make views`` writes the hand-off views from the final routed database into
``build/views``. The abstract and the three timing models are also committed in
``views/``, and sign-off's rebuilt check holds them to the ones just built, so
the committed files are those of the signed-off layout. ``make views-refresh``
copies the rebuilt files into ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``eolienne_ndc.gds``, with the SRAM macros merged and the pin shapes
       on the drawing datatype
     - the flow's final stage
   * - Abstract
     - ``eolienne_ndc.lef``
     - ``scripts/write_views.tcl``
   * - Netlist
     - ``eolienne_ndc.v``, with the scan chains stitched and without fill
       and tap cells
     - ``scripts/write_views.tcl``
   * - Timing models
     - ``eolienne_ndc_ss_100C_1v60.lib``, ``eolienne_ndc_tt_025C_1v80.lib``,
       ``eolienne_ndc_ff_n40C_1v95.lib``
     - ``scripts/write_views.tcl``
   * - Parasitics
     - ``eolienne_ndc_CORNER.spef``, extracted with the kit's max, nominal
       and min rules
     - ``scripts/write_views.tcl``
   * - Constraints
     - ``eolienne_ndc_func.sdc``, ``eolienne_ndc_shift.sdc``
     - ``scripts/write_block_sdc.tcl``, ``scripts/merge_block_sdc.tcl``

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the boundary's driving cells. The
models are of the functional mode. Shift is timed on the netlist with the
shift constraints.

``make views`` ends by reading the views back. The GDS must hold one top
cell of the abstract's size with both SRAM macros' layouts merged. Fresh
timer sessions then read the abstract and the models through a two-line
wrapper that instances the block, and the netlist with each corner's
parasitics and each mode's constraints. They fail on any message from reading
a view, on a pin that the abstract and a model do not share, and on a loaded
net without parasitics. ``make views-read-fault`` shows them failing on
constraints that name a port the block lacks, and on handed constraints with
one budget 0.1 ns off.

Constraints
~~~~~~~~~~~

The constraints handed over are ``constraints/func.sdc`` and
``constraints/shift.sdc`` as sign-off reads them on the routed block, written
out by the timer as plain SDC. They source no file and read no variable. The
switches are resolved as in sign-off: ``scan_en`` is held low in ``func``
(``SCAN_EN_FREE`` is the flow's alone), each scan port is on the clock of its
chain, and the memories' late derate is the slow corner's.

In ``constraints/`` a port delay counts from the clock arrival at the
register nearest the mean arrival of the block's registers. In the handed constraints it counts from the clock edge at
the clock port, so the arrival is added to each input delay and taken from
each output delay. The arrival differs by corner, so late figures (``-max``
delays, ``-late`` derates) are those of ss and early ones those of ff, the
corners at which setup and hold bind. The read-back times every port with the
handed constraints and checks that its slack equals sign-off's within 1 ps,
setup at ss and hold at ff (388 ports, both modes, run r20). At any other
corner and check the handed figures are not sign-off's. Hold at the outputs
at ss, for one, is then judged against the ff arrival, which is optimistic by
the difference in arrival (3.1 ns on ``clk``), and setup at the outputs at ff
is optimistic likewise. The flow's own ``constraints/flow.sdc`` is not handed
over.

Outline and pins
----------------

The die is 3,710.08 by 1,855.04 um, and every signal pin lies on its edge.
``wf_in`` enters on the north edge and ``wf_out`` leaves on the south edge at
the same x positions, so the bus passes straight through the block's channel
between the macro rows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - North
     - met2
     - ``wf_in[128:0]``
     - x = 1,766.17 (bit 0) to 1,942.81 (bit 128), pitch 1.38
   * - South
     - met2
     - ``wf_out[128:0]``
     - x = 1,766.17 (bit 0) to 1,942.81 (bit 128), pitch 1.38
   * - North
     - met2
     - ``clk``
     - x = 1,948.33, in the bus channel east of ``wf_in[128]``
   * - West
     - met3
     - ``px_valid``, ``px_last``, ``px_data``, ``px_ready``
     - y = 499.46 to 612.34
   * - West
     - met3
     - ``rst_n``
     - y = 627.30
   * - West
     - met3
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y = 472.26 to 1,390.26
   * - East
     - met3
     - ``hd_valid``, ``hd_last``, ``hd_data``, ``hd_ready``
     - y = 640.90 to 975.46
   * - East
     - met3
     - ``hclk``, ``hrst_n``
     - y = 684.42, 657.22
   * - East
     - met3
     - ``st_*``
     - y = 574.26 to 710.26

Positions are from ``make views-report`` (``scripts/view_report.tcl`` on the
abstract, run r20). The abstract gives every pin's shape.

The abstract covers every layer from the wells to met5 over the whole
outline, so the top level places no cell and routes no wire over the block,
on any layer, and meets its pins at the edges. The margin between the die
edge and the core (80.5 um west, 81.1 east, 32.6 north and south) belongs to
the block and holds the memories' tie-offs. The layout leaves 12 um of met5
free between its straps, but the abstract does not offer it.

Power
-----

The supplies are ``VDD`` and ``VSS``. Their pins are the straps of the
block's grid on met5, 1.6 um wide, running from x = 80.5 to 3,628.94 um. Each
net has a strap every 27.2 um, and the two alternate 13.6 um apart: 66
``VSS`` straps from y = 45.44 um and 65 ``VDD`` straps from y = 59.04 um
(``make views-report``, run r20). The block has no ring and no other supply
pin. Because met5 is the top metal, the top level must join every strap on
met5 itself, with its own straps on the same y positions. This has not yet
been tried at a top level.

The limit is 3% of the supply on each rail. Fed at its straps, the block's own
static drop is 0.059% on ``VDD`` and 0.064% on ``VSS`` at the workload's
145.0 mW (sign-off's ir check, run r20), so the top's grid may take up to
2.9% of the supply down to the straps.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers. The
top level must clock its own flip-flops on the port paths at that arrival
after the block's clock pin, which is what the timing models
show. A top flip-flop clocked earlier than the block's registers gains the
difference on paths into the block and loses it on paths out of it.
``clk`` and ``hclk`` are asynchronous, and nothing is balanced between them.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean (port skew)
     - ``clk``, every clock pin
     - ``hclk``, mean (port skew)
     - ``hclk``, every clock pin
   * - ss
     - 5.227 (0.238)
     - 5.235 to 5.642
     - 1.805 (0.029)
     - 1.877 to 1.925
   * - tt
     - 2.907 (0.147)
     - 2.886 to 3.145
     - 0.965 (0.023)
     - 0.997 to 1.038
   * - ff
     - 1.937 (0.106)
     - 1.913 to 2.102
     - 0.630 (0.018)
     - 0.646 to 0.680

Times are in ns from the clock port, run r20. The mean and the port skew (the
largest offset of a port register from the mean, over 385 ``clk`` and 44
``hclk`` port registers) are from sign-off's clocks check. At ss and ff,
``make views-report`` also gives the early and late arrival at the register
nearest the mean, which the handed constraints add to the budgets
(``scripts/write_block_sdc.tcl``). Their midpoint lies within 5 ps of the
mean. The range over every register and macro clock pin is the late arrival
from ``make layout-report``.

Resets
------

Each reset is asserted asynchronously and released inside the block by a
two-stage synchronizer on its own clock. Both clocks must run while either
reset is asserted. In ``func`` each reset port reaches the synchronizers
within one ``clk`` period (12.121 ns), and no hold applies.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk`` and 8 cycles of ``hclk``
   * - ``hrst_n``
     - ``hclk``
     - 8 cycles of ``hclk`` and 16 cycles of ``clk``

The core is out of reset from the third ``clk`` edge after ``rst_n`` is
released. The block then drops every beat up to and including the first with
``px_last``, so a pixel source that starts afresh with the block must send a
one-beat Null packet (type 0, with ``px_last``) before its first real packet.

Scan
----

There are eight chains of mux-D scan flip-flops, none of which joins ``clk``
and ``hclk`` flip-flops. Each chain's ports take its own clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0
     - ``clk``
     - 511
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - ``clk``
     - 510 each
     - ``scan_in[1]`` to ``scan_in[6]``, ``scan_out[1]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 66
     - ``scan_in[7]``, ``scan_out[7]``

Lengths are from the flow's ``scan_chains.rpt`` (``flow/scan_stitch.tcl``,
printed by ``make views-report``), run r20.

Shift runs with ``scan_mode`` and ``scan_en`` high, both resets held high and
both clocks at 50 ns. Every port has 10 ns of the period, counted from the
mean clock arrival as in ``func``. ``scan_mode`` bypasses the reset
synchronizers and ``scan_en`` opens every clock gate. In run r20 shift had
22.664 ns of setup slack at ss and 0.127 ns of hold slack at ff (sign-off's
slack check). In functional use ``scan_out`` shows the last flip-flop of each
chain and has no defined value.

Memory estimate
---------------

The SRAM macros have typical timing views only. Their cell delays are derated
by 10% at every corner, and their late delays by a factor of 2.2 at ss, as an
estimate of their access at the slow corner. The ss timing model and the late
derates of the handed constraints carry this estimate. Read data is captured
by a register beside each macro, so the estimate bears on the block's own
setup slack (1.544 ns at ss in run r20, sign-off's slack check) rather than
on its ports. At tt and ff the handed constraints keep the ss factor, which
is pessimistic there.

Refreshing the figures
----------------------

On a new layout, ``make views`` rebuilds every view and reads it back,
``make views-report`` prints the pin, strap, arrival and chain figures, and
``make layout-report`` the clock ranges. The port skew, the drop and the
shift slack are taken from a whole sign-off run.

Release 1.1
-----------

Release 1.1 adds the head mask (interface document, section Head mask) as an
ECO on the routed block of release 1.0. ``make signoff`` rebuilds release
1.0 and then the ECO on top of it, and ``make eco-views`` writes release
1.1's views into ``build/eco/views`` in the same way as ``make views``, with
the same read-back. The abstract, the GDS's outline, the pins and the supply
straps are those of release 1.0, and the abstract is the same file to the
byte. The timing models differ where the ECO touched the clock tree and the
status logic.

.. list-table::
   :header-rows: 1

   * - Figure, ss (ff)
     - Release 1.0
     - Release 1.1
   * - ``clk`` insertion, mean at the registers
     - 5.227 (1.937) ns
     - 5.230 (1.938) ns
   * - ``clk`` port skew
     - 0.238 ns
     - 0.238 ns
   * - ``hclk`` insertion, mean
     - 1.805 ns
     - 1.805 ns
   * - Minimum clock tree path of ``clk`` in the timing model, rise
     - 4.692 (1.718) ns
     - 4.450 (1.628) ns, the mask registers
   * - ``st_err_range`` clock to output, rise, lightest load
     - 6.885 ns
     - 7.020 ns

The port budgets count from the mean clock arrival, which moved by 3 ps, and
the port skew is unchanged, so the top level need not rebalance its clocks
for release 1.1. A top that builds its own tree to the models' minimum clock
tree path sees the mask registers 0.24 ns earlier at ss than release 1.0's
earliest register; they have no port path. ``st_err_range`` leaves its
register 0.08 ns later, since the register also feeds the new cone of its own
next state, and still meets its output budget. The figures are from run e06
(sign-off's clocks check and the committed timing models).

Scan chain 2 holds the two mask registers and is 512 flip-flops long (chains
0 to 6 are on ``clk``, chain 7 on ``hclk``). In shift, sign-off gives
22.664 ns of setup slack at ss and 0.129 ns of hold slack at ff in run e06,
against 22.664 and 0.127 ns in release 1.0.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with a designed
``clk`` tree (the plan's section Release 1.2). The top level changes only its
clock arrivals. The abstract is release 1.1's to the byte: outline, pins and
pin order, macro places and orientation, the met5 straps and the blockages,
so sign-off's rebuilt check holds ``build/rel12/views/eolienne_ndc.lef`` to
``views/1.1/eolienne_ndc.lef``. ``make rel12-views`` writes the GDS, the
netlist, SPEF and constraints per mode into ``build/rel12/views`` and reads
them back as for release 1.0, and ``views/1.2/`` holds the timing models.

.. list-table:: Clock arrivals at the registers (sign-off, run p04, layout t36)
   :header-rows: 1

   * - Figure
     - Corner
     - Release 1.1
     - Release 1.2
   * - ``clk`` mean insertion
     - ss
     - 5.230 ns
     - 3.014 ns
   * - ``clk`` mean insertion
     - tt
     - 2.909 ns
     - 1.667 ns
   * - ``clk`` mean insertion
     - ff
     - 1.938 ns
     - 1.100 ns
   * - ``hclk`` mean insertion
     - ss, tt, ff
     - 1.805, 0.965, 0.630 ns
     - 1.632, 0.873, 0.570 ns
   * - ``clk`` port skew
     - ss
     - 0.238 ns
     - 0.144 ns
   * - ``clk`` clock tree path in the timing model, rise, minimum to maximum
     - ss
     - 4.450 to 5.080 ns
     - 2.590 to 2.991 ns
   * - ``clk`` clock tree path in the timing model, rise, minimum to maximum
     - ff
     - 1.628 to 1.898 ns
     - 0.946 to 1.102 ns

The port budgets count from the mean clock arrival, so a top level that
clocks its own port registers to release 1.1's arrival must move them about
2.22 ns earlier at ss (0.84 ns at ff) for release 1.2, and build its tree to
the models' clock tree paths. The registers on port paths now spread over
0.144 ns at ss, against 0.238 ns, inside the 0.5 ns that sign-off allows;
the top level should leave that spread in its own hold and setup budgets.
``hclk`` is built by the tree builder as in release 1.0 and arrives 0.17 ns
earlier at ss on the new placement.

The eight scan chains keep their clocks (chains 0 to 6 on ``clk``, chain 7
on ``hclk``) and are stitched again by location on release 1.2's placement,
so their orders differ from release 1.1's: chains 0 to 6 hold 510 or 511
flip-flops each and chain 7 holds 66, as the flow's report
``scan_chains.rpt`` gives them. In shift, sign-off gives +22.595 ns of setup
slack at ss and +0.087 ns of hold slack at ff on layout t36 of run p04.

Release 1.3.1
-------------

Release 1.3.1 adds the status hold in bits 3 and 2 of ``HEAD_MASK``
(interface document, sections Head mask and Ordering). It keeps the scanner's
reports of a masked head out of the status memory. A masked head prints
nothing, so the scanner reports every one of its nozzles failed, and the host
would otherwise pass those reports on as status updates.

The scanner reports a line some lines after it was printed, so the hold must
lag the mask by the same distance. A host that filtered the reports on the
mask bits would let the reports of the last masked lines through, because
they arrive after the mask is cleared. The host therefore sets and clears the
hold as below.

.. list-table::
   :header-rows: 1

   * - Event at the host
     - ``HEAD_MASK``
   * - The scanner reaches the first line printed with head h masked
     - Set bit h + 2
   * - The scanner has passed the last line printed with head h masked
     - Clear bit h + 2
   * - The scanner reaches the first line printed with ``LINE_BEATS`` of 256
       or less
     - Set bit 3
   * - The scanner has passed the last line printed with ``LINE_BEATS`` of
       256 or less
     - Clear bit 3

With ``LINE_BEATS`` of 256 or less head 1 has no column in the line and
prints nothing, and the scanner reports it failed as it does a masked head,
so head 1 is held then too whether its mask bit is set or not. Where both
rules hold head 1, bit 3 is cleared only once the scanner has passed the last
line of either kind.

Every write of ``HEAD_MASK`` loads the mask and the hold together, so each
write carries the hold bits still in force beside the new mask bits. A host
that clears the mask of head 1 while the scanner still reports its masked
lines writes 0x8, not 0. The hold stops status updates alone, and memory
writes still load the status words of a held head. ``rst_n`` clears the hold
as it clears the mask, so after a core reset the host writes both again,
after its Null packet. ``hrst_n`` leaves them as they are.

Release 1.3 and 1.3.1
---------------------

Release 1.3's abstract equals release 1.1's to the byte (sign-off's rebuilt
check), so the top level changes only the timing models (``views/1.3/``) and
the clock arrivals. Its spare inventory (``make rel13-spares``) is the
hand-off list for later fixes: 257 groups of 13 cells, every standard cell
within 98.0 um of one, each spare with its free pins and, for a spare flop,
the nearest ungated ``clk`` leaf. A later fix follows the metal-only
procedure of the plan (section Release 1.3) with ``make hold`` as its model.

Release 1.3.1 keeps release 1.3's abstract and every base layer. Its timing
models are in ``views/1.3.1/``. The two hold flops run on ungated ``clk``
leaves and join chain 2, which grows from 511 to 513 flip-flops; the
tester's chain lengths change accordingly. The figures below come from the
hand-off views of the layouts of commit b2e4148 (run h04) and from the
sign-off command in the clean-checkout ``make signoff`` of commits 9895733
and 019e7c7, which rebuilt those layouts to the byte.

.. list-table::
   :header-rows: 1

   * - Figure at ss, ``func``
     - Release 1.3
     - Release 1.3.1
   * - ``clk`` reference arrival, min and max
     - 2.888 and 3.192 ns
     - 2.888 and 3.192 ns
   * - ``hclk`` reference arrival, min and max
     - 1.604 and 1.772 ns
     - 1.604 and 1.772 ns
   * - ``clk`` mean insertion (sign-off)
     - 3.040 ns
     - 3.040 ns

Release 1.4
-----------

Release 1.4 is a 100 MHz speed grade of release 1.3.1's function (the plan's
section Release 1.4). ``clk`` runs at 10 ns, and ``hclk`` at 20 ns and the
scan shift at 50 ns as before. The block is laid out again by the flow
variant ``rel14`` on release 1.0's outline, pins, macro places and power
grid. The figures below come from the grade's final layout, run rg05, made
by the scripts of commit ed7e085, and from the full sign-off run on it,
which gave SIGNOFF PASS with 31 checks (``runs/release_1.4_signoff.txt``).

Views and constraints
~~~~~~~~~~~~~~~~~~~~~

The abstract is release 1.1's to the byte, and sign-off's rebuilt check holds
``build/rel14/views/eolienne_ndc.lef`` to ``views/1.1/eolienne_ndc.lef``. The
timing models are the grade's own, and the same check holds the committed ones
to those rebuilt. ``make rel14-views`` writes every view into
``build/rel14/views`` and reads it back as ``make views`` does, and ``make
rel14-views-refresh`` copies the rebuilt models into ``views/1.4/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Abstract
     - ``views/1.1/eolienne_ndc.lef``
     - release 1.1, equal to ``build/rel14/views/eolienne_ndc.lef``
   * - Timing models
     - ``views/1.4/eolienne_ndc_ss_100C_1v60.lib``,
       ``views/1.4/eolienne_ndc_tt_025C_1v80.lib``,
       ``views/1.4/eolienne_ndc_ff_n40C_1v95.lib``
     - ``make rel14-views``, each in a session with only its own corner
       loaded
   * - Layout, netlist, parasitics
     - ``eolienne_ndc.gds``, ``eolienne_ndc.v``, ``eolienne_ndc_CORNER.spef``
       in ``build/rel14/views``
     - ``make rel14-views``
   * - Constraints
     - ``eolienne_ndc_func.sdc``, ``eolienne_ndc_shift.sdc`` in
       ``build/rel14/views``
     - ``make rel14-views``

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``,
read with ``CLK_PERIOD`` at 10.0, which every ``rel14`` target sets. The
handed ``func`` constraints create ``clk`` at 10 ns and ``hclk`` at 20 ns,
and the ``shift`` constraints both clocks at 50 ns. Every port delay keeps
its figure in ns, so the time inside the block on the ``px_*``, ``wf_in``,
``wf_out`` and ``st_*`` paths is 2.121 ns shorter than in release 1.3.1,
and the ``hclk`` ports keep theirs. The plan's section Release 1.4 gives the
budgets. The reset ports are bounded by one ``clk`` period, now 10 ns.

Clock arrivals
~~~~~~~~~~~~~~

As in every release, the handed constraints add the arrival at the reference
register (the register nearest the mean) to each input delay and take it from
each output delay. The top level clocks its port registers to these figures.

.. list-table:: Clock arrivals in ``func``, release 1.3.1 against release 1.4 (run rg05)
   :header-rows: 1

   * - Figure
     - Corner
     - Release 1.3.1
     - Release 1.4
   * - ``clk`` reference arrival, min and max
     - ss
     - 2.8882 and 3.1923 ns
     - 2.7411 and 3.0296 ns
   * - ``clk`` reference arrival, min and max
     - ff
     - 1.0492 and 1.1596 ns
     - 1.0026 and 1.1082 ns
   * - ``hclk`` reference arrival, min and max
     - ss
     - 1.6036 and 1.7724 ns
     - 1.7079 and 1.8877 ns
   * - ``hclk`` reference arrival, min and max
     - ff
     - 0.5560 and 0.6145 ns
     - 0.5896 and 0.6516 ns
   * - ``clk`` mean insertion (sign-off)
     - ss, tt, ff
     - 3.040, 1.675, 1.104 ns
     - 2.885, 1.601, 1.055 ns
   * - ``hclk`` mean insertion (sign-off)
     - ss, tt, ff
     - 1.665, 0.893, 0.585 ns
     - 1.745, 0.935, 0.607 ns
   * - ``clk`` port skew (sign-off)
     - ss
     - 0.149 ns
     - 0.226 ns

The reference arrivals are the ``block_sdc:`` lines of the view logs
(``build/rel14/views/work`` and ``build/hold/views/work``, files
``func_ss_100C_1v60.log`` and ``func_ff_n40C_1v95.log``). Release 1.4's
reference registers are ``u_window.w1_blank`` at ss and
``u_window.w1_v[71]`` at ff for ``clk``, and
``u_fifo.line_left[4]`` for ``hclk``. The means and the port skew are from
sign-off's clocks check. Against release 1.3.1 the ``clk`` reference arrives
0.15 to 0.16 ns earlier at ss and 0.05 ns earlier at ff, and the ``hclk``
reference 0.10 to 0.12 ns later at ss and 0.03 to 0.04 ns later at ff. The
``clk`` port registers spread over 0.226 ns at ss, inside the 0.5 ns that
sign-off allows, and the top level should leave that spread in its own
budgets.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off's power check gives 155.083 mW at 100 MHz on the workload run, in
``func`` at tt. Sign-off adds the specification's 10 mW to every memory on
top of the power that the memory's Liberty view gives at the workload (run
rg04's record). The internal, switching and leakage parts therefore add up
to 55.083 mW, the block at the workload with each memory at its own power,
while the groups add up to the total with the ten memories' 100 mW.

.. list-table:: Power at the workload, 100 MHz (sign-off's power check, run rg05)
   :header-rows: 1

   * - Part
     - Power
   * - Internal
     - 40.959 mW
   * - Switching
     - 13.955 mW
   * - Leakage
     - 0.169 mW
   * - Clock tree
     - 8.119 mW
   * - Sequential
     - 9.044 mW
   * - Combinational
     - 9.027 mW
   * - Memories, with 10 mW added to each
     - 128.894 mW
   * - Total
     - 155.083 mW

The memories' own power at the workload is in sign-off's instance table
(``build/signoff/eolienne_ndc_rel14/power/instances.tsv``). The shares are
of the block's 55.083 mW at the workload.

.. list-table:: Memory power at the workload, 100 MHz (sign-off's instance table, run rg05)
   :header-rows: 1

   * - Memory
     - Macro
     - Power
     - Share
   * - ``gen_lane[0]`` to ``gen_lane[7]``, ``u_lane.gen_col[0].u_curve_sram.u_macro``
     - 512x32
     - 2.7818 to 2.7820 mW each
     - 5.050 to 5.051% each
   * - ``u_config.u_status_sram.u_macro``
     - 512x32
     - 2.7829 mW
     - 5.052%
   * - ``u_dither.u_tile_sram.u_macro``
     - 256x32
     - 3.8558 mW
     - 7.000%
   * - All ten
     -
     - 28.894 mW
     - 52.5%

The IR drop is signed off with the specification's 10 mW per memory, which
sign-off adds to the memory's own power, so its memories draw 12.78 mW (a
512x32) and 13.86 mW (the 256x32). The drop at the memories' own workload
power is an estimate, made with ``scripts/ir_estimate.tcl`` (``make
rel14-ir-estimate``, results in ``build/rel14/ir``) on run rg05's layout.
Both feed each rail at its met5 straps with ideal supplies.

.. list-table:: Static IR drop of run rg05
   :header-rows: 1

   * - Memories
     - ``VDD``
     - ``VSS``
     - Source
   * - Own power plus 10 mW each, signed off
     - 1.11 mV (0.0615%) at ``gen_lane[4]``'s curve memory
     - 1.216 mV (0.067556%) at ``u_dither.u_tile_sram.u_macro``
     - sign-off's ir check
   * - Own power at the workload, estimate
     - 0.374 mV (0.0208%) on a cell rail at (2128.65, 911.20) um
     - 0.338 mV (0.0188%) at ``u_dither.u_tile_sram.u_macro``
     - ``make rel14-ir-estimate``
   * - 10 mW each, estimate
     - 0.866 mV (0.0481%) at ``gen_lane[4]``'s curve memory
     - 0.877 mV (0.0487%) at ``u_dither.u_tile_sram.u_macro``
     - ``make rel14-ir-estimate MACRO_MW=10``

The estimate loads every standard cell with the timer's power at the
workload's pin activity (sign-off's activity table of the same run) at tt,
with the nominal parasitics of ``build/rel14/views``, and each memory with its
own power from the instance table or with ``MACRO_MW`` each. Its power is
54.921 mW against the instance table's 55.083 mW (-0.30%), and the script
fails beyond 3%. The cuts take the kit's nominal resistance. The limit is 3%
of the supply on each rail, so the top's grid may take up to 2.9% of the
supply down to the straps, as for release 1.0.

Spares
~~~~~~

``make rel14-spares`` writes the spare inventory of run rg05 to
``build/rel14/spares.txt``, in the form of release 1.3's, as the hand-off
list for later fixes. It holds 260 groups of 13 cells, 3,380 spares, all
free, and every standard cell lies within 97.2 um of a group
(``build/rel14/spares.log``). A later fix follows the metal-only procedure of
the plan (section Release 1.3) with ``make hold`` as its model.

Changes at the top level
~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3.1 the top level changes its clock arrivals (above), the
timing models (``views/1.4/`` in place of ``views/1.3.1/``) and the ``clk``
period, 10 ns in place of 12.121 ns, and nothing else. The abstract, the
GDS's outline, the pins, the supply straps and the port delays in ns are
those of release 1.3.1. The tester's chain lengths change, because the scan
chains are stitched again by location on the new placement. They keep their
clocks, chains 0 to 6 hold 510 or 511 flip-flops (chain 2 holds 511 against
513) and chain 7 holds 66 (the flow's ``scan_chains.rpt`` for ``rel14``).
