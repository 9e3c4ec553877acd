r02: latency with four lanes
============================

The latency bench pairs every accepted pixel beat with its FIFO write, with
the stream and the FIFO unstalled, at LANES = 8 and LANES = 4.

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES = 8
     - LANES = 4
   * - First full version (level register before the FIFO)
     - 11 cycles
     - 12 to 13 cycles, fail
   * - Commit b8ed7dc (level stage writes the FIFO entry)
     - 10 cycles
     - 11 to 12 cycles, pass

With four lanes a lane interpolates its two columns one cycle apart, so a
beat is complete at the window one cycle later than with eight lanes, and the
next beat comes two cycles after it instead of one. The window holds each
beat until the next beat of its line is at its input, so every beat but a
line's last waited one cycle more, and reached the FIFO at edge 13, over the
12 cycles of requirement 5.

The level stage's own register was dropped, so that the clamp and the level
are formed in the cycle that writes the FIFO entry. This gains one edge at
both lane counts, without adding logic to any stage. With eight lanes two
stages are now spare. The check was also run with a limit of 10 and failed at
both lane counts, as it should (11 and 13 cycles on the first version).
