Eolienne-NDC plan
=================

Eolienne-NDC is the density path of a single-pass inkjet head controller. It
takes contone columns for two 2,048-nozzle heads, corrects each nozzle's
density with its own four-knot tone curve, blanks failed nozzles and moves
their ink onto live neighbours up to two columns away, quantizes to four drop
levels by ordered dither, and hands the levels to the head drive through an
asynchronous FIFO. The chip's 129-bit drive-waveform bus passes through the
block with two pipeline stages. The ports, packets, registers and reset rules
are given in the Eolienne-NDC interface document.

The block is one flat level, ``eolienne_ndc``, on sky130hd. A partition would
cut through the neighbour window, which joins every lane.

Data flow
---------

A line of 4,096 columns arrives as 512 beats of eight columns. Each beat
passes through the ingress, eight lanes (one per column of the beat), the
neighbour window, the quantizer and the head FIFO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``ndc_ingress``
     - Packet parsing, beat and line counters, credits, drain, blank
       completion, head reset discard
   * - Configuration
     - ``ndc_config``
     - Line length register, memory writes, status read-modify-write, status
       memory
   * - Lane (LANES copies)
     - ``ndc_lane``
     - Curve memory, read register, interpolation to 10 bits
   * - Neighbour window
     - ``ndc_window``
     - Split and gain registers, weight lookup, blanking, redistribution
   * - Quantizer
     - ``ndc_dither``
     - Tile memory read on both ports, clamp and four-level dither
   * - Head FIFO
     - ``ndc_fifo``
     - 32 one-beat entries, Gray pointers, clear handshake, line completion
   * - Waveform stage
     - ``ndc_wave_stage``
     - 129 flip-flops, two instances
   * - Wrappers
     - ``ndc_sram_512x32``, ``ndc_sram_256x32``, ``ndc_clock_gate``,
       ``ndc_sync``, ``ndc_reset_sync``
     - Macros with their read registers, clock gate cell, synchronizers

Pipeline
~~~~~~~~

Edges are counted from the edge that accepts a beat, with eight lanes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Beat in the ingress register
   * - 1
     - Curve macros sample the address
   * - 2
     - Read words in the registers beside each macro
   * - 3
     - Segment, knots and difference
   * - 4
     - Product, status macro samples the beat's address
   * - 5
     - v in the lane register, status word in the register beside its macro
   * - 6
     - v at the window input, with each failed column's outgoing weights
       looked up in the split registers
   * - 7
     - Weighted values, beat held until the next beat of its line is at the
       window input
   * - 8
     - Neighbour sums, tile macro samples its address
   * - 9
     - Gain product, thresholds in the tile read registers
   * - 10
     - Own value added, clamp and levels, entry written into the FIFO

Requirement 5 allows 12 edges, so two stages are spare with eight lanes. With
four lanes each lane owns two curve memories and interpolates its two columns
one cycle apart, so a beat is complete one cycle later, and the window then
waits one more cycle for the next beat, which comes two cycles after it. The
FIFO write then falls at edge 11 or 12. The level stage writes the FIFO entry
itself, without a register of its own, which is what keeps four lanes within
12 edges.

The beat at edge 7 waits only while the next beat of its line has not yet
arrived. A line's last beat does not wait, and the next beat's columns are
masked as outside the line. The pipeline never stalls between the ingress and
the FIFO. The ingress admits a beat only while the FIFO occupancy seen from
the write side plus the beats in flight is below 32, so every admitted beat
finds room. The status memory is read at edge 4 rather than at edge 1, so
that its word reaches the window without a delay line of 32 bits per stage.

FIFO depth
~~~~~~~~~~

The head drive takes one 16-column word per ``hclk`` cycle, which is two
entries every 20 ns against one entry every 12.121 ns written, so the FIFO
only fills while ``hd_ready`` is low. The credit loop is the write, the
synchronization of the write pointer into ``hclk`` (up to three ``hclk``
cycles), the read, and the synchronization of the read pointer back (up to
three ``clk`` cycles), about 9 ``clk`` cycles plus 11 beats in flight. 32
entries cover 20 and leave the line flowing at one beat per cycle while
``hd_ready`` is high.

Size
----

The first synthesis at the slow corner counted both lane options on the same
RTL. The requirements plan eight lanes and accept four to eight, choosing the
count nearest the block's planned 34,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Line time
   * - 8
     - 14,687
     - 3,637
     - 171,224
     - 512 cycles (161 kHz)
   * - 4
     - 13,502
     - 3,402
     - 157,954
     - 1,024 cycles (80 kHz)

LANES is set to 8. Neither count comes near 34,000, and eight lanes come
nearer, keep the planned line rate and leave room for the coming 120 kHz
heads. The window's neighbour products and sums are about half of the logic.
Scan, the clock tree and timing repair add to these counts in layout.

The planned 34,000 cells was an estimate made before any synthesis. At RTL
freeze the planned size was corrected to the frozen RTL's synthesis, 14,608 cells at
LANES = 8, the largest legal count, and the sign-off limit on cells was set to
30,000, about twice that. The design is neither padded to the estimate nor
cut below the function that the requirements ask for.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Ports
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - Curve of lane i, word b for column 8b+i
     - Port 0 reads and writes, port 1 tied off
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1
     - Status, word b for the eight nozzles of beat b
     - Port 0, port 1 tied off
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - Threshold tile
     - Port 0 reads and writes, port 1 reads

Read data leaves each macro after the falling edge, so every macro's read data
is captured by a register inside its wrapper, placed beside the macro. The
typical access is 0.38 to 0.53 ns after the falling edge. The macros have
typical timing views only, so their delays are derated by 10% at every
corner, and their late cell delays by a factor of 2.2 at the slow corner, as
an estimate of their access at ss. Registers that drive a macro's write
request, address or data have no asynchronous reset, so that a reset never
changes a macro's inputs during a write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - ``clk``
     - ``clk``
     - 12.121 ns
     - 0.36 / 0.05 ns
   * - ``hclk``
     - ``hclk``
     - 20 ns, asynchronous to ``clk``
     - 0.6 / 0.05 ns
   * - Both in ``shift``
     - ``clk``, ``hclk``
     - 50 ns
     - 0.6 / 0.05 ns

