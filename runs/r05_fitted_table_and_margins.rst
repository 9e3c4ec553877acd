r05: fitted wire table, stage margins and the recorded sign-off
================================================================

The layout of commit 3ddc3d9, rebuilt from synthesis with the wire table
fitted to this block's extraction (r04's layout) and with each stage's setup
repair holding the margin of the margin sheet, then the full sign-off run,
recorded in ``signoff.csv``. A second build from the same commit gave a
final DEF and netlist identical to the byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup slack, ss (sign-off)
     - +0.927
     - +1.355
   * - Hold slack, ff (sign-off)
     - +0.129
     - +0.120
   * - Placed cells
     - 21,021
     - 20,733
   * - Cell area (um2)
     - 238,605
     - 238,689
   * - Utilization after routing
     - 48.0%
     - 48.0%
   * - Global route overflow
     - 1 edge, 1 track
     - 2 edges, 2 tracks, with free tracks
   * - Clock slew at register pins, typical (sign-off)
     - 110 ps
     - 135 ps
   * - Clock skew, insertion delay at ss (sign-off)
     - 0.291, 5.040 ns
     - 0.319, 5.071 ns
   * - Static IR drop, VDD and VSS
     - 0.059%, 0.064%
     - 0.059%, 0.064%
   * - Power on the workload, typical
     - 145.8 mW
     - 145.4 mW

Sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (record was written by this run). DRC
took 32 minutes of the 36.

The wire check on this layout found the total capacitance of the 1,000
longest nets 0.2% under extraction, and their wire delay within 10% on 486
nets against the target of 900 (see the margin sheet and
``signoff/pending``). The margin check passed at every stage: no endpoint
fails setup at sign-off, where the worst is +1.355 ns.

The project's clock slew script read 0.453 ns at the worst tree pin at ss,
under the 0.6 ns limit at every corner and in both modes, and 0.164 ns at the
clock pin of lane 3's curve memory at the typical corner. It extracts the
cuts with no resistance, since the flow's technology LEF gives none, and so
differs from sign-off's clock check, which reads 135 ps at the register pins.

The IR drop is fed at every met5 pin shape of each supply, which is how the
top level joins the block's grid, so it does not include the drop in the
chip's own grid.
