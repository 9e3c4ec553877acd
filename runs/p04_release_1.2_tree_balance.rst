p04: release 1.2 layouts with load-matched gate copies and the tree's sizes taken again on the routed wires
===========================================================================================================

Routed layouts t16 to t37 of the ``rel12`` flow on release 1.1's synthesis,
after t15 (run p03) missed the skew goal. Each came from
``make rel12-final REL12_VARIANT=<folder> <settings>`` in the working build
folder (about 3.5 minutes each on 8 threads) and was timed by the sign-off
command for the groups that judge the tree (power, corners, parasitics,
slack, clocks, electrical and goals; the goals' outline figures need groups
that these runs leave out). Figures are sign-off's: ``clk`` insertion is the
mean at the registers at ss, skew its skew figure (latest less earliest
``clk`` clock pin at ss), port skew that of the registers on port paths,
slew the worst clock pin at typical. The settings are the variables of
``flow/rel12/config.mk``; each run's are given against t15's, and every run
can be built again from the committed scripts with them. The final layout,
t36, is ``rel12``'s defaults.

What t15 showed
---------------

On t15, timed in a scratch session on sign-off's own extraction at ss:

- The spread grows level by level: 0.24 ns at the arms' inputs, 0.38 at the
  taps', 0.46 at the copies' and cluster drivers', 0.55 at the leaves' and
  0.72 at the clock pins (with the 5% late derate).
- A gate copy's delay follows its load: copies of one leaf took 0.34 to
  0.53 ns, copies of two to four leaves 0.43 to 0.68 ns, with 0.06 to
  0.47 ns of slew at their leaves. The earliest clock pins were under copies
  of one leaf, the latest (the FIFO's words) under copies of two.
- The copies were grouped at 1.8 fF a leaf input, and the leaves grew to
  clkbuf_16 (7.4 fF) in the balance, so copies of several leaves stood over
  their 45 fF design load.
- Sizes hardly move a leaf: clkbuf_2 to clkbuf_16 at a leaf of six
  registers gave 2.72 to 2.77 ns. A clock delay buffer (clkdlybuf4s15 to
  s50) gave 0.3 to 0.7 ns more within 0.2 ns of slew at such a leaf.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change (settings)
     - Power (mW)
     - ``clk`` tree (mW)
     - Insertion (ns)
     - Skew (ns)
     - Port skew (ns)
     - Slew (ps)
     - Setup ss, hold ff (ns)
   * - t15
     - Release 1.2 of run p03
     - 144.952
     - 6.351
     - 3.016
     - 0.682
     - 0.310
     - 143
     - +0.798, +0.102
   * - t16
     - A copy of its own for every gated leaf (``REL12_COPY_LOAD=0``); leaves
       may take clock delay buffers: 250 copies, 49 taps
     - 145.892 (fail)
     - 7.320
     - 2.823
     - 0.460
     - 0.201
     - 156 (fail)
     - +0.974, +0.120
   * - t17
     - Copies within 20 fF (``REL12_COPY_LOAD=20``), delay buffers at the
       leaves: 203 copies
     - 145.784 (fail)
     - 7.158
     - 2.804
     - 0.556
     - 0.228
     - 147
     - +1.056, +0.122
   * - t18
     - t15 with delay buffers at the leaves
     - 144.952
     - 6.311
     - 3.019
     - 0.656
     - 0.338
     - 149
     - +0.789, +0.098
   * - t19
     - t18 with each copy of one leaf 225 um toward its tap
       (``REL12_COPY_FILL=0 REL12_COPY_WIRE=225``)
     - 144.868
     - 6.250
     - 3.051
     - 0.637
     - 0.233
     - 139
     - +0.929, +0.099
   * - t20
     - t19 with copies within 30 fF: 173 copies
     - 145.063
     - 6.368
     - 2.920
     - 0.612
     - 0.183
     - 151 (fail)
     - +0.729, +0.087
   * - t21, t22
     - A copy of its own for every leaf of a 45 or 90 fF group, at the
       group's place (``REL12_COPY_EACH=1``): leaves at 0.58 and 0.62 ns
       apart at the clock stage, 48 and 46 taps; not timed
     -
     -
     -
     -
     -
     -
     -
   * - t23
     - Every copy under its 45 fF design load, leaf inputs taken at 5 fF,
       stands toward its tap by the wire that brings it there, within
       400 um (``REL12_COPY_PIN=5 REL12_COPY_FILL=1 REL12_COPY_WIRE=400``);
       delay buffers at the cluster drivers too (``REL12_DELAY_LEVELS=5``):
       151 copies
     - 144.870
     - 6.251
     - 2.957
     - 0.520
     - 0.192
     - 141
     - +0.938, +0.103
   * - t24
     - t23 with leaf inputs taken at 7.4 fF: 167 copies
     - 144.985
     - 6.369
     - 2.942
     - 0.590
     - 0.166
     - 141
     - +0.690, +0.081
   * - t25
     - t23 with a 40 fF design load: 167 copies
     - 145.016
     - 6.373
     - 2.960
     - 0.528
     - 0.200
     - 139
     - +0.971, +0.097
   * - t26
     - t23 with the tree's sizes taken again on the global routes
       (``REL12_GRT_BALANCE=1``)
     - 144.787
     - 6.327
     - 2.991
     - 1.420
     - 0.186
     - 556 (fail)
     - +0.308, -0.776 (fail)
   * - t27
     - t23 with the tree's sizes taken again on the routed wires
       (``REL12_ROUTE_BALANCE=1``), extracted with the platform's rules
     - 144.715
     - 6.094
     - 3.016
     - 1.595
     - 0.103
     - 558 (fail)
     - +0.964, -0.833 (fail)
   * - t28
     - t27 after the balance's fix below
     - 144.735
     - 6.114
     - 3.006
     - 0.522
     - 0.105
     - 135
     - +0.964, +0.065
   * - t29
     - t28 with the sizes taken on the global routes as well
     - 144.602
     - 6.127
     - 2.980
     - 0.502
     - 0.145
     - 135
     - +0.453, +0.092
   * - t30
     - t28 extracted with the kit's rules at the slow corner's maximum RC
       (``REL12_RCX_RULES``)
     - 144.878
     - 6.259
     - 3.015
     - 0.522
     - 0.110
     - 130
     - +0.858, +0.072
   * - t31
     - t30 with the sizes taken on the global routes as well
     - 144.680
     - 6.205
     - 3.002
     - 0.486
     - 0.123
     - 127
     - +0.469, +0.071
   * - t32
     - t30 with delay buffers at the taps too (``REL12_DELAY_LEVELS=4 5``)
     - 144.872
     - 6.243
     - 2.993
     - 0.370
     - 0.091
     - 131
     - +1.009, +0.093
   * - t33
     - t32 with the arms grouped under roots within 200 fF, each group's wire
       taken from the roots' place (8 roots)
     - 145.064
     - 6.501
     - 2.945
     - 0.395
     - 0.163
     - 130
     - +0.920, +0.072
   * - t35
     - t33 within 300 fF (7 roots); 250 fF (t34) gave t33's layout
     - 144.969
     - 6.354
     - 2.945
     - 0.428
     - 0.154
     - 130
     - +0.768, +0.058
   * - t36
     - t32 with only the root groups over 300 fF from the roots' place split
       again (``REL12_ROOT_LOAD=300``, 6 roots), released
     - 144.898
     - 6.303
     - 3.014
     - 0.401
     - 0.144
     - 132
     - +0.951, +0.087
   * - t37
     - t36 within 250 fF (7 roots)
     - 145.097 (fail)
     - 6.459
     - 2.999
     - 0.383
     - 0.112
     - 126
     - +0.704, +0.083

Copies
------

A copy of its own for every gated leaf (t16) met the skew goal, 0.460 ns,
but the ``clk`` tree rose by 0.97 mW: 49 taps instead of 38 for the
250 copies' clock pins and the always-on wire out to them (taps +0.50 mW),
and the copies themselves (+0.26 mW). Power then stood 0.81 mW over its
goal. Fewer copies (t17, t20) or copies kept at their group's place (t21,
t22) lost the skew and kept most of the power.

