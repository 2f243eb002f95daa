Interface and behaviour
=======================

Rankweil-IME searches one 64x64 superblock at a time. For each 16x16 block
inside the frame it finds a full-pel motion vector against a 128x128 reference
window and sends one result word to mode decision. This page defines what you
see at the ports, the search that produces each result, and the outcome
wherever two requests meet on one resource. It is written so that a testbench
and a reference model can be built from it alone.

Clock and reset
---------------

Every port is synchronous to the rising edge of ``clk``. ``rst_n`` is active
low and may change at any time. Both of its edges pass through a two-stage
synchronizer whose flops have no asynchronous clear, so the synchronized reset
asserts at the second rising edge of ``clk`` at which ``rst_n`` is sampled low
and releases at the second at which it is sampled high. Every output of the
block therefore changes only after a clock edge, and a reset never reaches a
neighbour's flops in the middle of a cycle. The clock must run while
``rst_n`` is low, for at least three edges. In test mode (``test_mode`` high)
the synchronizer is bypassed and ``rst_n`` drives the internal reset directly.

While the synchronized reset is asserted:

* ``ref_ready``, ``cur_ready``, ``cmd_ready`` and ``result_valid`` are low.
  Each is its flop ANDed with the synchronized reset, so they fall right
  after the edge at which the synchronized reset asserts. A result taken at
  that edge or earlier has been delivered, and the waiting result is
  dropped.
* Every control register returns to its reset value at the next rising edge.
  Memory contents are not cleared. They are never read before they are
  written again, as long as ``last_column`` is the frame's (see "Reset of
  the block alone").

Words accepted before the readies fall, up to and including the edge at which
the synchronized reset asserts, are lost.

The first cycle after reset ends is the cycle that follows the edge at which
the synchronized reset is released. In that cycle all three input readies are
still low, and each port reads the markers of the word offered there. A word
without a row-start marker is accepted within three cycles, and a row-start
word waits for the alignment (see "Reset of the block alone"). In test mode
there is no synchronizer, so the readies and ``result_valid`` fall with
``rst_n`` at once, and the first edge after it rises is the first edge at
which a port reads the markers of a word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - reference refill handshake
   * - ``ref_first``
     - in
     - 1
     - marks the first word of a stripe
   * - ``ref_row_start``, ``ref_row_tag``
     - in
     - 1, 2
     - row start and row tag of the stripe, read with ``ref_first``
   * - ``ref_data``
     - in
     - 128
     - 16 reference pixels
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - 1, 1
     - current-pixel handshake
   * - ``cur_first``
     - in
     - 1
     - marks the first word of a superblock
   * - ``cur_row_start``, ``cur_row_tag``
     - in
     - 1, 2
     - row start and row tag of the superblock, read with ``cur_first``
   * - ``cur_data``
     - in
     - 128
     - 16 current pixels
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command-stream handshake
   * - ``cmd_data``
     - in
     - 64
     - one command word
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``result_data``
     - out
     - 64
     - one result word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain ends. ``scan_out`` is low until scan insertion.

In functional mode ``scan_en`` and ``test_mode`` must be low.

Handshake
---------

Each stream port transfers one word in every cycle in which its valid and its
ready are both high at the rising edge. The sender must hold valid and the
data stable until the word is accepted. The block holds ``result_valid`` and
``result_data`` stable until ``result_ready`` takes the word. The sender may
raise valid in any cycle, whatever ready is, and the block never makes ready
depend on valid in the same cycle. The block raises ``result_valid`` whatever
``result_ready`` is. ``result_ready`` is not registered. It
enables the output register directly.

Pixels and words
----------------

A pixel is an unsigned 8-bit sample. A 128-bit word on ``ref_data`` or
``cur_data`` carries 16 horizontally adjacent pixels. The leftmost pixel is in
bits 7 to 0 and pixel ``i`` is in bits ``8i+7`` to ``8i``.

Vector components are signed 12-bit two's complement, in full pels, positive
to the right and down. SADs are unsigned 16-bit.

Command stream
--------------

