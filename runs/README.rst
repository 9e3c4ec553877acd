Runs
====

Each row is a run that decided something. Setup slack (WNS, TNS) is at the
slow corner (ss, 100 C, 1.60 V) and hold at the fast corner, in ns, with the
constraints' uncertainty and derates. Area is the standard-cell area in um2,
macros excluded. Each run has a record in this folder. ``signoff.csv`` holds
each configuration's figures of its last recorded sign-off run (release 1.0's
of r20, release 1.4's of rg05), ``r20_signoff.txt`` the verdict lines of the
``make signoff`` that released r20, ``r05_signoff.txt`` those of r05, and
``release_1.1_signoff.txt`` to ``release_1.4_signoff.txt`` those of each
later release, and ``rg04_signoff.txt`` those of run rg04.
``eco_mask_test_release_rtl.txt`` holds the release 1.1 bench run ``mask``
made against the release 1.0 RTL. Runs r07 and r08 were timed only by the flow's
final report, marked (flow), and the DRC figure of r07 to r09 is the
router's. ``r05_place.png`` is the placement of run r05 as ``make place``
draws it (``flow/picture.tcl``), with the memories, the soft blockages over
the channels and the waveform stages' regions at the bus channel's mouths.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - before b8ed7dc
     - Synthesis, LANES = 8 and 4
     - +0.012 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 171,826 and 158,531
     - ``r01_lane_count.rst``
   * - r02
     - before b8ed7dc, and b8ed7dc
     - Latency bench, LANES = 8 and 4
     - not a layout run
     -
     -
     -
     -
     -
     - ``r02_latency_four_lanes.rst``
   * - r03
     - b8ed7dc
     - Detailed placement
     - +0.742
     - 0
     - not run
     - not run
     - not run
     - 171,224 (synthesis)
     - ``r03_first_placement.rst``
   * - r04
     - 0a5e697
     - Sign-off, all checks
     - +0.927
     - 0
     - +0.129
     - 1 edge, 1 track
     - 0
     - 238,605
     - ``r04_clock_tree_and_route.rst``
   * - r05
     - 3ddc3d9
     - Sign-off, all checks, recorded
     - +1.355
     - 0
     - +0.120
     - 2 edges, 2 tracks
     - 0
     - 238,689
     - ``r05_fitted_table_and_margins.rst``
   * - r06
     - scratch copy of 18150e8
     - Routed, own clock slew check
     - not read
     - 0
     - not read
     - 3 edges, 3 tracks
     - not read
     - not read
     - ``r06_memory_branch_position.rst``
   * - r07
     - 4045473
     - Routed, own wire check
     - +1.36 (flow)
     - 0
     - +0.11 (flow)
     - 3,133 tracks over the adjusted capacity, with free tracks
     - 0 (router)
     - not read
     - ``r07_bus_wire_spacing.rst``
   * - r08
     - 3fe97de
     - Routed, own wire check
     - +1.32 (flow)
     - 0
     - +0.10 (flow)
     - 3,133 tracks over the adjusted capacity, with free tracks
     - 0 (router)
     - not read
     - ``r08_long_nets_on_met3_met4.rst``
   * - r09
     - 6ff6957
     - Routed, own wire and margin checks, sign-off slack and electrical
     - +1.137
     - 0
     - +0.137
     - 2,901 tracks over the adjusted capacity, with free tracks
     - 0 (router)
     - not read
     - ``r09_table_fitted_on_long_nets.rst``
   * - r10
     - 877310d and the trial's hooks
     - Routed, own clock checks
     - +1.12 (flow)
     - 0
     - not read
     - 32 edges, 35 tracks
     - 0 (router)
     - 240,798 (layout report)
     - ``r10_tree_builder_net_list.rst``
   * - r11
     - 877310d and the hooks of r11
     - Routed, own clock checks
     - +1.35 (flow)
     - 0
     - not read
     - 3 edges, 3 tracks
     - 0 (router)
     - 233,665 (layout report)
     - ``r11_memory_pin_drivers.rst``
   * - r12
     - 2322f67
     - Routed, own clock checks
     - +1.65 (flow)
     - 0
     - not read
     - 5 edges, 5 tracks
     - 0 (router)
     - 235,911 (layout report)
     - ``r12_fifo_region.rst``
   * - r13
     - 98c504a, 6d986e2 and 0f81731
     - Final layout and margin check, three times (M4 to M6)
     - +0.840 (M6)
     - 0
     - +0.106 (M6)
     - 1 edge, 1 track (M6)
     - not run
     - not read
     - ``r13_stage_margins.rst``
   * - r14
     - r12 with the trial's trunk
     - Routed, own clock checks
     - +1.45 (flow)
     - 0
     - not read
     - 1 edge, 1 track
     - 0 (router)
     - 235,233 (layout report)
     - ``r14_trunk_without_arms.rst``
   * - r15
     - r12 with an ingress region
     - Routed, own clock and port checks
     - +1.28 (flow)
     - 0
     - not read
     - 6 edges, 6 tracks
     - 0 (router)
     - 235,468 (layout report)
     - ``r15_ingress_region.rst``
   * - r17
     - e73ff94
     - Routed, own checks, table and margins derived
     - +1.16 (flow)
     - 0
     - not read
     - 1,934 edges, 3,548 tracks, under the bus rule
     - 0 (router)
     - 235,684 (layout report)
     - ``r17_table_and_margins_run.rst``
   * - r18
     - b797874
     - Routed, sign-off's layout and timing groups
     - +1.497
     - 0
     - +0.132
     - not kept
     - 0 (router); electrical and antenna failed
     - not read
     - ``r18_final_attempt.rst``
   * - r19
     - 565a1f3
     - Routed, sign-off's layout and timing groups
     - +1.724
     - 0
     - +0.134
     - 3 edges, 3 tracks
     - 0 (router)
     - 234,406 (layout report)
     - ``r19_without_routing_rules.rst``
   * - r20
     - 13333a2, released as 1.0
     - Sign-off, all checks
     - +1.544
     - 0
     - +0.127
     - 5 edges, 5 tracks
     - 0
     - 234,121
     - ``r20_final.rst``, ``r20_paths.txt``