Timing is signed off at ss 100 C 1.60 V with maximum RC and at ff with
minimum RC, with 5% OCV on cells and nets. Data transitions are limited to
1.2 ns and clock transitions to 0.6 ns at every corner, and the tree is built
to 150 ps at every clock pin at the typical corner.

The crossings between ``clk`` and ``hclk`` are the FIFO's Gray pointers and
entries, the clear request and acknowledge, the head reset seen from the core,
and the head drive's line flag reported on ``st_head_line``. Each reset is
asserted asynchronously and released by ``ndc_reset_sync`` on its own clock.
The FIFO pointers have no asynchronous reset. A reset of either side starts
a request and acknowledge handshake that clears the head side first and the
write side second, and both sides wait for its end before they move data.

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge in the bus channel, beside ``wf_in[128]``,
the edge point nearest the middle of the spine. A feed at the channel's mouth
takes it to the root in the middle of the spine, and the trunk splits there
into two arms and again into four taps, one under each memory column, with a
``clkbuf_16`` every 900 um at most. Each macro clock port has a branch buffer
at its read registers, which drives them and a ``clkbuf_4`` placed 25 um
outside the macro beside its clock pin. The tree builder then builds the rest
below the taps, the branches and the clock gates. ``hclk`` has no trunk of its
own. Its 66 registers are the FIFO's head side, placed by the east pins.

At ss, ``clk`` reaches its registers 5.24 to 5.64 ns after the port (mean
5.49 ns, 45% of the period), and ``hclk`` 1.88 to 1.93 ns after its port
(``make layout-report``, run r20). The ``clk`` figure stands
because the tree builder balances every register to the deepest branch, which
runs through a clock gate and the gate's own tree. A shorter feed and trunk
(runs r11 and r14) came back as padding elsewhere in the tree, and building
only the nets below the trunk (run r10) left the gated branches unbalanced,
with 2.9 ns of spread. Port budgets count from the mean clock arrival at the
registers, so the top level balances its own registers to these figures
(see the integration notes).

Modes and scan
~~~~~~~~~~~~~~

The functional mode ``func`` holds ``scan_mode`` and ``scan_en`` low. The
shift mode ``shift`` holds both high and runs both clocks at 50 ns. Scan is
full, in eight chains of mux-D scan flip-flops, swapped in after the
floorplan and stitched by location after global placement. No chain joins
``clk`` and ``hclk`` flip-flops, since the cell list has no lock-up latch.
``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``ndc_clock_gate``, on the lane and window stages, the configuration registers
and each FIFO entry. The RTL names the drive-4 cell, and the clock tree step
resizes the gates to balance the tree (55 of the 70 in run r05).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss
   * - ``px_*`` and ``wf_in`` inputs to the first register
     - 12.121 - 4.8 (or 6.0) - 0.36 ns, less OCV
   * - ``px_ready`` from a register
     - 4.8 ns of 12.121
   * - Second waveform stage to ``wf_out``
     - 12.121 - 5.5 - 0.36 ns, less clock-to-output and OCV
   * - Falling-edge read data to the capture register
     - 6.06 ns less 2.2 times the typical access and 0.36 ns
   * - ``st_*`` outputs
     - 6.0 ns of 12.121
   * - ``hd_*`` ports
     - 8.0 ns of 20
   * - Scan ports in ``shift``
     - 10 ns of 50
   * - Functional ports in ``shift``
     - 10 ns of 50, as the scan ports
   * - Scan ports in ``func``
     - A fifth of the period of the chain's clock (2.424 ns on ``clk``, 4 ns
       on ``hclk``), the same share as in ``shift``

Floorplan
---------

The outline is twice as wide as it is tall. Its core area is the macros'
2,751,559 um2 plus the synthesized cell area, divided by the starting
utilization of 46%. With the frozen RTL's netlist this gives 6,351,000 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die
     - 3,710.08 x 1,855.04
   * - Core
     - (80.50, 32.64) to (3,628.94, 1,822.40)
   * - Die margin beyond the core
     - 80.5 west, 81.1 east, 32.6 north and south
   * - Curve memory columns (x of lanes 0 to 3, and 4 to 7)
     - 328.44, 1,071.54, 1,954.64, 2,697.74
   * - Gaps in each row
     - 60, 200 (bus channel, x 1,754.64 to 1,954.64) and 60
   * - Status memory origin
     - (575.92, 715.86), R0
   * - Tile memory origin
     - (2,551.62, 728.00), R0

These figures, from the layout of run r05, LANES = 8 and the starting
utilization of 46% are frozen with the RTL, and the sign-off configuration
holds the die to them as goals.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - North row
     - Curve memories of lanes 0 to 3, R0, flush with the top core edge, port
       0 facing south
   * - South row
     - Curve memories of lanes 4 to 7, MX, flush with the bottom core edge,
       port 0 facing north
   * - Spine, west
     - Ingress, configuration, status memory (R0) centred in the spine
   * - Spine, middle
     - Each lane's read register and interpolator against its macro's port 0
       face
   * - Spine, east
     - Tile memory with free space on all four sides, and the FIFO in a region
       at the east end of the spine
   * - East edge
     - Head drive and status pins, ``hclk``
   * - North edge
     - ``wf_in`` and ``clk`` in the bus channel

Macros in a row stand at least 60 um apart. The unused port-1 inputs of the
512x32 macros sit on their outer face, so the die extends at least 15 um
beyond it, free of supply rings. The waveform bus passes through a 200 um
channel between lanes 1 and 2 and between lanes 5 and 6, with the first stage
at the channel's north mouth in the spine and the second at its south mouth.
Signals route on met1 to met4, and the grid uses met4 and met5, with met5
straps across the macros joining their met4 supply pins.

Unit placement
~~~~~~~~~~~~~~

The FIFO's registers have a region at the east end of the spine, 221 by
549 um, by the head drive pins, because left to the placer the FIFO gathered
by the bus channel, 1.6 mm from ``hclk`` (run r11). The waveform stages have
regions at the channel's mouths. The placer decides where the rest goes, and
the read registers are moved against their macros' data pins by the clock
tree step. The ingress stays in the middle of the spine, since it feeds all
eight lanes and the configuration registers in the same cycle. A region by
the pixel pins cost 0.23 ns on the pixel inputs and 0.75 ns on the status
outputs (run r15). The window joins all lanes and stays between them.