Every 64-bit command word carries its type in bits 63 to 60. A packet is one
or two words.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
     - Fields
   * - 1
     - configuration
     - ``scale`` in bits 7 to 0 (unsigned Q4 early-termination scale),
       ``last_column`` in bits 15 to 8 (frame width in blocks minus one),
       ``step_limit`` in bits 18 to 16 (most diamond steps, 0 for eight;
       ECO builds only, see below)
   * - 2
     - superblock header
     - ``sb_x`` in bits 7 to 0, ``sb_y`` in bits 15 to 8 (superblock column
       and row), ``row_start`` in bit 16, ``rows`` in bits 18 to 17 (valid
       block rows minus one), ``columns`` in bits 20 to 19 (valid block
       columns minus one), ``row_tag`` in bits 22 to 21, global vector x
       in bits 43 to 32 and y in bits 55 to 44
   * - 3
     - temporal, first word
     - collocated vector x in bits 11 to 0 and y in bits 23 to 12, right
       vector x in bits 35 to 24 and y in bits 47 to 36
   * - 4
     - temporal, second word
     - below vector x in bits 11 to 0 and y in bits 23 to 12

Bits that the table does not name are ignored, and so is a word of any other
type.

You send a superblock as its header followed by one temporal packet (type 3
then type 4) for each block that is searched, in search order. Configuration
words may stand between any two packets. The vectors of a temporal packet are
those of the previous frame's block at the same place, its right neighbour and
its lower neighbour.

``row_start`` is set on the first superblock of each superblock row, and only
there. ``sb_x`` and ``sb_y`` count superblocks from the top left corner of the
frame. ``rows`` and ``columns`` give how many block rows and block columns of
the superblock lie inside the frame. They are 3 for the full superblock. A
frame whose height is 48 modulo 64 has ``rows`` equal to 2 in its last
superblock row.

Each sender counts superblock rows modulo 4 along its stream, across frame
boundaries, and gives every superblock of a row the same row tag. The next
superblock row, whether in the same frame or the next, has the tag plus one
modulo 4. A header carries the tag in ``row_tag``, the first word of a stripe
in ``ref_row_tag`` and the first word of a superblock's current pixels in
``cur_row_tag``. The three counts must agree, so the stripes, the current
pixels and the header of one superblock carry one tag. ``ref_row_start`` is
high with ``ref_first`` on the first stripe of a superblock with
``row_start``, and ``cur_row_start`` with ``cur_first`` on the current pixels
of that superblock. The block reads the tags and the row starts only to align
the streams after a reset.

Configuration is held in shadow registers. A configuration word takes effect
at the next superblock header that the decoder reads, and the superblocks
before that header keep the values they started with. After reset ``scale`` is
0, which disables early termination, and ``last_column`` is 255. A reset of
the block alone does the same, so if you reset the block alone while the
senders keep sending, send a configuration word before every row-start
header. A reset that falls between that word and its header loses the word,
and that row is searched with the reset values.

``step_limit`` lets a faster encoder preset end the diamond refinement early.
A value of 1 to 7 allows at most that many steps, and 0 allows eight, which is
the released behaviour. It waits in its shadow register like ``scale`` and is
0 after reset. The field exists only in the step limit ECO of each grade
(sign-off configurations ``ime_step_limit`` and ``ime_1250_step_limit``). The
released databases of release 1.2 (1.0 GHz) and 1.3 (1.25 GHz) ignore bits 18
to 16 of a configuration word, so send 0 there to get the same results from
every build.

Reference stream
----------------

The reference window of a superblock at pixel position (X, Y), where X is 64
``sb_x`` and Y is 64 ``sb_y``, holds frame columns X-32 to X+95 and rows Y-32
to Y+95. Pixels outside the frame are sent edge-extended by the sender, so the
window is always full.

The window is sent as stripes of 64 columns. A stripe is 512 words. It has 128
rows, top row first, with 4 words a row from left to right. ``ref_first`` is
high on its first word.

* A superblock with ``row_start`` takes two stripes. The first holds window
  columns 0 to 63 (frame columns X-32 to X+31) and the second holds window
  columns 64 to 127. Only the first has ``ref_row_start``.
* Any other superblock takes one stripe, which holds its window columns 64 to
  127 (frame columns X+32 to X+95). Its columns 0 to 63 are the previous
  superblock's columns 64 to 127.

You send the stripes in superblock order. The block holds two stripes. The
stripes take the two slots in turn, in the order in which they arrive, and
each superblock's window is read from the slots that its stripes took. A slot
is freed only after the last search read of the last superblock that uses it,
and ``ref_ready`` stays low while no slot is free. The block learns that a
superblock was the last of its row only from the next header, so the slot of
a row's last stripe is freed when the header with ``row_start`` is read, and
the older slot after the row's last search read. The first stripe of the next
row can therefore arrive before its header, and it lands in the older slot,
where the header expects it. The stripe that the next
superblock needs can therefore start only when the current superblock has
finished. Every stripe is taken whole, even when the last superblock that uses
it finishes before its last rows arrive, and a slot that is still loading is
freed only after its last word is written. The next stripe never lands in a
slot that still holds words of an earlier one. It is written into the banks
row by row, and a search read of a row
that is not written yet waits (a stall). Rows are counted as written at the
bank write, not at the port.