ECO runs of release 1.1
-----------------------

Each row is a run of the ECO stage (``make eco``) on the released layout of
r20 that decided something. Setup slack is at ss and hold at ff, in ns, in
both modes, from sign-off where it ran and from the flow's final report
(marked flow) otherwise. Cells added and nets rerouted are sign-off's frozen
figures, or the edit's own count (marked edit) where sign-off did not run.
``e05_signoff.txt`` holds the verdict lines of e05's full sign-off run,
``release_1.1_signoff.txt`` those of the ``make signoff`` that released e06, and
``doc/eco_cells.png`` shows the ECO's cells and routed nets (e06).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - Hold
     - Cells added
     - Nets rerouted
     - Record
   * - e01
     - before e985903
     - Edit; routing stopped (pins shut in)
     - not run
     - not run
     - 40 (edit)
     - 102 (edit)
     - ``e01_pin_access.rst``
   * - e02
     - before e985903
     - Routed and finished
     - -1.47 (flow)
     - not read
     - 40 (edit)
     - 103 (edit)
     - ``e02_scan_enable_copy.rst``
   * - e03
     - before e985903
     - Routed and finished
     - +1.22 (flow)
     - met (flow)
     - 43 (edit)
     - 104 (edit)
     - ``e03_slew_repair.rst``
   * - e04
     - e985903
     - Sign-off without the function group, DRC and LVS
     - +1.544
     - +0.129
     - 43
     - 111
     - ``e04_signoff_trial.rst``
   * - e05
     - 0a2aa42
     - Sign-off, all checks
     - +1.544
     - +0.129
     - 43
     - 111
     - ``e05_first_full_signoff.rst``, ``e05_signoff.txt``
   * - e06
     - c62f139, released as 1.1
     - Sign-off without DRC and LVS, then the release run
     - +1.544
     - +0.129
     - 43
     - 111
     - ``e06_kept_wires.rst``, ``release_1.1_signoff.txt``
   * - e07
     - trial on e06
     - Sign-off's slack, clocks, routing and layout groups
     - +1.544
     - +0.127
     - 43
     - 111
     - ``e07_register_leaf.rst``
   * - e08
     - trial on e06
     - Edit and route with a 30% antenna margin, four rounds
     - not run
     - not run
     - 46 (edit)
     - 104 (edit)
     - ``e08_diode_rounds.rst``

