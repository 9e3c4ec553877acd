e07: mask gate on a register leaf
=================================

A trial on the ECO of e06, with one change: the mask's clock gate took the
clk net of the nearest ungated configuration register, a leaf of the tree
(``clknet_leaf_22_clock_tap1_net``, whose registers are in the ingress), in
place of the ungated net of the nearest configuration gate. The aim was to
clock the mask registers later in the tree, near the other configuration
registers, since on the gate's net they are the earliest ``clk`` registers of
the block (4.996 ns at ss against a mean of 5.23 ns).

Sign-off's slack, clocks, routing, antenna, frozen, electrical and grid
groups on this layout:

::

   FAIL  clocks
           fail slew/shift/tt_025C_1v80: 175.42 ps (at most 150),
           u_ingress.drop_line$_DFF_P_/CLK; 15 of 3639 pins over
   SIGNOFF FAIL eolienne_ndc_eco (not signed off): 6 passed; failed: clocks

The gate's pin and its wire took the leaf's clock slew at typical from under
the aim to 175 ps, and the mask registers now came late: the block's clock
skew figure rose to 0.703 ns, against 0.630 ns in e06. Setup (+1.544 ns) and
hold (+0.127 ns) were unchanged. The change was dropped: the gate stays on
the ungated net of the nearest configuration gate, where the tree buffers
below it keep their slew.
