r04: clock tree, routing and the first routed block
===================================================

The netlist of commit d010f5d, from placement to a routed GDS, through five
layout runs on 8 threads (about 4 minutes each, floorplan to GDS), and the
layout and timing checks of sign-off on the result.

Routing density
---------------

The first run, at a placement density of 0.55 and global-route adjustments
of 0.6, 0.45, 0.2 and 0.15 on met1 to met4, overflowed 1,795 gcell edges by
2,439 tracks, all around (1,780, 828) um. The window and lane logic sat in a
cluster of about 600 x 500 um in the middle of the spine at 55% local
density, while the core outside the macros is 6.6% full. It was stopped
before detailed routing.

.. list-table::
   :header-rows: 1

   * - Placement density
     - Adjustments, met1 to met4
     - Overflowing edges
     - WNS at global route
   * - 0.55
     - 0.6, 0.45, 0.2, 0.15
     - 1,795
     - +0.349
   * - 0.40
     - 0.6, 0.45, 0.2, 0.15
     - 324
     - +0.30
   * - 0.30
     - 0.45, 0.35, 0.1, 0.1
     - 9
     - +0.327
   * - 0.30
     - 0.4, 0.3, 0.1, 0.1
     - 0
     - +0.333

The last setting was kept. Detailed routing then went from 433 violations to
none in four iterations, with about 800 diodes and 24 jumpers from antenna
repair and no antenna violation left.

Clock tree
----------

The stock tree builder gave 732 buffers in 17 levels, 5.0 to 5.7 ns of
insertion delay at ss and 722 ps of skew. The tree as built has a trunk of
clkbuf_16 from the west port to the spine centre and four taps at the memory
columns, a branch buffer for each memory's clock pin and the 33 registers
that capture its read data, which are moved under the memory's data pins,
and a clkbuf_4 leaf on each clock gate of ten registers or fewer. With the
leaves added before the tree rather than after, 80 registers were no longer
0.3 ns late. Insertion delay is 5.07 to 5.38 ns at ss.

Parasitics
----------

The first sign-off of the layout failed parasitics on about 30 clock nets at
each corner. The nets made by the clock hook had the same names as their
driving buffers, so the parasitics read the driver pin as an inner node of
the net. Renaming them ``<buffer>_net`` cleared it.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ss)
     - Hold (ff)
     - Overflow
     - Router DRC
   * - Placement, ideal clocks
     - +0.572
     -
     -
     -
   * - Clock tree
     - +0.274
     - +0.150
     -
     -
   * - Global route
     - +0.170
     - +0.152
     - 1 edge, 1 track, with free tracks
     -
   * - Detailed route
     - +0.886
     - +0.133
     -
     - 0
   * - Sign-off
     - +0.927
     - +0.129
     -
     - 0

TNS is 0 at every stage. The only sign-off failure on this layout was
electrical: 96 memory address pins over their own 0.04 ns transition limit,
which no cell of the library meets. They are listed in the sign-off
configuration and held to the constraints' 1.2 ns instead.
