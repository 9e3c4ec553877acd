e02: routed, scan enable on the port's own net
==============================================

Same plan and edit as e01, with the pin check. The router routed the 103
changed nets in one round (14.2 mm of wire, 1,235 vias) with no routing
fault and no antenna violation after detailed routing. Global routing had
found 2 antenna violations and cured them with 2 jumpers. The flow's fill
and final report then finished the layout.

The final report showed one failing path:

::

   scan_en (in)   fanout 4   0.41 pF   slew 3.07 ns
   ... u_fifo.head_inside$_DFFE_PP0P_/SCE   -1.47   slack (VIOLATED)

The three new scan cells took ``scan_en`` from the port's own net, because
the search for the nearest copy of a net followed buffers only, and the
released ``scan_en`` tree starts with a pair of inverters. The wire from the
port to the configuration unit loaded the port's input buffer. The search
now follows buffers and inverter pairs, and a net's root is found through
both, which also lets the match find existing gates behind inverter pairs
(27 cells matched from then on).

Not run: sign-off.
