h02: release 1.3 layouts with spare cells
=========================================

Release 1.2's flow with spare groups placed after global placement and
repair, and the choices that decided release 1.3's layout. Each layout was
built to GDS by ``make rel13-final`` (about 4 minutes) and timed by
sign-off's groups without DRC and LVS; the last one had the full run.

Spread
------

The plan put every standard cell within about 100 um of a group with 60 to
80 groups. The cells of release 1.2 hold 86 cells more than 200 um apart
(memory tie cells and buffers in the channels and along the memory faces),
so no arrangement covers them with fewer than 86 groups.

.. list-table::
   :header-rows: 1

   * - Cover (cells, rows)
     - Groups, cells, area
     - Largest distance to a group
   * - 86 um, 88 um (first draft)
     - 325, 4,225, 0.54% of the core
     - 88.0 um
   * - 95 um, rows left out
     - 170, 2,210, 0.29%
     - 186.3 um, from ``rebuffer2388``: repair and tree buffers stand where
       no cell stood at placement, and the inventory failed
   * - 95 um, 98 um (release 1.3)
     - 257, 3,341, 0.43%
     - 98.0 um

Slew and skew
-------------

On the first layout with rows covered, sign-off found one data pin over the
slew limit (``_24274_/S``, 1.201 ns at ss against 1.2 ns) and a skew figure
of 0.600 ns against the goal of 0.47 ns. Repair now aims 10% under the slew
limit (``SLEW_MARGIN``), which cleared the pin and moved the skew figure to
0.507 ns. The spares change the placement under the tree: on the routed
wires the arms' subtrees spread from 2.935 to 3.157 ns, and the latest
registers are again the FIFO's words behind the arm with the heaviest load.
Three trials from that layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew figure at ss
     - Note
   * - Root groups split over 250 fF in place of 300 fF
     - 0.507 ns
     - the same layout to the byte: no root group lies between the two
   * - Gate copies at 40 fF in place of 45 fF
     - 0.459 ns
     - layout rel13b, sign-off's clocks check alone
   * - Clock delay buffers allowed at the arms as well as below
     - 0.437 ns
     - layout rel13a, kept as release 1.3 (``flow/rel13/config.mk``)

Release 1.3
-----------

Release 1.3 is the last trial, built again as ``rel13`` to the same DEF.
Its own checks: ``make rel13-clock-slew`` passes at every corner and mode
(131 ps at typical), ``make rel13-layout-report`` passes, ``make
rel13-scan`` 22 passed (after the scan test left free spare flops out and
looked through a hold buffer between two synchronizer stages), ``make
rel13-check-margins`` passes, and ``make rel13-rc-check`` gives 506 of 1,000
nets within 10% (the listed miss; capacitance -0.1%). ``make rel13-spares``
fails: ``spare_251_nor2_2_1/Y`` has no usable access spot, between met1 of
``VSS`` and of ``clock_leaf237_net`` with the track above taken, although
the earlier layouts passed; run h04 takes it up. The first full sign-off
run's verdict lines are in ``runs/release_1.3_signoff.txt``.
