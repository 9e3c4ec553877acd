e06: released wires kept on nets that only gain pins
====================================================

The ECO of e05, with one change in the edit: a changed net that keeps every
pin it had in the released layout keeps its released wires too, and the
router only adds the way to its new pins. This holds 44 of the 104 changed
nets, among them the ``clk`` net of the configuration gates that the mask's
gate joins. Nets that lost a pin, and the new nets, are routed afresh. The
layout is the ECO of release 1.1. Two builds of it gave the same DEF to the
byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r20)
     - e05
     - e06
   * - Setup slack at ss, ``func`` and ``shift``
     - +1.544, +22.664 ns
     - +1.544, +22.664 ns
     - +1.544, +22.664 ns
   * - Hold slack at ff, ``func`` and ``shift``
     - +0.127, +0.127 ns
     - +0.129, +0.129 ns
     - +0.129, +0.129 ns
   * - ``clk`` insertion at ss, mean at the registers
     - 5.227 ns
     - 5.231 ns
     - 5.230 ns
   * - ``clk`` port skew at ss
     - 0.238 ns
     - 0.237 ns
     - 0.238 ns
   * - ``hclk`` insertion at ss, mean
     - 1.805 ns
     - 1.805 ns
     - 1.805 ns
   * - Clock skew figure, ``clk``
     - 0.388 ns
     - 0.616 ns
     - 0.630 ns
   * - Clock slew at register and macro pins, typical
     - 131 ps
     - 131 ps
     - 131 ps
   * - Power, workload; IR drop (VSS)
     - 145.0 mW; 0.064%
     - 145.1 mW; 0.064%
     - 145.1 mW; 0.064%
   * - Cells added, moved, removed
     - (the start)
     - 43, 0, 6
     - 43, 0, 6
   * - Nets rerouted; routing and antenna rounds
     - (the start)
     - 111; one round, clean
     - 111; one round, clean

Sign-off counts 111 nets rerouted against the edit's 104, since it also
counts the nets whose wires changed where a swept gate or a new pin was.
The worst hold path of release 1.0 ran into ``w1_last``, whose input now
comes through the new gates, so the worst hold slack grew by 2 ps.

``signoff run --record`` on every group but DRC and LVS gave 29 passes
(SIGNOFF PARTIAL, nothing failed). The mutant run, with the bench's new
check of ``st_idle`` during and just after ``rst_n``, drew 28 of 30 caught
and 19 of 20 in control logic. ``make signoff`` from a clean checkout of
commit c62f139 then rebuilt this layout to the byte on top of release 1.0,
itself rebuilt to the byte, and gave SIGNOFF PASS on both configurations (31
and 32 checks, ``release_1.1_signoff.txt``). Its own checks on this layout:
``make eco-clock-slew`` PASS at every corner and mode (131 ps at typical),
``make eco-scan`` 22 passed (chain 2 of 512), ``make eco-four-state`` 32
passed, ``make eco-latency`` 10 and 12 cycles, and ``make eco-rc-check`` 495
of 1,000 nets within 10% (the listed miss, capacitance +0.4%).

The top level need not rebalance: the mean ``clk`` insertion moved by 3 ps
and the port skew by less than 1 ps, and no pin moved. The mask registers
stay the block's earliest ``clk`` registers, 0.23 ns before the earliest of
release 1.0, because their gate hangs high in the tree; a register leaf of
the tree took its slew over the typical aim (run e07).