Standing a light copy toward its tap (t19, t23) moves wire from the tap's
net, which toggles every cycle, to the copy's gated net. Power fell
(144.87 mW against t15's 144.95), and with every copy brought to its
design load (t23) the skew fell to 0.520 ns.

Placement wires and routed wires
--------------------------------

On t23, the wire load of each tree net at the clock stage (placement wires)
was compared with sign-off's extraction at ss. Taps were 6% over on
average, some taps by the memories 22 to 37% over, the cluster drivers 12%
under. The memory branches, balanced as the latest at the clock stage,
arrived 0.2 ns earlier than the other registers after routing.

Taking the sizes again on the global routes (t29, t31) cut the setup slack
to 0.45 ns and was not kept. Taking them again on the routed wires, in a
step of the detailed routing (``flow/rel12/detail_route.tcl``): extract,
size each level once more from the roots down, legalize, route the nets of
the cells that changed or moved again (124 to 212 cells, 242 to 412 nets),
then check the depth.

t26 and t27 failed on the balance itself: at a memory leaf of 33 registers
no size kept the 0.2 ns slew limit on the routed wires, and the balance took
the last size listed, which was now a delay buffer (clkdlybuf4s50_2):
556 ps at typical and a hold miss of 0.78 ns at the memory's read
registers. Where no size keeps the limit, the balance now takes the size of
least slew (t28 on).

With the platform's rules or the kit's maximum RC (t28, t30) the skew stayed
at 0.522 ns: the earliest clock pins were under copies of fewer than 12
registers whose taps were already clkbuf_1 and clkbuf_2. Delay buffers at
the taps as well (t32) lifted them: 0.370 ns.

Root slew
---------

t32 failed the own clock slew check at ss: 0.634 ns at the inputs of two arms
1.2 mm west of the roots' place, on a root that drove both (limit 0.6 ns;
sign-off's own extraction kept it under). The roots stand together at the
arms' centre, and the arms' groups had been taken within 150 fF of their own
wire, without the run from the roots' place. Splitting every group within
200 to 300 fF of its wire with that run (t33 to t35) gave 7 or 8 roots and
0.1 to 0.2 mW more. Splitting only the groups over 300 fF (t36) gave one more
root, 6 in all; the clock slew check passes at every corner and mode, worst
0.474 ns at ss.

Result
------

t36 meets the skew goal (0.401 ns against 0.47) and misses the aim of
0.40 ns by 1 ps. Power is 144.898 mW, 0.182 mW under release 1.1 (the
goal), and 0.054 mW over t15. Port skew is 0.144 ns against t15's 0.310.

Release 1.1 against release 1.2
-------------------------------

Run p01 against t36. Power groups are from ``make eco-clock-breakdown`` and
``make rel12-clock-breakdown`` on sign-off's power of each instance
(t36: the ``--record`` run on the working tree committed as c2cdef6);
insertion and levels from the breakdown's own extraction at ss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (t36)
   * - ``clk`` insertion at ss, own: earliest, mean, latest
     - 4.981, 5.491, 5.642 ns
     - 2.904, 3.165, 3.326 ns
   * - ``clk`` insertion at ss (sign-off); tt; ff
     - 5.230; 2.909; 1.938 ns
     - 3.014; 1.667; 1.100 ns
   * - Levels from the port to a ``clk`` clock pin
     - 12 to 16
     - 6 for every pin
   * - Skew figure; port skew (sign-off, ss)
     - 0.630; 0.238 ns
     - 0.401; 0.144 ns
   * - ``hclk`` insertion at ss, mean (sign-off)
     - 1.805 ns
     - 1.632 ns
   * - Clock gates and copies
     - 70 gates
     - 151 copies of the 70 gates
   * - ``clk`` tree buffers (of them padding)
     - 520 (83)
     - 400 (none added for balance), 29 of them clock delay buffers (7 taps,
       13 leaves, 9 memory pin drivers)
   * - Hold buffers
     - 457
     - 155
   * - Power: ``clk`` tree, gates and clock pins
     - 6.247 mW
     - 6.198 mW
   * - Power: ``hclk`` tree
     - 0.142 mW
     - 0.105 mW
   * - Power: registers, combinational, repair and port buffers, hold buffers
     - 7.320, 1.484, 5.917, 0.105 mW
     - 7.322, 1.480, 5.910, 0.017 mW
   * - Power: memories
     - 123.865 mW
     - 123.866 mW
   * - Power in all (sign-off)
     - 145.080 mW
     - 144.898 mW
   * - IR drop (sign-off)
     - 0.064% of VDD (1.157 mV)
     - 0.064% of VDD (1.157 mV)
   * - Placed cells, cell area (sign-off)
     - 20,357; 234,416 um2
     - 19,651; 230,644 um2
   * - Setup at ss, ``func``; ``shift``
     - +1.544; +22.664 ns
     - +0.951; +22.595 ns
   * - Hold at ff, both modes
     - +0.129 ns
     - +0.087 ns
   * - Clock slew at typical, worst clock pin
     - 131 ps
     - 132 ps

Power fell by 0.182 mW: the ``clk`` tree by 0.05 mW, the hold buffers by
0.09 mW (155 against 457) and ``hclk`` by 0.04 mW. The insertion fell by
2.22 ns at ss and the skew figure by 0.23 ns. Setup slack at ss fell by
0.59 ns and hold slack at ff by 42 ps, both still positive, since the stage
margins of ``rel12`` are larger. ``runs/p04_paths.txt`` holds the worst setup
path at ss and the worst hold path at ff in each mode.

Sign-off
--------

The ``--record`` run on t36 (on the working tree committed as c2cdef6),
every group but DRC and LVS, wrote release 1.2's rows of ``runs/signoff.csv``. Its goals check also said
that the skew row, which the run still read, was no longer needed; the row
was taken out of ``signoff/pending`` in the same commit:

.. code-block:: text

           fail pending/clock_skew_ns: nothing fails under the pending row eolienne_ndc_rel12:goals:clock_skew_ns: remove the row
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL eolienne_ndc_rel12 (not signed off): 28 passed; failed: goals; not applicable: levels, faults, record; not run: drc, lvs

The own checks on t36 in the working folder: ``make rel12-clock-slew``
passes at every corner and mode (worst 0.474 ns at ss, 132 ps at a register
at typical), ``make rel12-layout-report`` (3,584 ``clk`` clock pins six
levels down, spread 0.421 ns at ss on its own extraction), ``make
rel12-check-margins`` passes, ``make rel12-scan`` passes through all eight
chains, and ``make rel12-rc-check`` gives 496 of 1,000 nets, the listed
wire-delay miss.

A DRC and LVS run on t36 in the working folder passed both (LVS 11 of 11,
DRC 3 of 3). ``make signoff`` from a clean checkout of commit 27a45f4 rebuilt
t36 to the byte (DEF c317f7353d20...) and gave SIGNOFF PASS on it, 32 checks
passed, with the figures above unchanged (``release_1.2_signoff.txt``).