The table gives the box and centre of each unit's registers in the final
layout (``make unit-boxes``, run r18). Synthesis flattens the logic, so the
other cells carry no unit's name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Box (um)
     - Centre (um)
   * - Lanes 0 to 3, each
     - 114
     - x 467 to 3,221, y 1,085 to 1,398 together
     - (1,313, 1,231), (1,577, 1,224), (2,187, 1,279), (2,700, 1,248)
   * - Lanes 4 to 7, each
     - 114
     - x 467 to 3,221, y 457 to 628 together
     - (1,206, 542), (1,487, 519), (2,195, 501), (2,709, 524)
   * - Ingress
     - 120
     - (1,466, 503) to (2,563, 759)
     - (1,751, 612)
   * - Configuration
     - 96
     - (715, 612) to (1,874, 778)
     - (1,468, 688)
   * - Window
     - 1,359
     - (1,704, 544) to (2,506, 1,178)
     - (2,144, 863)
   * - Quantizer
     - 66
     - (2,684, 704) to (2,879, 1,142)
     - (2,783, 924)
   * - FIFO
     - 735
     - (3,410, 656) to (3,617, 1,200)
     - (3,488, 908)
   * - Waveform stages
     - 258
     - (1,755, 457) to (1,945, 1,395)
     - (1,849, 928)

Static IR drop
--------------

The limit is 3% of the supply on each rail, with 10 mW for each macro.

Release 1.1: head mask
----------------------

Release 1.1 adds ``HEAD_MASK`` (interface document, section on the head
mask) as a functional ECO on the routed block of release 1.0, which stays
frozen. ``rtl/``, ``model/`` and ``tb/`` keep their release 1.0 content, and
the change is a set of patches in ``eco/`` that ``make eco-sources`` applies
to a copy under ``build/eco/src``.

The RTL change is made where its fan-in cones are small. The two mask
registers and their own clock gate (``u_config.u_mask_gate``, enabled by a
write of 0x11) sit in the configuration unit. A masked head's beats leave the
window with ``out_blank`` set, so the level stage sends level 0 on every
column, and while either head is masked the window's ``w1_last`` is set on
beat 255, so neither neighbour sum crosses the head boundary. A write of
0x11 is a known address and no longer sets ``st_err_range``. The header wait
holds a register write until no beat is in flight, so the mask can be read
at two stages of the window.

The ECO is made by ``make eco`` in four steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Plan
     - ``eco/cone_diff.py``
     - Simulates every register's next state, clock gate enable and output in
       the released and the patched synthesis with 8,192 random vectors, and
       lists the endpoints that differ or are new with the new netlist's
       fan-in cones. It finds ``st_err_range``, ``w1_last`` and ``out_blank``
       changed, and the mask registers and gate new (66 cells in the cones).
   * - Edit
     - ``eco/edit.tcl``
     - On the released database, with every start cell locked: each plan
       cell is matched to an existing cell of the same kind on the same
       nets (27) or built (39), inputs join the nearest copy of their net in
       its buffer tree, the changed registers take their new inputs, and the
       gates left without a load are swept (6). The gate's clock is the clk
       net of the nearest configuration gate, and the registers join chain 2
       (the nearest of chains 0 to 6) ahead of ``u_window.w0_failed[5]``.
       Slew and load are repaired on the changed nets alone, with every other
       cell and net under dont_touch (4 buffers). Each new cell then takes
       the fill cells under a free run of sites near its target where no
       first-metal wire of another net covers its pins.
   * - Route
     - ``eco/route.tcl``, ``eco/splice_def.py``
     - In a scratch session every other net is made special, its wires
       special wiring, so the router moves none of them. The changed nets
       (104) are routed, the antenna check runs, and a round with a diode in
       a free site follows any violation. The routed nets are spliced into
       the edited layout.
   * - Finish
     - the flow's fill and final report
     - Metal fill, the final database, DEF and netlist, and the GDS as for
       release 1.0.

The new cells lie within 46 um of their targets (10 um at the median), in
the configuration unit and at the window's output stage. ``doc/eco_cells.png``
shows them with the nets the ECO routed, and run e05 gives the figures.
The stage margins do not apply to the ECO: it has no placement, clock tree
or global routing stage whose estimate they would hold to sign-off.

Release 1.2: clock tree and power recovery
------------------------------------------

Release 1.2 places and routes release 1.1's function again (the release 1.0
RTL with the release 1.1 patches, the same synthesis) on the same outline,
pins, macro places and power grid, with a ``clk`` tree of its own. It is the
flow variant ``rel12`` (``flow/rel12/``), which takes release 1.0's settings
and differs by its clock tree scripts, its margin sheet
(``setup/margins_rel12.txt``), power recovery, and pins placed where release
1.1's abstract has them, since the IO placer follows the cells' places. Release 1.1 measured 145.08 mW at the
workload, ``clk`` at 5.23 ns mean insertion and a skew figure of 0.63 ns at
ss (run p01).

Clock tree
~~~~~~~~~~

Every ``clk`` register and memory clock pin is six levels below the port.
The tree is built from the registers up, and each level's cells are split
by place into groups within a load, each group with its driver at its
centre. The settings named here are the variables of
``flow/rel12/config.mk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Load of each
   * - 1
     - ``clock_feed``, beside the port
     - the roots
   * - 2
     - ``clock_root*``, together at the arms' centre
     - 150 fF with wire; a group over 300 fF with the run from the roots'
       place to it is split again (``REL12_ROOT_LOAD``)
   * - 3
     - ``clock_arm*``
     - 150 fF
   * - 4
     - ``clock_tap*``
     - 150 fF
   * - 5
     - gate copies, ``clock_cluster*`` and the memory branches
     - a copy 45 fF with its leaf inputs at 5 fF each, a cluster driver
       150 fF
   * - 6
     - ``clock_leaf*``, the memory leaves and pin drivers
     - 40 clock pins and 90 fF, a memory leaf 64 pins and 120 fF

