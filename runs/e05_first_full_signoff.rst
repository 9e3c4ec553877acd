e05: first full sign-off of release 1.1
=======================================

The ECO of commit 0a2aa42 on the released layout of r20: the edit of e04
with the new cells' supplies connected, and the frozen table's exceptions.
The plan found ``st_err_range``, ``w1_last`` and ``out_blank`` changed and the
two mask registers and their gate new. The edit matched 27 of the plan's 66
cells to existing cells, built 39, swept 6 dead gates, added 4 repair
buffers, took 74 fill cells and added 95, and put the registers into chain 2
ahead of ``u_window.w0_failed[5]``. Every changed net lost its wires, and the
104 nets were routed in one round with no routing fault and no antenna
violation. ``signoff run --record`` on every group gave SIGNOFF PASS with 31
checks (``e05_signoff.txt``), and wrote the ECO's figures to
``signoff.csv``.

The mutant run drew 28 of 30 caught and 18 of 20 in control logic. The clock
gate took the ungated ``clk`` net of the nearest configuration gate, high in
the tree, so the mask registers are the earliest ``clk`` registers of the
block (4.996 ns at ss against a mean of 5.23 ns), which raised the block's
clock skew figure from 0.388 to 0.616 ns. No check limits it, and no path
fails. The ``clk`` net that the gate joined lost its released wires with the
other changed nets, which moved the port skew by 2 ps. Run e06 keeps the
wires of every net that only gains pins.
