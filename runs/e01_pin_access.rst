e01: first ECO round, pins shut in
==================================

The first run of the ECO stage on the released layout (working state before
commit e985903). The plan listed ``st_err_range``, ``w1_last`` and
``out_blank`` as changed and the mask registers and gate as new, with 66
cells in their cones. The edit matched 26 cells to existing ones, built 40,
swept 6 dead gates and put the registers into chain 2. It took 71 fill cells
and added 98, and handed 102 nets to the router.

The router stopped before routing, since 23 pins of the new cells had no
access point (the message is among the log excerpts in ``tools/``).

The new cells had been put into runs of fill cells by distance alone, and
the released route passes over fill on met1. With every other net held as
special wiring, a first-metal wire over a pin leaves the router no way in.
The edit now refuses a site where a first-metal wire or via of another net
lies within 0.14 um of a pin of the new cell, and takes the next free site.

Not run: timing, sign-off and the later steps, since nothing was routed.