Each register hangs under a leaf buffer, and a gate's copies stand one level
above its leaves, as a cluster driver does above ungated ones, so below a
gate that is off nothing toggles. A gate's leaves are split by place into
groups within the copy's design load of 45 fF (``REL12_COPY_LOAD``), each
leaf input taken at 5 fF (``REL12_COPY_PIN``), between clkbuf_8's 3.9 fF and
clkbuf_16's 7.4 fF, since the balance may grow a leaf. Each group gets a
copy on the same enable and test enable; the first copy is the synthesized
gate. A copy's delay follows its load (0.34 to 0.68 ns at ss in release
1.2's first layouts, run p04), so once the taps stand, a copy under its
design load moves toward its tap by the wire that brings it to that load,
within 400 um (``REL12_COPY_FILL``, ``REL12_COPY_WIRE``). The wire it gains
on its gated net it gives up on the tap's, which toggles every cycle.
Copies of fewer than 12 registers get taps of their own, which the balance
can slow. A memory port's branch stands at its read registers and drives
their leaf and a pin driver beside the clock pin, so the pin and the
registers that take its read data share one branch (the half-cycle read
path). The tree's cells and nets are under dont_touch, and the flow checks
the depth of every clock pin after the tree, after global routing and after
detailed routing.

The tree builder builds ``hclk`` alone. It buffers every net of a clock that
reaches a sink, so the ``clk`` feed is off its port while the builder runs.
After the tree, each level from the roots down takes the sizes that bring
the mean arrival below each cell nearest the level's upper quartile at the
slow corner, within 0.4 ns of slew at the cells that it drives and 0.2 ns at
the clock pins (the typical 150 ps aim with the slow corner's factor and a
margin for routing); where no size keeps the limit, the size of least slew.
At the leaves the smallest size within 10 ps of the nearest is taken, for
power. Sizes of clkbuf move a leaf by about 0.05 ns at its load, so the
leaves, the cluster drivers and the taps may also take a clock delay buffer
(clkdlybuf4s15_2 to s50_2, ``REL12_DELAY_LEVELS``), 0.3 to 0.7 ns slower
within the same slew at a small load. A lone input joins a group only where
the group stays within a fifth over its load, so a root or arm may drive a
single far input.

Placement wires put some tree nets 20 to 37% over their extracted load, so
the routed block's arrivals spread wider than the clock stage had them
(run p04). In the detailed routing step (``flow/rel12/detail_route.tcl``,
``REL12_ROUTE_BALANCE``) the routed block is extracted with the kit's rules
at the slow corner's maximum RC, every level is sized once more the same
way, the cells are legalized, and the nets of the 208 cells that changed or
moved are routed again.

The clock stage gives, at the slow corner on placement wires, these delays
on the path to the leaf nearest the mean; the leaves' mean arrivals lie
between 2.84 and 3.23 ns. On the routed wires, after the second sizing, they
lie between 2.88 and 3.24 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell on the path
     - Arrival (ns)
     - Delay (ns)
   * - 1
     - ``clock_feed`` clkbuf_16
     - 0.607
     - 0.607
   * - 2
     - ``clock_root0`` clkbuf_16
     - 1.227
     - 0.621
   * - 3
     - ``clock_arm5`` clkbuf_2
     - 1.639
     - 0.412
   * - 4
     - ``clock_tap28`` clkdlybuf4s15_2
     - 2.146
     - 0.507
   * - 5
     - ``gen_lane[4].u_lane.gen_out[0].u_gate_out`` sdlclkp_4
     - 2.610
     - 0.464
   * - 6
     - ``clock_leaf230`` clkbuf_4
     - 3.009
     - 0.399

Release 1.2's tree has 6 roots, 13 arms, 37 taps, 21 cluster drivers and
memory branches, 151 copies of the 70 gates, 291 leaf buffers on registers,
20 memory leaves and 11 memory pin drivers.

The plan's first structure put the gate copies on the registers, with
cluster drivers above them. It gave 566 copies, since a gate's registers lie
spread over the block, and kept the wire to every copy toggling while its
gate is off. Run p02 estimates five structures at the clock stage; the
goals below were written from the seven-level trial E, and the released
tree (six levels, larger leaves) was reached in the routed runs of p03 and
p04.

Power recovery
~~~~~~~~~~~~~~

After the tree and again on the global routes the timing repair's power
recovery runs down to the stage's setup margin. The first ``rel12`` run with
recovery on (t2 in run p03) measured each stage's loss to sign-off, and
``make rel12-margins`` derived the margins of ``setup/margins_rel12.txt``
from it: 1.31 ns after placement, 0.81 ns after the tree and 0.39 ns after
global routing, against release 1.0's 0.99, 0.65 and 0.39 ns. The tree's
loss grew as the review's case F2 expected. Recovery itself removes few
cells here, since the repair already sizes for area on paths that meet.

Estimate and goals
~~~~~~~~~~~~~~~~~~

