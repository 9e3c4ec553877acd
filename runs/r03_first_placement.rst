r03: first placement
====================

Floorplan, scan flip-flop swap, global placement, chain stitching and
detailed placement of the netlist of commit b8ed7dc, with the slow and fast
corners and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,710.08 x 1,855.04 um
   * - Utilization at the floorplan
     - 46.0%
   * - Worst setup slack at ss, clk
     - +0.742 ns
   * - Total negative slack
     - 0
   * - Scan chains
     - 7 on clk of about 510 flip-flops, 1 on hclk of 65
   * - Wall time, floorplan to detailed placement
     - 38 s on 8 threads

The worst path runs from the window's weight registers through a weighted
value (nand2 and a chain of full adders) into the products of W1::

    u_window.w0_weight[79]/Q  1.039   (sdfxtp_2, fanout 11)
    _20360_/SUM (fa_1)        3.102
    _20387_/COUT (fa_2)       6.808
    u_window.w1_plus2[67]/D  10.556   required 11.298, slack +0.742

The next are the ingress's beats-in-flight count (+0.807 ns, from
``px_valid`` with its 4.8 ns input delay) and further window products. The
half-cycle read paths from the curve memories had about 2.9 ns of slack. The
target of placed slack within 5% of the period (-0.61 ns) is met with room
for the clock tree. The placer packed the window and most lane logic into the
middle of the spine rather than against each memory's port-0 face; timing
does not call for placement regions yet.

A trial global route left three gcell edges one track over capacity, in the
dense window cluster at about (1,730 to 1,860, 745 to 807) um.
