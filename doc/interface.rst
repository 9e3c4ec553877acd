Eolienne-NDC interface
======================

Eolienne-NDC takes a stream of contone columns for two 2,048-nozzle heads,
corrects each nozzle's density with its own tone curve, blanks failed nozzles
and moves their ink onto live neighbours, quantizes to four drop levels and
hands the levels to the head drive. The same stream carries the configuration.
This document gives what is seen at the ports and in the registers, and is the
reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 82.5 MHz (12.121 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``px_valid``
     - in
     - 1
     - ``clk``
     - Pixel stream beat valid
   * - ``px_last``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``px_data``
     - in
     - 64
     - ``clk``
     - Beat data
   * - ``px_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat
   * - ``wf_in``
     - in
     - 129
     - ``clk``
     - Drive-waveform bus from the north
   * - ``wf_out``
     - out
     - 129
     - ``clk``
     - Drive-waveform bus to the south, ``wf_in`` two cycles later
   * - ``hclk``
     - in
     - 1
     -
     - Head drive clock, 50 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     -
     - Head drive reset, active low, asynchronous assertion
   * - ``hd_valid``
     - out
     - 1
     - ``hclk``
     - Head word valid
   * - ``hd_last``
     - out
     - 1
     - ``hclk``
     - Last word of a line
   * - ``hd_data``
     - out
     - 32
     - ``hclk``
     - Sixteen 2-bit drop levels
   * - ``hd_ready``
     - in
     - 1
     - ``hclk``
     - The head drive takes the word
   * - ``st_idle``
     - out
     - 1
     - ``clk``
     - No packet open, no pixel beat or memory operation in flight (also
       high while the block waits for the first ``px_last`` after a reset).
       It falls at the ``clk`` edge that takes a header without ``px_last``
       or a status update. It rises at the latest of the edge that takes the
       packet's last beat, the edge that writes the last beat in flight into
       the FIFO or drops it, and the edge after the last memory write (sooner
       where a held update or a range error leaves the last word unwritten)
   * - ``st_band``
     - out
     - 1
     - ``clk``
     - A Lines packet is open, from the ``clk`` edge that takes its header
       without ``px_last`` until the edge that takes the beat with
       ``px_last``
   * - ``st_err_frame``
     - out
     - 1
     - ``clk``
     - Sticky: a packet ended early or late
   * - ``st_err_type``
     - out
     - 1
     - ``clk``
     - Sticky: a packet of unknown type was skipped
   * - ``st_err_range``
     - out
     - 1
     - ``clk``
     - Sticky: a write was out of range and not done, in part or whole
   * - ``st_err_head``
     - out
     - 1
     - ``clk``
     - Sticky: an ``hrst_n`` assertion began while the core was out of
       reset (see Resets)
   * - ``st_head_line``
     - out
     - 1
     - ``clk``
     - The head drive is inside a line, from the ``hclk`` edge that takes a
       word without ``hd_last`` until the edge that takes a word with it,
       seen two to three ``clk`` cycles late. An ``hrst_n`` assertion ends the
       line. The flag is low while ``rst_n`` is low and until the fourth
       ``clk`` edge after its release, and then follows the head drive again,
       which may still be completing a line
   * - ``st_fifo_empty``
     - out
     - 1
     - ``clk``
     - The head FIFO is empty as seen from the core side, and high while the
       FIFO is being cleared. It falls at the ``clk`` edge that writes a beat
       into the empty FIFO
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; every clock gate is open
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Both streams use the valid/ready rule. A beat or word moves on a rising edge
of its clock where valid and ready are both high. Once ``hd_valid`` is high,
``hd_data`` and ``hd_last`` hold until the word is taken. ``px_ready`` may
rise and fall whatever ``px_valid`` does, and a source may drop ``px_valid``
between beats. A pixel beat that is not taken need not be held. While
``px_ready`` is low the source may drop ``px_valid`` or change ``px_data`` and
``px_last``. Every ``st_*`` output and ``px_ready`` comes straight from a
register on ``clk``, and ``hd_valid``, ``hd_last`` and ``hd_data`` come from
registers on ``hclk``. ``st_err_frame``, ``st_err_type`` and ``st_err_range``
are set at the ``clk`` edge after the one that takes the beat that raises
them, and one edge later for the upper word of a memory data beat.

In functional use ``scan_mode`` and ``scan_en`` are held low and ``scan_in``
is free. With ``scan_mode`` high and ``scan_en`` low the block works as in
functional use, except that each reset pin acts directly on its domain,
without its synchronizer. ``scan_out`` is low in the RTL and carries the chains only in the
netlist.

Pixel stream
------------

Every packet starts with a header beat and ends with ``px_last`` on its last
beat. The packet type is ``px_data[63:60]``. Fields not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header fields
     - Beats
   * - 0
     - Null
     - none
     - any, normally 1
   * - 1
     - Lines
     - ``[15:0]`` line count K minus 1, ``[20:16]`` tile row of the first line
     - 1 + K x ``LINE_BEATS``
   * - 2
     - Register write
     - ``[31:0]`` value, ``[39:32]`` register address
     - 1
   * - 3
     - Memory write
     - ``[8:0]`` start address A, ``[24:16]`` word count N minus 1,
       ``[35:32]`` memory
     - 1 + ceil(N/2)
   * - 4
     - Status update
     - ``[11:0]`` nozzle, ``[19:16]`` new status
     - 1
   * - 5 to 15
     - Unknown
     -
     - any

Lines
~~~~~

A Lines packet carries K lines of ``LINE_BEATS`` pixel beats each. Beat b of a
line (b from 0) carries columns 8b to 8b+7, column 8b+i in
``px_data[8i+7:8i]``. Line j of the packet (j from 0) uses tile row
(r + j) mod 32, where r is the header's tile row.

Memory write
~~~~~~~~~~~~

Data beat k carries word A+2k in ``px_data[31:0]`` and word A+2k+1 in
``px_data[63:32]``. With N odd the upper half of the last data beat is
ignored. Memory codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Memory
     - Words
     - Word a holds
   * - 0 to 7
     - Curve of lane i
     - 512
     - The tone curve of nozzle 8a + i
   * - 8
     - Status
     - 512
     - The status of nozzles 8a to 8a+7, nozzle 8a+i in bits ``[4i+3:4i]``
   * - 9
     - Threshold tile
     - 256
     - Thresholds of tile row a/8, columns 4(a mod 8) to 4(a mod 8)+3, in
       bytes 0 to 3
   * - 10 to 15
     - none
     -
     -

A curve word holds the knots K0 to K3 in bytes 0 to 3. Every memory powers up
with unknown contents, so a curve, status or tile word must be written before
a pixel beat reads it.

Status update
~~~~~~~~~~~~~

A status update writes the 4-bit status of one nozzle by a read-modify-write
of its status word, leaving the other seven nozzles of the word as they are.
Status bit 0 set marks the nozzle failed, and bits 3 to 1 select the split
register that moves its ink. An update to a nozzle of a held head changes
nothing (see Head mask).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``LINE_BEATS``
     - ``[9:0]``
     - 512
     - Beats per line, even, 2 to 512
   * - 0x01
     - ``GAIN``
     - ``[7:0]``
     - 64
     - Redistribution gain in sixty-fourths
   * - 0x08 to 0x0F
     - ``SPLIT0`` to ``SPLIT7``
     - ``[15:0]``
     - 0
     - Weights in sixteenths toward the neighbours at -2 ``[3:0]``,
       -1 ``[7:4]``, +1 ``[11:8]`` and +2 ``[15:12]``
   * - 0x10
     - ``ERR_CLEAR``
     - ``[3:0]``
     - 0
     - Write 1 to clear ``st_err_frame`` ``[0]``, ``st_err_type`` ``[1]``,
       ``st_err_range`` ``[2]`` and ``st_err_head`` ``[3]``. A flag clears at
       the ``clk`` edge after the one that takes the header
   * - 0x11
     - ``HEAD_MASK``
     - ``[3:0]``
     - 0
     - Bit h set gives level 0 at every column of head h, and bit h + 2 set
       holds the status of head h against status updates (see Head mask)

A write of ``LINE_BEATS`` with a value that is odd, under 2 or over 512, and a
write to any other address, changes nothing and sets ``st_err_range``.
A write loads only the register at its address, so a write of ``HEAD_MASK``
leaves every other register as it is, and a write of any other register leaves
``HEAD_MASK`` as it is. Release 1.0 has no ``HEAD_MASK``. There a write of
0x11 is a write to an unknown address, which changes nothing and sets
``st_err_range``.
``st_err_range`` is set by a memory word that is received for an address past
the end of its memory or for memory code 10 to 15. Words that never arrive
set nothing. Bits
above a register's width are ignored. Registers are not readable.

Processing
----------

For each column c of a line with contone x, tone curve knots K0 to K3 and
status word s(c):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Knot position
     - t = (771x + 128) >> 8, segment g = t >> 8, fraction f = t mod 256
   * - Curve
     - u = 4K(g) + floor((K(g+1) - K(g)) f / 64), with K(4) = K(3)
   * - Lane output
     - v = u + (u >> 8), from 0 to 1,023
   * - Neighbour sum
     - S = sum over d in {-2, -1, +1, +2} of v(c+d) w(c+d, -d), taken only
       where column c+d lies in the line, is failed and is not in a masked
       head
   * - Window output
     - y = 0 if c is failed, else min(1023, v(c) + ((GAIN x S) >> 10))
   * - Level
     - L = 0 if c is in a masked head, else (3y + 4T + 3) >> 10

Here w(n, e) is the weight of failed column n toward its neighbour at offset e,
taken from ``SPLITk`` with k = status bits 3 to 1 of column n. T is the
threshold of the column's tile row and of column c mod 32. A column is in the
line when 0 <= c < 8 x ``LINE_BEATS``.

A blank beat (see Framing) gives v = 0 for its eight columns and level 0 at
its eight columns, whatever the memories hold.

Head mask
~~~~~~~~~

Head 0 drives columns 0 to 2,047 and head 1 columns 2,048 to 4,095, so head 1
holds beat 256 of a line and every beat after it. Column c is in a masked head
when bit c >> 11 of ``HEAD_MASK`` is set. With ``LINE_BEATS`` of 256 or less,
head 1 has no column in the line and bit 1 has no effect.

A masked column sends level 0, which fires no drop. The line keeps its length,
and every word of it is sent with ``hd_last`` where it would be without the
mask. The curve and the dither are computed as for any column.

In the neighbour sum the columns of a masked head count as outside the line,
as at the line's ends, so no ink crosses the boundary between columns 2,047
and 2,048 into or out of a masked head. With head 1 masked, a failed column
2,048 or 2,049 adds nothing to columns 2,046 and 2,047, so head 0 fires no
drop for a column that head 1 does not print. The ink of failed columns
2,046 and 2,047 toward +1 and +2 is lost where it would fall on head 1, and is
neither counted there nor moved to the columns of head 0. Masking head 0 acts
the same way in the other direction.

Bits 3 and 2 hold the status of head 1 and head 0. A status update whose
nozzle lies in a held head changes no status word. The head of a nozzle is
bit 11 of its index, so nozzles 0 to 2,047 lie in head 0 and nozzles 2,048 to
4,095 in head 1. The packet is consumed as any other status update, with the
same framing rules, and the held update sets no sticky flag. Memory writes to
the status memory are not held.

The mask and the hold are independent. A held head whose mask is clear is
printed with the status that the memory holds, and a masked head whose hold
is clear takes every status update. The hold acts at any ``LINE_BEATS``, also
where head 1 has no column in the line.

A write of ``HEAD_MASK`` obeys the ordering rule of every register write
(see Ordering), so a mask written between two Lines packets applies to every
column of the later packet and to none of the earlier one. In the same way a
hold governs every status update after its write and none before it.
``rst_n`` clears the mask and the hold, and ``hrst_n`` leaves both as they
are. Because the block drops every beat up to the first ``px_last`` after
``rst_n`` is released, a mask write that a restarted source sends must follow
its Null packet.

Release 1.0 has no head mask. Every column of both heads is printed, and the
neighbour sum reaches across the head boundary as it does between any two
columns. Release 1.1 has the mask without the hold. It ignores bits 3 and 2,
and every status update takes effect.

Head drive
----------

Word w of a line carries the levels of columns 16w to 16w+15, column 16w+j in
``hd_data[2j+1:2j]``. A line is ``LINE_BEATS``/2 words, and ``hd_last`` is
high on its last word. The head drive only ever receives whole lines, in the
order of the stream.

The head FIFO holds 32 beats besides the word on offer. A pixel beat is taken
only while the beats in the FIFO and in the pipeline number under 32, so
with ``hd_ready`` held low from an empty block exactly 34 pixel beats are
taken before ``px_ready`` stays low, and each word that the head drive then
takes lets two more in.

Latency
-------

With the stream and the FIFO unstalled, a pixel beat's levels are written to
the head FIFO at most 12 core cycles after the rising edge that accepts the
beat. With ``hd_ready`` high the block sustains one beat per core cycle (eight
lanes) or one per two (four lanes), so a 4,096-column line takes 512 or 1,024
cycles.

Ordering
--------

A header is taken only when no pixel beat is in flight and every memory
operation of earlier packets is complete, including the write of a status
read-modify-write. A pixel beat is held while such an operation is under way.
A register or memory write therefore applies to every pixel beat after it on
the stream and to none before it, and no read and write of one memory meet in
one cycle. Waiting for this takes at most 12 cycles per packet.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A register write, memory write or status update after pixel beats
     - Applies to no earlier beat, since the header waits until they have
       passed the last stage that reads the memory or register
   * - Two status updates to nozzles of one word, back to back
     - Both take effect, in stream order, since the second read waits for the
       first write. Where their head is held, neither does.
   * - A write of ``HEAD_MASK`` followed at once by a status update
     - The update is held or not by the bits just written
   * - A status update followed at once by a write of ``HEAD_MASK``
     - The update is held or not by the bits before the write
   * - A status update followed at once by a Lines packet
     - The first pixel beat sees the new status, or the old one where the
       update was held
   * - A memory write followed by a Lines packet
     - Every pixel beat sees every word written
   * - Two writes to one register or one memory word
     - The later one in the stream stands
   * - A write of ``ERR_CLEAR`` in the cycle that an error is raised
     - The error stays set
   * - Port 0 and port 1 of the tile memory
     - Read the two words of one beat in one cycle, never during a write

Framing
-------

``px_last`` ends a packet wherever it stands. Line ends come from the beat
counter, never from ``px_last``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``px_last`` on the header of a Lines packet
     - No line is sent, ``st_err_frame`` is set
   * - ``px_last`` inside a line
     - The line is completed with blank beats, further lines are not sent,
       ``st_err_frame`` is set
   * - ``px_last`` on the last beat of a line other than the packet's last
     - The packet ends with that line, ``st_err_frame`` is set
   * - No ``px_last`` on the last beat of the last line
     - Further beats are taken and dropped up to and including ``px_last``,
       ``st_err_frame`` is set
   * - Register write or status update without ``px_last`` on the header
     - The write is done, further beats are dropped up to ``px_last``,
       ``st_err_frame`` is set
   * - Memory write with ``px_last`` before its last data beat
     - The words received are written, ``st_err_frame`` is set
   * - Memory write without ``px_last`` on its last data beat
     - Later beats are dropped up to ``px_last``, ``st_err_frame`` is set
   * - Memory write past the end of the memory, or memory code 10 to 15
     - Words up to the last address are written, the rest are dropped,
       ``st_err_range`` is set; the address never wraps
   * - Unknown type
     - Beats are dropped up to ``px_last``, ``st_err_type`` is set
   * - Null packet
     - Beats are dropped up to ``px_last``, with no error

Blank beats are made inside the block, take FIFO space like any beat, and hold
``px_ready`` low while they are made.

Resets
------

Each reset is asserted asynchronously and released inside the block on its
own clock. Both clocks run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` low
     - 16 cycles of ``clk`` and 8 cycles of ``hclk``
   * - ``hrst_n`` low
     - 8 cycles of ``hclk`` and 16 cycles of ``clk``

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Registers take their reset values, error flags clear and every pixel
       beat in flight is lost. ``px_ready`` is low from the assertion until
       the head FIFO has been cleared on both sides, and at least until the
       second ``clk`` edge after the release. The head side ends its part of
       the clear only when it offers the last word of the line that it
       completes. No packet of any kind is taken until the head drive has
       taken every earlier word of that line. Memory contents are kept. Every
       word of a data beat is written where at least two ``clk`` edges lie
       between the edge that takes the beat and the assertion, and a status
       update is completed where at least three lie between the edge that
       takes its header and the assertion. Of later beats, the words that are
       written follow on from the words before without a gap, and no other
       word changes.
   * - ``rst_n`` released
     - The block drops every beat up to and including the first with
       ``px_last``, so a source that was not reset may be anywhere in a
       packet. A source that starts afresh with the block sends a one-beat
       Null packet first.
   * - ``rst_n`` low, head side
     - A word already offered on ``hd_data`` stays offered until taken. Words
       loaded at the first three ``hclk`` edges after the assertion may still
       be words written before it. The block then completes the line of
       the last word offered with words of level 0 and ``hd_last`` on its
       last word, so that line may end in blank words, and sends the lines
       that follow the reset. Lines in the FIFO whose first word was not
       offered by then are lost.
   * - ``hrst_n`` low
     - ``hd_valid`` falls, and the head FIFO is cleared on both sides.
       Registers and memory contents are kept. ``px_ready`` falls within four
       ``clk`` edges of the assertion and stays low while ``hrst_n`` is low
       and until the clear is over, so no beat of any kind is taken in that
       time. The core discards every beat in flight and, once the clear is
       over, drops the rest of the current line from the stream. Where the
       beats taken before the clear ended exactly at a line end, nothing is
       dropped, and the first line sent is the first one whose first beat is
       taken after the clear. ``st_err_head`` is set by an ``hrst_n``
       assertion that begins while the core is out of reset, at the fourth
       ``clk`` edge after it, or the fifth where the assertion falls in the
       synchronizer's aperture. An assertion that begins before the first
       ``clk`` edge after the second ``hclk`` edge after a release of
       ``hrst_n`` continues the head reset before it and sets nothing of its
       own. Each synchronizer's aperture can add an edge to that limit: the
       ``hclk`` edge is the third where the release falls in the ``hclk``
       synchronizer's aperture, and the ``clk`` edge is the next one where the
       head side's release reaches the ``clk`` synchronizer in its aperture. A
       head reset already under way when ``rst_n`` is released leaves
       ``st_err_head`` clear. The first word after the release is word 0 of a
       line, and no line begun before the assertion is sent. If ``px_last``
       comes inside the line that is being dropped, the packet ends there and
       no blank beats are made.
   * - ``hrst_n`` released
     - ``hd_valid`` stays low at least until the second ``hclk`` edge after
       the release.
   * - Either reset
     - The two waveform stages have no reset and keep passing ``wf_in`` to
       ``wf_out``.

The core is out of reset from the third ``clk`` edge after ``rst_n`` is
released, and ``st_idle`` is low until then. ``st_fifo_empty`` rises within
four ``clk`` edges of an ``hrst_n`` assertion.

With ``scan_mode`` high the reset pins act directly, without synchronizers.