``scripts/clock_power_estimate.tcl`` times a layout at tt on placement
wires with the workload's activity of release 1.1's sign-off on every pin
that both designs share, a gate copy taking its gate's. On release 1.1's
layout it gives 6.41 mW for the ``clk`` tree (sign-off 6.25 mW), and on the
trial clock stage 6.66 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, sign-off (mW)
     - Change (mW)
     - Estimate (mW)
   * - ``clk`` tree, gates and clock pins
     - 6.247
     - +0.24, the padding (0.70) taken out and 85 gate copies and 575 cells
       behind gates added
     - 6.49
   * - Hold buffers
     - 0.105
     - -0.04, about 300 buffers against 457 (204 at the trial's clock stage)
     - 0.07
   * - Combinational and repair buffers
     - 7.401
     - -0.10, downsizing by power recovery; most of their power is wire
     - 7.30
   * - Registers, ``hclk`` and memories
     - 131.327
     - none
     - 131.33
   * - Total
     - 145.080
     - +0.10
     - 145.19

The estimate does not promise that power falls, so the power goal is
release 1.1's figure, 145.08 mW. The insertion goal is the trial's mean,
3.5 ns, and the skew goal its spread, 0.47 ns, against the aims of 3.6 and
0.40 ns. ``signoff/eolienne_ndc_rel12.toml`` holds them.

Release 1.3: spare cells and a metal-only fix
---------------------------------------------

Release 1.3 places and routes release 1.1's function again, as release 1.2
does, with groups of spare cells in its base layers, so that a later fix can
be made on metal masks alone. It is the flow variant ``rel13``
(``flow/rel13/``), which takes release 1.2's settings, clock tree method,
pins, macro places and grid. Release 1.3.1 is the first such fix: the status
hold of each head (interface document, section on the head mask), made on
release 1.3's routed block with spares and new wires on met1 to met3 only.
The hold is known before release 1.3's masks are cut and a product spin
would take it into the RTL; it is made on metal here so that the spare mix,
the pin access and the procedure are proven on a real change before one is
needed after fabrication.

Spare plan
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Group
     - Two each of ``inv_2``, ``nand2_2`` and ``nor2_2``, one each of
       ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``, ``sdfrtp_1`` and
       ``diode_2``, and one ``conb_1`` for the ties: 13 cells, 106 um2, in
       two rows
   * - Spread
     - Every standard cell as placed within 95 um of a group's centre, and
       every point of the rows within 98 um, since repair and the clock tree
       step add buffers later where no cell stood
   * - Own groups
     - Each memory's read-register face, the window, the quantizer, the FIFO
       on each clock side, the ingress and the configuration unit
   * - Ties
     - Every input on the group's ``LO`` net; a spare flop's ``CLK`` low and
       ``RESET_B`` low hold it in reset, off the clock tree and the chains
   * - Protection
     - Placed after global placement and repair, legalized with the rest,
       then held (``FIRM``); gates, diodes and ties ``dont_touch``, flops not
   * - Pin access
     - A met1 routing blockage over each free output pin through detailed
       routing; once routed, a pin that other nets shut in (no via up to
       met2 over its blockage or beside it) is opened by routing those
       signal nets again with a met2 blockage over it
   * - Names
     - ``spare_<group>_<kind>_<index>``

The count follows from the spread. The cells of release 1.2 hold 86 cells
more than 200 um apart from each other (memory tie cells and buffers in the
channels and along the memory faces), so no arrangement covers them with
fewer than 86 groups. Covering only the cells present at placement took
about 170 groups, but repair and tree buffers then stood up to 186 um from a
group (run h02). With the rows covered as well the layout holds 257 groups,
3,341 cells and 27,332 um2, 0.43% of the core, against the 60 to 80 groups
and 0.15% first estimated; the largest distance from a standard cell to a
group is 98.0 um. Tied spares only leak, 0.039 nW a group and 9.93 nW for
all 257 at the typical corner with their inputs low, by the library's state
tables as ``scripts/spare_leakage.tcl`` reads them.

``scripts/spare_inventory.tcl`` lists every spare with its kind, place,
group, state and free pins, the clock leaf net each spare flop could join,
and the largest distance to a group. It fails on a free pin without an
access spot, on a name out of the pattern and on a distance over 100 um.
``make rel13-spares`` runs it on the routed block, ``make hold-spares`` on
the ECO, and ``make rel13-spares-fault`` shows it failing on a pin that
another net's met1 shuts in.

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

``make hold`` makes release 1.3.1 from release 1.3's routed database.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Plan
     - ``eco/cone_diff.py``
     - Compares release 1.1's and the patched synthesis register by
       register, as for release 1.1: ``merge`` changed, the two hold
       registers new
   * - Map
     - ``eco/hold/spare_map.py`` and synthesis
     - Writes the changed cone as a module of its own and synthesizes it for
       area with a library of the spare kinds alone: four gates
       (``o21ai_2``, ``nand2_2``, ``inv_2``, ``a21oi_2``). A new register's
       data input comes straight from its source, and its clock and reset
       from the register of the new netlist on the same nets, the mask
       registers
   * - Edit
     - ``eco/hold/edit.tcl``
     - Takes for each gate the nearest free spare of its kind, in the group
       nearest the cone's fixed pins first, and for each hold register the
       free spare flop nearest its clock mate; joins the mask registers'
       reset and scan enable and the nearest of chains 0 to 6, takes reused
       inputs off the tie nets, and lists each pin that leaves a net with
       the shapes of the pins that stay. The hold registers take the nearest
       ungated ``clk`` leaf routed on met1 to met3, with a spare ``mux2_2``
       each as load enable under the mask gate's ``GATE`` net: on the mask
       registers' own leaf the two flops, 40 and 120 um off, took its slew at
       typical to 233 ps (run h03)
   * - Cut
     - ``eco/hold/def_wires.py``
     - Removes each lost pin's met1-to-met3 branch and refuses a cut that
       would touch met4 or via3. Where the net's met1 runs over or through
       the lost pin it is cleared too, and the net is routed again whole on
       met1 to met3
   * - Route
     - ``eco/hold/route.tcl``
     - Routes the clock leaves that gain pins first, alone and up to met3,
       then the new nets and the other new branches with every other net
       held as special wiring, global routes on met1 to met3 and via3
       blocked around the routed pins, then the nets to be routed again
       whole; a spare under a violation the router leaves is set aside and
       the round starts again
   * - Splice
     - ``eco/hold/def_wires.py``, ``eco/hold/kept_wires.py``
     - Adds the routed wiring to the released layout, refusing any new shape
       above met3 or any released shape lost, and compares every net with
       release 1.3
   * - Finish
     - ``eco/write_layout.tcl``, the flow's GDS merge
     - The database and the GDS; no cell and no fill changes

Run h01 found the routing set-up. The router routes anew any net with wire
above its top layer, so it works up to met4 with the released wires loaded
as they are, and the ECO's nets keep to their guides' layers. The masks to
be made again come from a by-layer comparison of the two GDS files
(``make hold-masks``).

Release 1.4: a 100 MHz speed grade
----------------------------------

Release 1.4 is the block with ``clk`` at 10.000 ns (100 MHz) instead of
12.121 ns, for chips whose core clock runs faster. ``hclk`` stays at 20 ns and
the scan shift at 50 ns. A line still takes 512 cycles, which at the new
period is 5.12 us (195 kHz). At 100 MHz the core writes one FIFO entry per
cycle and the head drive, at 50 MHz, takes two entries per cycle, so the core
now fills the head drive's full word rate and a faster grade would gain
nothing at the head.

The grade carries release 1.3.1's function. A new layout is a product spin, so
the status hold is now in the RTL rather than on metal. ``make rel14-sources``
applies release 1.3.1's patches and the grade's RTL patch
(``eco/grade_rtl.patch``) to a copy under ``build/rel14/src``. The layout is
made again by the flow variant ``rel14`` (``flow/rel14/``), release 1.3's flow
with its spares at a ``clk`` period of 10 ns, on the same outline, pins, pin
order, macro places and orientations and power grid. Its abstract equals
release 1.1's to the byte. Releases 1.0 to 1.3.1 stay as released and rebuild
to the byte.

Timing at 10 ns
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1
     - Release 1.4
     - Reason
   * - ``clk`` period
     - 12.121 ns
     - 10.000 ns
     - The grade
   * - ``clk`` setup and hold uncertainty
     - 0.36 and 0.05 ns
     - The same
     - Jitter and the chip's skew do not scale with the period
   * - Port delays outside the block (``px_*``, ``wf_in``, ``wf_out``,
       ``st_*``)
     - 4.8, 6.0, 5.5 and 6.0 ns
     - The same
     - The wires and logic outside do not get faster
   * - Time inside the block (``px_*``, ``wf_in``, ``wf_out``, ``st_*``)
     - 6.96, 5.76, 6.26 and 5.76 ns
     - 4.84, 3.64, 4.14 and 3.64 ns
     - The period less the port delay and the setup uncertainty
   * - Falling-edge read data to its register
     - 6.06 ns
     - 5.00 ns
     - Half the period
   * - Bound on the crossings and on ``rst_n`` and ``hrst_n``
     - 12.121 ns
     - 10.000 ns
     - One period of ``clk``
   * - Scan ports in ``func`` on ``clk``
     - 2.424 ns
     - 2.424 ns
     - The tester's budget does not follow the grade
   * - ``hclk`` and ``shift`` periods
     - 20 and 50 ns
     - The same
     - Set by the head drive and the tester
   * - Stage margins after placement, the tree and global routing
     - Release 1.2's 1.31, 0.81 and 0.39 ns
     - 1.31, 0.97 and 0.41 ns, the larger of release 1.2's and the grade's
       own at each stage
     - The loss to sign-off is measured on each flow
   * - Clock tree goals, insertion and skew figure
     - 3.5 and 0.47 ns
     - The same bounds
     - At 10 ns the skew figure costs a larger share of the period, so the
       tree aims lower

The port delays count from the mean clock arrival at the registers, as in
every release. The constraints take as reference the clock pin of the register
nearest the mean at every corner, which lies after the tree, so the insertion
is not subtracted from the time inside (review case H4). The time inside for
an input is the period less its input delay and the 0.36 ns setup uncertainty,
and it must hold the input buffer, the logic, the library setup time and OCV.
For ``px_*`` this is 10.000 - 4.8 - 0.36 = 4.84 ns and for ``wf_in``
10.000 - 6.0 - 0.36 = 3.64 ns. An output's time inside is the period less its
output delay and the same uncertainty, and it must hold the clock-to-output,
the logic and OCV. For ``wf_out`` this is 10.000 - 5.5 - 0.36 = 4.14 ns and
for ``st_*`` 10.000 - 6.0 - 0.36 = 3.64 ns. ``px_ready`` has the pixel
stream's 4.8 ns and so also 4.84 ns. At 12.121 ns the same counts give 6.96,
5.76, 6.26 and 5.76 ns. The spread of the port registers about the mean is
what remains to be bounded, and sign-off's clocks check bounds it.

Every memory's read data leaves the macro after the falling edge and is taken
by its read register at the next rising edge, on the branch that also clocks
the macro. It has half a period, 5.00 ns at 10 ns against 6.06 ns at
12.121 ns, less 2.2 times the typical access and the 0.36 ns uncertainty.

The period is a switch of the constraints, ``CLK_PERIOD`` in
``constraints/func.sdc``, read from Tcl or the environment like the others.
Its default is 12.121 ns, so that the released builds read the same
constraints, and ``rel14`` and the grade's sign-off configuration set it to
10.0. The released layouts rebuild to the byte, and the constraints that
their flows write at each stage compare equal to the byte to those written
before the switch (the clean-checkout ``make signoff`` of commit 19b3e08),
which shows the change inert (review case H6). The bounds
on the crossings between ``clk`` and ``hclk`` and on the asynchronous resets
are one period of ``clk`` and follow the switch. The scan ports' budget in
``func`` on ``clk`` is a fifth of 12.121 ns (2.424 ns) at every period, and so
is that of ``scan_en`` when the flow leaves it free, because the tester's
budget does not follow the speed grade. The chain on ``hclk`` keeps a fifth of
``hclk`` (4 ns) in the constraints, and ``signoff/eolienne_ndc_rel14.toml``
holds the scan ports in ``func`` to 2.424 ns as the earlier configurations do.

RTL changes
~~~~~~~~~~~

Long paths are fixed in the RTL on a trial placement at 10 ns, before the flow
is tuned. Each change is a patch in ``eco/`` over release 1.3.1's patches,
with its reason from a path report.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Path
     - Placed slack at ss before (run rg01)
     - Placed slack at ss after (run rg02)
   * - ``eco/grade_rtl.patch``
     - Ingress decode formed with and without the beat taken
     - ``px_valid`` to ``u_ingress.flight[5]``
     - -0.045 ns
     - +0.785 ns

The worst setup path of release 1.2 starts at ``px_valid`` and runs through
the ingress decode and the in-flight count's adder to ``u_ingress.flight``. It
had +0.951 ns at 12.121 ns (run p04), so with the same cells it would fail by
about 1.2 ns at 10 ns. On the trial placement of release 1.3.1's RTL at 10 ns
(run rg01), where repair worked to the shorter period, it was still the worst
placed path, at -0.045 ns.

The patch forms the decode of ``ndc_ingress`` twice, from the registers and
the stream's other inputs (``px_last`` and the packet type in ``px_data``),
once as if the beat is taken and once as if it is not. The accept term
(``px_valid`` with ``px_ready``) then only selects between the two outcomes of
the next state, the clock gate enables, the command and error flags, the drop
and discard flags, ``px_ready`` and ``st_idle``. The in-flight count is formed
both ways from its register, one up and unchanged, each less the beat retired
at the FIFO, and the emit term selects between them. The room compares already
take registers alone (the in-flight count, the FIFO's used count and
``px_ready``). No beat is taken in the blank state, where ``px_ready`` is low,
so there both outcomes are the same.

An input register stage on the pixel stream is not used. It would take one of
the two spare edges at eight lanes, but at four lanes the latency is already
12 cycles and the stage would need the only edge left (review case H1). A beat
taken into such a stage behind a header that waits for the drain would also
wait out the drain (review case H2). The latency stays 10 cycles at eight
lanes and 12 at four, and the latency test keeps its limit of 12 at both lane
counts.

The RTL work was to go on until the worst placed slack at ss, with scan, clock
gates, OCV and uncertainty, reached the placement margin in force, since that
margin is this flow's measured loss from placement to sign-off (review case
H3). It stopped after the one change, short of that rule. On the placement of
the first full layout (run rg02) the worst placed slack is +0.587 ns, inside
lane 1's interpolator, against the 1.31 ns margin, but that layout met setup
at sign-off with +0.497 ns at ss and hold with +0.067 ns at ff. Its worst
setup path at sign-off still starts at ``px_valid`` and ends at the enable of
the line counter's clock gate (``u_ingress.u_line_gate``). The other known
risks are the window's join across all lanes, the fan-out of the status word,
the half-cycle memory reads at 5 ns and the clock gate enables, which lose the
tree's delay to the gate.

