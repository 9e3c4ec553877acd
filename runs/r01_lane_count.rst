r01: lane count at the first synthesis
======================================

Synthesis at the slow corner (ss, 100 C, 1.60 V) of the full RTL, with every
register kept, at LANES = 8 and LANES = 4, to set the lane count nearest the
planned 34,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
   * - 8
     - 14,674
     - 3,661
     - 71
     - 171,826
   * - 4
     - 13,458
     - 3,426
     - 71
     - 158,531

The window is about half of the logic (7,871 cells alone), and a lane is
about 435, so four lanes save little. LANES stays at 8, the nearer count and
the planned line rate. The estimate of the layout gave +0.012 ns of setup
slack at eight lanes, on the window's gain product, with full adder chains on
the deepest paths.

The RTL of this run was the first full version, before the level stage was
joined to the FIFO write (r02). The same counts on the RTL of commit b8ed7dc
are 14,687 and 13,502 cells, which the plan gives.
