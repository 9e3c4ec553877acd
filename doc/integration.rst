Integration notes
=================

Eolienne-NDC is delivered as a hard block for the chip's top level. This page
gives what the top level must know beyond the interface document.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``eolienne_ndc.gds``, with the SRAM macros merged and the pin shapes
       on the drawing datatype
   * - Abstract
     - ``eolienne_ndc.lef``
   * - Netlist
     - ``eolienne_ndc.v``, with scan stitched
   * - Timing models
     - ``eolienne_ndc.ss_100C_1v60.lib``, ``eolienne_ndc.tt_025C_1v80.lib``,
       ``eolienne_ndc.ff_n40C_1v95.lib``, each written in a session with
       only its corner loaded, from the functional constraints without the
       boundary's driving cells
   * - Parasitics
     - ``eolienne_ndc.CORNER.spef``, extracted with the kit's max, nominal
       and min rules
   * - Constraints
     - ``func.sdc`` and ``shift.sdc``

The block's own timing depends on the SRAM macros' typical-only views, so its
models carry the same estimate.

Outline and pins
----------------

The die is 3,710.08 by 1,855.04 um. Signals use met1 to met4, and the block
leaves met5 to its own grid. ``wf_in`` enters on the north edge and
``wf_out`` leaves on the south edge on met2, bit 0 westmost, at the same x
positions with a pitch of 1.38 um, from x = 1,766.17 um (bit 0) to
1,942.81 um (bit 128). This lets the bus pass straight through the block's
channel between the north and south macro rows. The pixel stream, ``clk``,
``rst_n`` and the scan ports are on the west edge, the head drive, status
ports, ``hclk`` and ``hrst_n`` on the east edge.

Power
-----

The supplies are ``VDD`` and ``VSS``, with pins on the met5 straps of the
block's grid across its whole width. The top level must join every strap. The
static drop inside the block, fed at those straps, is 0.06% at the workload's
145 mW (run r05), well inside its share of the 3% limit, which is shared
with the chip's grid.

Clocks and resets
-----------------

``clk`` enters on the west edge and reaches the registers 5.07 ns later at ss
(2.84 ns at typical, run r05), through a trunk along the spine. Port budgets are given
from the mean clock arrival at the port registers, so the top level must
balance its own flip-flops against that latency. ``hclk`` reaches the head
side registers about 2.18 ns after its port at ss. Both resets may be
asserted at any time, as long as both clocks run, and must last the minimum
lengths given in the interface document. After ``rst_n`` the pixel source
sends a one-beat Null packet before its first real packet.

Scan
----

There are eight chains. Chains 0 to 6 hold the ``clk`` flip-flops, about 510
each, and chain 7 the 66 ``hclk`` flip-flops, so each chain's ports take its
own clock. Shift runs with ``scan_mode`` and ``scan_en`` high and both clocks
at 50 ns, with 10 ns of the period for the ports. ``scan_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate. In functional
use ``scan_out`` shows the last flip-flop of each chain and has no defined
value.