On the grade's final layout (run rg05, made by the scripts of commit
ed7e085), whose placement is that of run rg04, the worst placed slack is
+0.601 ns, again in a lane's interpolation multiply.
The placement margin in force is 1.31 ns (section Stage margins), and 322 of
12,068 endpoints are under it: 53 in the lanes, 197 in the window (the
neighbour sums and the gain multiply), 58 from the window to the FIFO, 10
from ``px_*`` and 4 from the ingress to the lanes. Of them, 126 are also under
the grade's own placement margin of 1.04 ns. Every one of them met setup at
sign-off (+0.902 ns at ss, worst from ``px_data[61]`` to ``px_ready``), but
the rule is not met and stands open.

Clock tree and core
~~~~~~~~~~~~~~~~~~~

The ``clk`` tree is release 1.2's, as in release 1.3, with the gate copies'
design load at 35 fF in place of 45 fF. At 10 ns the placer pulls the FIFO's
word registers toward the quantizer, and a 45 fF copy of a word gate then
drove leaves 200 um apart and arrived 0.15 ns after every other branch, for a
skew figure of 0.603 ns (run rg02). At 30 fF the window's light copies beside
their taps arrived early instead. At 35 fF the skew figure is 0.421 ns and
the mean insertion 2.885 ns at ss on the final layout (run rg05).