Current-pixel stream
--------------------

A superblock of current pixels is 256 words, 64 rows of 4 words, top row first
and left to right. ``cur_first`` is high on its first word. You send one for
each superblock header, in the same order, including the rows and columns that
lie outside the frame (their content is not used). The block holds two, so the
next superblock's pixels can arrive while the current one is searched.
``cur_ready`` stays low while neither slot is free. A slot is freed after the
last search read of its superblock.

Result port
-----------

One result word leaves for each searched block, in search order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - SAD of the chosen vector
   * - 27 to 16
     - vector x
   * - 39 to 28
     - vector y
   * - 43 to 40
     - block index, 4 times the block row plus the block column
   * - 47 to 44
     - diamond steps run, 0 to 8
   * - 55 to 48
     - ``sb_x`` of the superblock
   * - 63 to 56
     - ``sb_y`` of the superblock

Search
------

The blocks of a superblock are searched in raster order, block row ``r`` from
0 to ``rows`` inclusive, and within it block column ``c`` from 0 to
``columns`` inclusive. A block
outside the frame is not searched and gives no result.

Window and clamping
~~~~~~~~~~~~~~~~~~~

Block (r, c) lies at window position (32+16c, 32+16r). A candidate vector
(x, y) lies inside the window when the whole 16x16 candidate does, which is
when x is in [-32-16c, 80-16c] and y is in [-32-16r, 80-16r]. Clamping moves
each component to the nearest end of its range.

Its SAD is the sum over the 256 pixels of the block of the absolute
difference between the current pixel and the reference pixel displaced by
(x, y).

Predictors
~~~~~~~~~~

Nine predictors are scored, each after clamping, in this order:

1. zero
2. left, the vector of block (r, c-1)
3. top, the vector of block (r-1, c)
4. top-right, the vector of block (r-1, c+1)
5. median, the component-wise median of left, top and top-right, computed
   before clamping
6. collocated, from the block's temporal packet
7. right, from the temporal packet
8. below, from the temporal packet
9. global, from the header

A spatial neighbour that is not available counts as the zero vector. A
neighbour is available under these rules.

* Left of block column 0 is block column 3 of the previous superblock, and is
  not available when ``row_start`` is set.
* Top of block row 0 is the block of the superblock row above, at frame block
  column 4 ``sb_x`` + c. It is available only when ``sb_y`` is not 0 and the
  superblock row above has been searched since reset.
* Top-right of block row 0 is the block at frame block column
  4 ``sb_x`` + c + 1 of the row above. It is available under the same rule and
  only when that column is not greater than ``last_column``.
* Top-right of block row 1 or more is block (r-1, c+1) of the same
  superblock. It is available only when c+1 is not greater than ``columns``.
  So it is never available in block column 3.
* A neighbour in the same superblock is always available otherwise.

The best predictor is the one with the smallest SAD. Of equal SADs the first in
the order wins. The SAD of the zero vector is kept as the zero SAD.

Diamond steps
~~~~~~~~~~~~~

The best predictor becomes the center. A step scores the four points up
(x, y-1), left (x-1, y), right (x+1, y) and down (x, y+1) around the center. A
point outside the window is not scored. If no point has a smaller SAD than the
center, the center wins and the search ends. Otherwise the point with the
smallest SAD becomes the center, and of equal SADs the first in the order up,
left, right, down wins.

Termination
~~~~~~~~~~~

The search ends at the first of these:

* after the predictors, or after a step that moved the center, when
  16 times the best SAD is smaller than the zero SAD times ``scale``,
  computed at full width so that nothing is rounded
* a step in which the center wins
* the end of the eighth step, or in an ECO build the end of step
  ``step_limit`` when it is 1 to 7

The result holds the final center, its SAD and the number of steps run,
including a last step in which the center won.

Line buffer
~~~~~~~~~~~

The vectors of block row 3 of every superblock are kept for the top and
top-right predictors of the superblock row below, one entry for each frame
block column. All reads of the entries that a superblock's block row 0 uses
happen before block row 3 of the same superblock writes any of them. A read
therefore returns the value of the superblock row above. The SAD of each
entry's block is kept beside its vector.

