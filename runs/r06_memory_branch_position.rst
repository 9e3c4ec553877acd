r06: memory clock branch moved towards the clock pin
====================================================

After r05 the project's clock slew script read 164 ps at the clock pin of
lane 3's curve memory at the typical corner, over the plan's aim of 150 ps
at every register and memory clock pin. The memory's clock pin sits on its
west face, 41.5 um from its data face, while the branch buffer that drives
it and the 33 read registers stood at the registers' centre, under the data
pins, about 330 um away.

The trial moved each memory branch a third of the way from the registers'
centre towards the clock pin, in a scratch copy of commit 18150e8 with its
own build folder, and rebuilt the layout from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Worst slew at a register or memory clock pin, typical
     - 164 ps (lane 3)
     - 169 ps (lane 1)
   * - Worst slew at a tree pin, typical
     - 263 ps
     - 265 ps
   * - Global route overflow
     - 2 edges, 2 tracks
     - 3 edges, 3 tracks, with free tracks
   * - Setup TNS, the flow's final report
     - 0
     - 0

The slew at the memory pins did not improve, so the branch's distance to the
pin is not the cause, and the change was not kept. The worst pin moved from
lane 3 to lane 1. The memory pin's own load and the wire below the tree
builder's buffers remain to be looked at; the miss stays in
``signoff/pending``.