The floorplan sizes the core from the netlist's area at 46%, and the grade's
netlist is larger, which widened the core by 4.6 um and moved both ends of
every met5 strap, so that the abstract was no longer release 1.1's. The
grade keeps release 1.0's core width (``OUTLINE_CORE_WIDTH``, 3,549.82 um),
and its utilization at the floorplan is 46.06%.

Stage margins
~~~~~~~~~~~~~

The grade's own margins were derived by ``make rel14-margins`` from the slack
at each stage and at sign-off of the 30 fF layout of run rg03, with the window
at least a quarter of the grade's period (2.5 ns), and again on the layout of
run rg04, keeping the larger of each stage's figures: 1.04 ns after placement,
0.97 ns after the tree and 0.41 ns after global routing
(``setup/margins_rel14.txt``). ``rel14`` names both that sheet and release
1.2's (1.31, 0.81 and 0.39 ns) in ``SETUP_MARGINS_FILE``, and each stage
repairs, and recovers power, down to the larger of the two: 1.31 ns after
placement, 0.97 ns after the tree and 0.41 ns after global routing. Every
margin check first holds a variant's repair targets to its own sheet (``make
check-repair-margins``), and fails where one is lower. ``make
rel14-check-margins`` then holds the final layout (run rg05) to the grade's
margins and passes: no endpoint that met a stage's margin fails setup at
sign-off.

Antenna ECO
~~~~~~~~~~~

The router's antenna check credits a driver's diffusion to a gate that the
driver reaches only through wires on the gate's own layer, and sign-off's
check does not. A memory's data and address pins are on met4, so every micron
of met4 on such a net counts against the pins' gates alone, whose area the
flow's copies of the memories' LEFs give as 0.06 um2 a pin. ``rel14`` therefore ends its routing
step with an ECO on the routed database (``make antenna-eco``, with
``FLOW_ANTENNA_ECO=1``). Sign-off's check lists the nets that break a rule
(``eco/antenna/find.tcl``). A scratch session routes them again with every
other net held and met4 blocked over their area, but within 5 um of a macro's
pin (``eco/antenna/route.tcl``), so that their runs go on met2 and met3. The
routes are spliced back, the layout is checked again, and it replaces the
router's only if no net breaks a rule. On run rg05 the ECO routed one net
again, write data bit 18 into the memories of lanes 6 and 7 and the tile
memory (``net1672``), whose route had climbed to met4 twice on its way from
its driver.

FIFO at the 2:1 ratio
~~~~~~~~~~~~~~~~~~~~~

The FIFO keeps its 32 entries. An entry is one beat, eight 2-bit levels
(16 bits), and a head word holds two. The ingress admits a beat while the
beats in flight plus the FIFO's entries as seen from the write side stay under
32 (``credit`` in ``ndc_ingress``). A beat counts as in flight from the edge
that puts it in the ingress register (edge 0) to the edge that writes it into
the FIFO (edge 10 at eight lanes). At that edge the write side's used count
takes it, so every beat is counted once. The used count is the entries written
less twice the head words read as the write side sees them, so an entry stays
in it until the read of its word has come back through the synchronizers. At
100 MHz the head drive empties the FIFO exactly as fast as the core fills it,
so the rate leaves nothing over and the credits alone must carry the full
stream.