Release 1.2 runs are named p. Power is sign-off's at the workload, insertion
the ``clk`` mean at the registers at ss, skew sign-off's skew figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Power (mW)
     - Insertion, skew (ns)
     - WNS, hold (ns)
     - Record
   * - p01
     - c62f139 (release 1.1)
     - Measurement of the signed-off layout
     - 145.080
     - 5.230, 0.630
     - +1.544, +0.129
     - ``p01_release_1.1_breakdown.rst``
   * - p02
     - ad04d53 to bf5d8cb
     - Clock stage, five tree structures, estimates
     - 6.34 to 8.50 (``clk`` tree, estimate)
     - 3.26 to 3.92 (leaves' mean, placement wires)
     - not run
     - ``p02_tree_structures.rst``
   * - p03 (t1 to t11)
     - bf5d8cb to 81857e0
     - Routed, sign-off's tree groups; t8 signed off in full
     - 144.731 to 145.278
     - 3.103 to 3.474, 0.512 to 0.957
     - +0.710 to +1.129, +0.001 to +0.106
     - ``p03_release_1.2_layouts.rst``, ``p03_paths.txt``,
       ``release_1.2_signoff.txt``
   * - p04 (t16 to t37)
     - the working tree after 3e6e4b2 with the settings named in the record;
       t36 at c2cdef6
     - Routed, sign-off's tree groups; t36 recorded (every group but DRC and
       LVS) and signed off in full by ``make signoff``
     - 144.602 to 145.892
     - 2.804 to 3.051, 0.370 to 1.595
     - +0.308 to +1.056, -0.833 to +0.122
     - ``p04_release_1.2_tree_balance.rst``, ``p04_paths.txt``,
       ``release_1.2_signoff.txt``
   * - h01
     - a first draft of release 1.3 (316 groups) with the hold ECO, the
       working tree between 7ca1691 and fa1d813
     - The ECO's routing sessions tried on it, with sign-off's frozen,
       routing, antenna and equivalence checks
     -
     -
     -
     - ``h01_metal_only_routing.rst``
   * - h02 (rel13, rel13a, rel13b)
     - the working tree from e524b20 to 751c577
     - Routed, sign-off's groups without DRC and LVS, the last in full
       (SIGNOFF PASS)
     - 145.018 to 145.061
     - 2.973 to 3.039, 0.437 to 0.600
     - +0.842 to +1.004, +0.057 to +0.081
     - ``h02_spare_layouts.rst``, ``release_1.3_signoff.txt``
   * - h03
     - 751c577 (mask leaf), 556d5b9 (ungated leaves)
     - The ECO on release 1.3, sign-off in full: SIGNOFF FAIL on clocks, then
       SIGNOFF PASS
     - 145.051, 145.064
     - 3.040, 0.461; 3.040, 0.436
     - +0.933, +0.057; +0.937, +0.057
     - ``h03_hold_eco.rst``, ``release_1.3_signoff.txt``
   * - h04
     - the working tree after febd37a (trials), b2e4148 (release 1.3 and
       1.3.1)
     - Release 1.3 routed four ways and judged by the inventory and
       sign-off's groups, then releases 1.3 and 1.3.1 in full: SIGNOFF FAIL
       on the goals (skew 0.521 ns), then SIGNOFF PASS on both
     - 145.026 (met2 everywhere), 145.049; 145.068 (release 1.3.1)
     - 3.040, 0.437; 3.040, 0.436 (0.521 with met2 everywhere)
     - +1.004, +0.057; +0.938, +0.057
     - ``h04_spare_pin_access.rst``, ``release_1.3_signoff.txt``

Release 1.4 runs are named rg, with the columns of the release 1.2 runs and
``clk`` at 10 ns. Runs rg01 and rg02 were timed at placement as the flow
times it (placed WNS) before any sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Power (mW)
     - Insertion, skew (ns)
     - WNS, hold (ns)
     - Record
   * - rg01
     - 4397fae with the flow variant rel14 (release 1.3.1's RTL)
     - Synthesis and placement at 10 ns, the worst paths by class
     - not run
     - not run
     - -0.045 placed
     - ``rg01_trial_placement.rst``
   * - rg02
     - 1b05c96
     - The ingress decode, its placement, and the first full layout timed
       by sign-off's slack, clocks and electrical groups
     - not run
     - 3.050, 0.603 (goal missed)
     - +0.785 placed; +0.497, +0.067
     - ``rg02_ingress_decode.rst``
   * - rg03 (rel14a to rel14h, rel14g35, rel14g40)
     - the working tree between 1b05c96 and b5b7a46
     - Tree trials on the copies' load and the balance, the core width
       kept, the grade's margins derived; one layout also timed by sign-off's
       groups
     - not run
     - 3.019, 0.405 (30 fF on the wider core); spread at ss 0.374 to
       1.224 for the rest
     - +0.817, +0.073 (30 fF on the wider core)
     - ``rg03_gate_copy_load.rst``
   * - rg04
     - 19b3e08
     - Release 1.4: full sign-off in the working folder, SIGNOFF PASS, and
       the clean-checkout ``make signoff`` of 19b3e08 with SIGNOFF PASS on
       all six configurations
     - 155.146
     - 2.881, 0.356
     - +0.714, +0.083
     - ``rg04_release_1.4.rst``, ``rg04_paths.txt``, ``rg04_signoff.txt``
   * - rg05
     - ed7e085
     - Release 1.4 repaired to its own stage margins after the tree and on
       the global routes, the antenna ECO on the routed database, full
       sign-off in the working folder, SIGNOFF PASS, and the clean-checkout
       ``make signoff`` of 58a1de4 with SIGNOFF PASS on all six
       configurations
     - 155.083
     - 2.885, 0.421
     - +0.902, +0.079
     - ``rg05_own_margins.rst``, ``rg05_paths.txt``,
       ``release_1.4_signoff.txt``