Meeting on one resource
-----------------------

The outcomes below are part of the specification. None of them changes a
result. They change only when a word is accepted and when a result leaves.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A refill write and a search read of the same reference bank in one
       cycle
     - The read goes first. The write waits in the refill buffer, and
       ``ref_ready`` falls while that buffer is full.
   * - A search that waits on a row that is not yet written (stall)
     - The search reads nothing until the row is written, so the refill moves
       on at one word a cycle, from the first word of a stripe on. The read
       issues after the write of that row.
   * - A current-pixel write and a search read of the same current bank
     - The read goes first. The write waits, and ``cur_ready`` falls while the
       write buffer is full.
   * - A line-buffer read and write of one entry
     - Never in one cycle. The read of a superblock's row-0 entries comes
       before the write of block row 3 of that superblock.
   * - A configuration word in the middle of a superblock
     - It applies from the next header read by the decoder. The current
       superblock and any superblock whose header was already read keep the
       old values.
   * - Back-pressure on ``result_ready``
     - The result stays in the output register. The search continues until
       the next result is ready, then waits.
   * - Back-pressure from the block on an input port
     - Ready is low. The sender holds the word.

Reset of the block alone
------------------------

A reset may come at any time, in the middle of a stripe, a superblock of
current pixels, a command packet or a search, while the three senders keep
sending. Everything in flight is lost. Blocks whose result has not been
accepted give no result, and the result that was waiting in the output
register is dropped.

After reset ends, the block aligns the three input streams at the start of
one superblock row before it searches again. Each stream first drops words
until its next row start:

* the reference port drops words until one with ``ref_first`` and
  ``ref_row_start``
* the current-pixel port drops words until one with ``cur_first`` and
  ``cur_row_start``
* the command port drops temporal words and headers without ``row_start``
  until a header with ``row_start``, and takes configuration words meanwhile

While it aligns, a port reads the markers of each word before it takes it,
so it takes at most one word in three cycles. This holds from the first
cycle after reset on, in which every ready is low. A port that finds its row
start leaves that word with the sender and keeps its ready low, so a stream
that has reached its row start holds none of that row's words. Once all
three streams stand at their row starts, the block compares the three row
tags. It reads each tag
as a distance from the reference stream's tag, modulo 4: 1 and 2 are that
many rows ahead of the reference stream, and 3 is one row behind it.

* If the tags are equal, the search resumes with that row. Its first
  superblock takes the two stripes and the current pixels that start with
  the row-start words.
* Otherwise the streams furthest behind drop their row-start word and the
  rest of that row, up to their next row start, and the comparison is made
  again. The command port still takes the configuration words of a dropped
  row, so the shadow registers hold the last values that the sender set
  since the reset.

This reading is correct because of how far each stream can run ahead of the
search. Let superblock s be the first whose last search read has not
happened when the reset comes.

.. list-table::
   :header-rows: 1

   * - Stream
     - The port takes the first word of superblock j only after
     - Next row start at the reset
   * - Reference
     - the last search read of superblock j-1 (its stripes)
     - that of superblock s or s+1
   * - Current pixels
     - the last search read of superblock j-2
     - that of superblock s, s+1 or s+2
   * - Command
     - the end of superblock j-2 (its header)
     - that of superblock s, s+1 or s+2

Here the next row start of a superblock is its own row if it starts a row,
and the row after it otherwise. Superblocks s to s+2 hold at most three row
starts, so the three next row starts lie within two rows, and the reference
stream's lies at most one row past either other's. Two rows apart is reached
only where each of superblocks s to s+2 starts a row, as in a frame one
superblock wide. Because only the streams furthest behind drop, both bounds
still hold after every drop. A reset during the alignment moves no stream,
because every row-start word that a stream has reached is still with its
sender. Each stream stands at the same row start after the reset, however
many resets come while one sender stops, so the bounds hold after it too,
and each stream drops at most two rows before the tags are equal.

Because the superblock row above the first row searched after reset was not
searched since reset, the top and top-right predictors of that row's block
row 0 are not available. Line-buffer entries written before the reset are
never read, as long as ``last_column`` is the frame's.

Throughput
----------

The sustained workload sends every word as soon as the block is ready for it,
holds ``result_ready`` high and sends each released stripe at one word a
cycle. Its figure ``cycles_per_block`` is the number of cycles from the end of
reset to the acceptance of the last result, divided by the number of results.
It must be at most 240.