The table counts the loop at ``clk`` 10 ns and ``hclk`` 20 ns, from the edge
that writes a head word's second entry. A wait for the first edge of the other
clock is taken at a full cycle of that clock, which also covers a bit that
falls in a synchronizer's aperture and is taken one edge later. The pointers'
own delay across is 1.03 ns into ``hclk`` and 0.79 ns into ``clk`` at ss on
the layout of run rg02, far inside the one ``clk`` period that the constraints
allow.

.. list-table::
   :header-rows: 1

   * - Term
     - Time (ns)
     - ``clk`` cycles
   * - Write pointer register, at the edge that writes the word's second
       entry
     - 0
     - 0
   * - First synchronizer stage in ``hclk``, at the next ``hclk`` edge
     - up to 20
     - up to 2
   * - Second synchronizer stage in ``hclk``
     - 20
     - 2
   * - Read side's use, the word loaded and the read pointer register moved
     - 20
     - 2
   * - First synchronizer stage in ``clk``, at the next ``clk`` edge
     - up to 10
     - up to 1
   * - Second synchronizer stage in ``clk``
     - 10
     - 1
   * - Used count register
     - 10
     - 1
   * - Round trip of a head word
     - up to 90
     - up to 9
   * - First entry of the word, written one cycle before the second
     - 10
     - 1
   * - Entries in the used count at one entry per cycle
     -
     - up to 10
   * - Beats in flight, ingress register to FIFO write, eight lanes
     -
     - 10
   * - Credit at full rate
     -
     - up to 20

The two waits for a first edge reach their longest together only where an
``hclk`` edge falls just after a ``clk`` edge, within the pointers' delay
across, so in most phases the round trip is 7 or 8 cycles and the credit 17 to
19. At its worst the credit is 20, 12 under the 32 at which ``px_ready``
falls, so the stream is not throttled and a line still takes 512 cycles while
``hd_ready`` is high. At four lanes the ingress takes a beat every second
cycle, so the beats in flight and the used count about halve and the credit
stays near 12. A backlog left in the FIFO while ``hd_ready`` was low does not
drain while the stream runs at full rate, since the head drive takes entries
no faster than the core writes them. It drains in the stream's gaps, and up to
11 entries of it leave the stream at full rate. A change of depth would be an
RTL patch with its derivation here.

Resets at 100 MHz
~~~~~~~~~~~~~~~~~

The specification's minimum for either reset is 16 ``clk`` cycles and 8
``hclk`` cycles. At 10 and 20 ns both come to 160 ns, where at 12.121 ns the
``clk`` count set the length (193.9 ns). Every register that holds state
across a transfer is reset asynchronously: both reset synchronizers, the
pipeline's valid flags, both sides of the FIFO's control and the clear
request's synchronizer in ``hclk``. The assertion itself clears them. The
FIFO's clear is a four-phase handshake that runs after the release, with
``px_ready`` low until it ends, so it sets no minimum length. The one need
that the length must meet is the head reset as the core sees it, which must
outlast the drain of the beats that the core discards.

.. list-table::
   :header-rows: 1

   * - Reset
     - Work while it is asserted
     - ``clk`` cycles
     - ``hclk`` cycles
   * - ``rst_n``
     - synchronizer, valid flags, ingress, configuration, FIFO write side
       and clear request, all asynchronous
     - 0
     - 0
   * - ``rst_n``
     - memory write request (two stages without reset, then the write
       enable's synchronous reset)
     - 3
     -
   * - ``rst_n``
     - clear request seen by the head side, held until acknowledged
     -
     - 2
   * - ``hrst_n``
     - synchronizer, ``hd_valid``, the head side of the handshake and its
       request synchronizer, all asynchronous
     -
     - 0
   * - ``hrst_n``
     - head reset seen by the core (two stages) and the clear request raised
     - 3
     -
   * - ``hrst_n``
     - ``st_fifo_empty`` high
     - 4
     -
   * - ``hrst_n``
     - pipeline empty under the discard, from the first cycle the core sees
       the head reset
     - up to 12
     -
   * - ``hrst_n``
     - head reset as the core sees it, at the minimum length
     - at least 17
     -

At 160 ns of ``hrst_n`` the core sees the head reset for at least 17 cycles,
and the pipeline is empty by the 12th, so the stated lengths still cover
every clock, pipeline and handshake at 10 and 20 ns. After the release of
``hrst_n`` the handshake takes up to 240 ns (2, 2 and 1 ``hclk`` cycles, 2, 1
and 1 ``clk``, 2 and 1 ``hclk``, then 2, 1 and 1 ``clk``), 24 ``clk`` cycles
before ``px_ready`` can rise. The locked bench's reset tests at 10 and
10.01 ns saw the core hold the head reset for 18 to 20 cycles (16 with
``scan_mode`` high), and its reset runs from random start states pass at
10 ns (``make rel14-random-start``).

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs on the grade's RTL at 10 ns and again at 10.01 ns. With
the periods at 10 and 20 ns the two clocks keep one phase, so each
synchronizer always has the same latency, and the resets during a transfer and
the credit at its longest round trip would never be exercised. At 10.01 ns the
phase walks through every alignment in the course of a run. The second period
is slower than 10 ns, since a faster core would outrun the head drive (review
case H7). The sustained workload with ``hd_ready`` high must give 512 cycles
per line in both runs. Coverage and mutants run on the grade's RTL, and the
latency test holds both lane counts to 12 cycles.

``signoff/eolienne_ndc_rel14.toml`` (name ``eolienne_ndc_rel14``) includes the
locked limits, whose ``clk`` period of 12.121 ns is a longest period, and its
goal ``period_ns`` at most 10.0 holds the grade's constraints to 100 MHz. Its
other goals are ``clock_latency_ns`` at most 3.5, ``clock_skew_ns`` at most
0.47 and the outline. Its frozen table starts from release 1.3's final DEF and
keeps the pins, pin order, outline and the met5 and via4 layers, and the
floorplan check holds each macro's place and orientation to release 1.0's. The
abstract is release 1.1's LEF to the byte, and the timing models are the
grade's (``views/1.4``). The project's checks all run on the grade's layout,
the stage margins and the wire-delay check included. Power at 100 MHz is
recorded with each macro's share and is not bounded. The IR drop is signed off
with the limits' 10 mW per macro, and the integration notes will also give it
at the macros' workload power as an estimate.
