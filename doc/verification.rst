Verification
============

The testbench ``ime_tb`` (tb/ime_tb.sv) drives the four streams of
``ime_top`` from case files and checks every result word against the
reference model. The model and the cases are written from the interface
specification alone, without reference to the RTL.

Each case is one continuous sequence of words on each stream, as three
senders would send it. A reset of the block alone never restarts the
senders. They go on from where they stand, and the block must align the
streams again by their row starts and row tags. Every run drives
``ref_row_start``, ``ref_row_tag``, ``cur_row_start``, ``cur_row_tag`` and
the header's ``row_tag``.

Reference model
---------------

model/ime_model.py reads the three input streams exactly as the block sees
them and returns every result word: vector, SAD, block index, steps,
``sb_x`` and ``sb_y``. It starts from the words at which the senders stand
when a reset ends. It drops each stream to its next row start, taking
configuration words on the way, and compares the three row tags. It reads
each tag against the reference stream's, modulo 4, as one or two rows ahead
or (for 3) one row behind, drops the rest of a row from the streams furthest
behind and compares again, until the tags agree. The command stream takes
the configuration words of a dropped row too. The model then decodes command
packets and configuration shadows, rebuilds each reference window from its
stripes, and runs the predictor and diamond search of the specification.

The model raises an error on a stream that the specification does not allow,
so that a case cannot rest on undefined behaviour. Examples are a line-buffer
entry that would be read before it was written, row tags that put two
streams three rows apart, and a stripe or current superblock whose row start or tag differs from its
header's.

To recompute the results of case folders from their streams, run:

.. code-block:: sh

   python3 model/ime_model.py tests/cases/*/

For every period of a case it starts from the stream positions in plan.hex,
and compares the alignment with the plan and the results with results.hex.

Test cases
----------

tests/gen_cases.py writes every case into tests/cases/NAME/. Each case has a
fixed seed and its own random generator, so the files do not change between
runs or Python versions. The first line of every generated file names the
generator and the seed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - commands.hex
     - command words, one a line
   * - references.hex
     - ``ref_row_tag``, ``ref_row_start``, ``ref_first`` and ``ref_data``,
       132 bits a line. The leading hex digit holds the tag in its upper two
       bits, then the row start, then the first-word flag.
   * - currents.hex
     - the same for ``cur_row_tag``, ``cur_row_start``, ``cur_first`` and
       ``cur_data``
   * - results.hex
     - expected result words in order, one period after the other
   * - plan.hex
     - how the bench runs the case, in 32-bit words (below)

A period is the time from one reset to the next, the first being the
power-on reset. The plan holds these fields.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 18
     - the plan's magic number, the number of periods, the rates at which
       ``ref_valid``, ``cur_valid``, ``cmd_valid`` and ``result_ready`` are
       raised (in 256ths), the bench's seed, whether to print the throughput
       figure, the watchdog, the cycle limit, checksums of the other four
       files, test mode, the number of holds and the length of each stream
   * - 32 onwards, 16 for each period
     - the number of results up to the end of the period and the reference
       or command word whose acceptance starts the reset that ends it. For
       the reset that starts the period, the times after an edge at which
       ``rst_n`` falls and rises (in 256ths of a period), the number of edges
       at which ``rst_n`` is low, the words at which the senders stand when
       it ends, the words and row tag at which the streams align, and which
       streams dropped a row.
   * - 128 onwards, 6 for each hold
     - the stream and word that the bench holds back, in which period, until
       how many results of that period (or until the period ends), how many
       cycles more, and the reference word from which the bench counts how
       far the refill has run when the held word goes

The generator also checks that each case reaches what it was built for (for
example the number of tied diamond points, or that every threshold target
lies exactly where it was placed) and stops if it does not. Use these
commands:

.. code-block:: sh

   python3 tests/gen_cases.py                   # write every case
   python3 tests/gen_cases.py ties threshold    # write some cases
   python3 tests/gen_cases.py --check           # compare the files with the generator
   python3 tests/gen_cases.py --explain partial 0 0 1

``--explain CASE SB_X SB_Y INDEX`` prints the model's search of one block:
each predictor with its clamped vector and SAD, each diamond step and the
reason the search ended. Use it when the bench reports a mismatch.

Runs
----

Each run is selected by ``+test=NAME``. Every run checks the results of all
blocks, block column 0 included, in order and exactly once, and every run
checks when the outputs change.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - What it covers
   * - ``workload``
     - 384 by 128 frame of smooth texture, moved by a vector for each
       superblock plus up to 4 pixels for each block, scale 1. Half the
       blocks of block column 0 move with their left neighbour in the
       previous superblock.
     - sustained workload, ``FIGURE cycles_per_block``, activity for power
   * - ``clamp``
     - motion at and beyond every window edge, temporal and global vectors of
       -2048, 2047 and one pixel inside and outside each edge
     - clamping, points outside the window, median before clamping
   * - ``ties``
     - flat pictures with patches and dots placed so that predictors and
       diamond points tie, then a 256 by 64 frame of random texture in which
       a block is won by a predictor that shares only its x, or only its y,
       with the first, second and so on to the eighth distinct predictor
     - tie order of predictors and of points, the center winning ties, a
       predictor equal to an earlier one in one component only, which must
       still be scored
   * - ``threshold``
     - designed blocks with 16 times the best SAD equal to, 1 to 12 below,
       16 below and 16 above the zero SAD times the scale, after the
       predictors and after a step, at scales 5 and 9, plus scale 16 with
       the zero vector best and scale 255 with a zero SAD of 0
     - early termination at full width
   * - ``column16``
     - motion with x near a multiple of 16 and predictors on a multiple of 16
     - centers on a word boundary, left point in the second pass
   * - ``stall``
     - early blocks match the bottom of the new stripe, late blocks the
       oldest stripe, refill offered in 72 of 256 cycles
     - refill stalls, their release, late reads of the oldest stripe while a
       refill waits
   * - ``rowstart``
     - 192 by 192 frame with row tags 3, 0 and 1. Row-start superblocks move
       far left and up with global vectors of (-30,0), (-2048,-2048) and
       (-40,-33). In the other superblocks four blocks move by the global
       vector, and their below vector lies in the same column. The headers
       of rows 1 and 2 are held until 100 cycles after the row above has
       given its last result.
     - two stripes at each row start across three superblock rows, the
       ninth predictor beside an earlier one of equal x, and a row's first
       stripe arriving ahead of its header
   * - ``backpressure``
     - 256 by 128 frame moving like the workload, with random valid gaps on
       the three input ports and random ``result_ready``. The last block row
       of current pixels of each superblock is held back until block row 1
       of that superblock is searched.
     - words and results held until taken, each result exactly once, the
       first word of a current superblock waiting in the port's skid buffer
       behind search reads
   * - ``config``
     - configuration words after a header, between packets, back to back and
       before a header, changing scale and ``last_column``, and one right
       after a header that changes ``last_column`` alone
     - configuration taking effect at the next header
   * - ``partial``
     - frames of 176 by 64, 192 by 64, 176 by 112, 144 by 48, 160 by 64 and
       64 by 64 in one stream
     - partial block rows and columns, frames of 48 rows modulo 64, a new
       frame after a partial superblock
   * - ``reset``
     - a 272 by 208 frame A, with rows of five superblocks, followed by a
       128 by 80 frame B, and two resets (below). Words other than the first
       of a stripe or current superblock carry random row starts and tags,
       which the block must ignore. A configuration word in the middle of
       frame B's first row changes the scale from 2 to 12.
     - reset of the block alone in mid-row with every sender running,
       alignment at a common row, a stream one row ahead, the first rows
       after a reset without and with the row above, a configuration word
       taken in a row that the command stream drops for its tag
   * - ``testmode``
     - ``test_mode`` held high, four frames of 128 by 64, and two resets
       (below)
     - reset synchronizer bypass, markers read at the first edge after
       ``rst_n`` rises, a stream one row behind
   * - ``realign3``
     - a 256 by 256 frame with a configuration word before every row start,
       and three resets (below). The first comes in superblock (2,1), and
       in the next two the reference sender lags in row 1's last stripe
       while the other two wait at row 2.
     - ports that leave their row-start word with the sender in the first
       cycle after every reset and through a wait of 3,172 cycles, so the
       command and current streams keep row 2 and the streams align there
       after each reset without a drop
   * - ``realign4``
     - the frame and first three resets of ``realign3`` with other
       pictures, and a fourth reset at word 16 of row 2's first stripe,
       after the streams have aligned at row 2
     - a reset early in the refill of the aligned row, after which every
       stream drops to row 3 and the command port takes row 3's
       configuration word on the way
   * - ``narrow``
     - a 64 by 640 frame, so every superblock starts a row, with one reset
       after the block has taken the current pixels of superblocks 4 and 5
       while superblock 4's header and first stripe are held back
     - a current-pixel stream two rows ahead of the other two, which drop
       two rows each, and results from the aligned row's own stripes
   * - ``narrow_resets``
     - the frame and first reset of ``narrow`` with other pictures. The
       command sender then offers header 4 at once and the reference
       sender superblock 4's first stripe 50 cycles later, and a second
       reset follows the command port's drop of header 4.
     - header 4 and superblock 6's first current word offered in the first
       cycle after a reset and left with their senders, a reset while two
       streams drop rows for a current-pixel stream two rows ahead, and
       alignment at row 6 after both resets
   * - ``reference_stops``
     - a 256 by 448 frame whose streams begin where a reset in row 1 leaves
       the senders, with the reference sender inside row 1's last stripe
       and the other two at row 2's row-start words. The reference sender
       offers one word a period, and each of five resets follows its
       acceptance, after 50 or 3,172 cycles.
     - command and current-pixel streams that keep their row start through
       the power-on reset and five more while the reference sender stops,
       and alignment at row 2 once it goes on
   * - ``current_stops``
     - a 256 by 384 frame with four configuration words before row 1's
       header, and five resets. The first comes in superblock (2,0) with
       the current-pixel sender stopped in superblock (3,0) until the last
       period. Each of the others follows the acceptance of one
       configuration word, after 50 or 7,880 cycles.
     - a reference stream that keeps its row start through four resets
       while the current-pixel sender stops, configuration words taken
       during the alignment, and alignment at row 1

Every run starts with the power-on reset. ``rst_n`` falls 0.25 ns before the
first edge, stays low for four edges and rises 0.5 ns after the fourth. The
runs ``reset``, ``testmode``, ``realign3``, ``realign4`` and ``narrow`` add
the resets below, and ``narrow_resets``, ``reference_stops`` and
``current_stops`` those that the table above describes. Each one starts after the
edge that takes the named word, words are counted from 0, and the times are
after an edge of the 1 ns clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset starts after
     - ``rst_n`` falls
     - Low edges
     - ``rst_n`` rises
     - Streams align at
   * - ``reset``
     - the first word of block 5's temporal packet in superblock (2,1),
       which is held until blocks 0 to 3 have given their results
     - 0.969 ns
     - 3
     - 0.313 ns
     - row 2 of frame A, tag 0, no row dropped
   * - ``reset``
     - word 100 of frame B's first stripe, which is held until frame A's last
       result, while frame B's command words and current pixels are held
       until the reset
     - 0.031 ns
     - 5
     - 0.977 ns
     - row 1 of frame B, tag 3. The command and current streams drop
       frame B's first row.
   * - ``testmode``
     - refill word 712, which is word 200 of the second stripe of superblock
       (0,0)
     - 0.586 ns
     - 4
     - 0.391 ns
     - the second frame, tag 0, no row dropped
   * - ``testmode``
     - the first temporal word of the third frame, which is held until the
       second frame's last result, while the third frame's first stripe is
       held until the reset
     - 0.156 ns
     - 3
     - 0.898 ns
     - the fourth frame, tag 2. The reference stream drops the third frame.
   * - ``realign3``, ``realign4``
     - the first word of block 8's temporal packet in superblock (2,1),
       which is held until blocks 0 to 7 have given their results, while
       row 1's last stripe and word 200 of superblock (3,1)'s current
       pixels are held until the reset
     - 0.781 ns
     - 3
     - 0.234 ns
     - row 2, tag 3, no row dropped, cut short by the next reset
   * - ``realign3``, ``realign4``
     - word 64 of row 1's last stripe, which is held for 50 cycles once the
       reference sender reaches it
     - 0.078 ns
     - 4
     - 0.922 ns
     - row 2, tag 3, no row dropped, cut short by the next reset
   * - ``realign3``, ``realign4``
     - word 129 of the same stripe, which is held for 3,172 cycles
     - 0.500 ns
     - 5
     - 0.500 ns
     - row 2, tag 3, no row dropped. In ``realign4`` the next reset cuts
       this short.
   * - ``realign4``
     - word 16 of row 2's first stripe, which the reference port takes once
       the streams have aligned at row 2
     - 0.352 ns
     - 3
     - 0.117 ns
     - row 3, tag 0, no row dropped
   * - ``narrow``
     - superblock 4's configuration word, which is held until 500 cycles
       after superblock 3's last result, while superblock 4's header and
       first stripe are held until the reset
     - 0.664 ns
     - 4
     - 0.391 ns
     - row 6, tag 0. The reference and command streams drop rows 4 and 5.

In the ``reset`` run, block row 0 of frame A's row 2 moves like the
line-buffer entries that the first reset leaves behind, and row 3 moves like
block row 3 of row 2 as searched after the reset. The temporal and global
vectors of these blocks lie far from their motion. A configuration word
stands before row 2, because the first reset returns the configuration to its
reset values. Frame B's configuration word (scale 2) stands before its header,
and the command port takes it while it drops to its row start after the second
reset. A second word (scale 12) stands before block 8's temporal packet in
superblock (1,0) of frame B. The command stream drops that row for its tag,
and the port must still take the word, so frame B's row 1 is searched at
scale 12.

In the realign runs every sender runs at full rate, and the holds put each
stream at a known word when each reset ends. After the first reset the
command and current-pixel streams drop 49 and 56 words to row 2 and wait
there, with their row-start words still at the senders, while the
reference stream drops at least 64 words of row 1's last stripe. The second
and third resets find the two senders at their row starts, and the ports
leave both words with them, in the first cycle after each reset too. After
the second reset the reference sender waits 3,172 cycles, long enough for a
port to drop all 1,024 current words of row 2 at one word in three cycles,
which a port that stands at its row start must not do. After each of the
first three resets the streams align at row 2 without a drop. In
``realign4`` the fourth reset comes at word 16 of row 2's first stripe,
after that alignment, and every stream drops to row 3. The command port
takes row 3's configuration word on the way, and the streams align at row 3
without a drop.

In the ``narrow`` run superblock 3 has been searched and its results taken
when the reset comes. The block holds the current pixels of superblocks 4
and 5, so the next row starts are 4 for the reference and command streams
and 6 for the current-pixel stream, whose tag reads two rows ahead. The
other two streams drop rows 4 and 5, and the command port takes the
configuration words before their headers.

Among the goals that the generator checks are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Goal
   * - ``workload``, ``backpressure``
     - At least 8 blocks of block column 0 are found only by the previous
       superblock's column 3.
   * - ``rowstart``
     - At least 8 blocks are won by the global vector while the below vector
       shares its x alone.
   * - ``ties``
     - Each of the sixteen targets of the random frame is won after exactly
       its listed predictor, and its result changes if the block skipped it
       as a repeat.
   * - ``config``
     - The results change if any configuration word that follows a header
       took effect at that header, and in two further misplaced variants.
   * - ``reset``
     - The streams align as in the table above. At least 4 results of row 2
       change if the line buffer survived the reset, and at least 4 of row 3
       change if row 3 went without row 2 above. The generator reports 19 of
       row 2's and all 17 of row 3's. Exactly one configuration word lies in
       frame B's dropped row, and at least 4 of frame B's 8 results change if
       the command port ignored it. The generator reports 7.
   * - ``testmode``
     - The reference stream drops the third frame after the second reset.
   * - ``realign3``, ``realign4``
     - The streams align as in the table above. Had the third reset moved
       the command and current streams one row on, they would align at
       row 3 with the reference stream dropping row 2. At least half of the
       results of the first row searched after the last reset change if its
       stripes carried another row's pixels.
   * - ``narrow_resets``
     - The streams align at row 6 after both resets. Had the second reset
       moved the command and current streams one row on, they would align at
       rows 5, 5 and 9. At least 8 results change if row 6's stripes
       carried row 5's pixels.
   * - ``reference_stops``, ``current_stops``
     - The streams align at the first row start after every reset, without
       a drop after the last. Moving each waiting stream one row at every
       second reset (three moves in ``reference_stops``, two in
       ``current_stops``) would pair different rows. At least 32 results
       change if the first row's stripes carried the next row's pixels.
   * - ``narrow``
     - The streams align as in the table above. At least 8 results change
       if row 6's stripes carried row 4's pixels. The generator reports 18.

For every reset the generator also checks that no configuration word lies
among the words at which a sender may stand when the reset ends, and no row
start except the last of them. The outcome therefore does not depend on how
many words the block takes in the edges before its readies fall. A port
never takes a row-start word before the alignment decides, so a sender that
waits at its row start still stands at exactly that word when the next reset
ends.

The alignment runs follow the rule of the interface specification (section
"Reset of the block alone"): a port leaves its row-start word with the
sender, in the first cycle after reset too, and only the streams furthest
behind drop a row.

The sign-off command runs at most twelve runs of a bench, and the released
cases fill them. The six alignment runs (``realign3``, ``realign4``,
``narrow``, ``narrow_resets``, ``reference_stops`` and ``current_stops``)
therefore stand in each grade's sign-off configuration as a second bench of
the same top (``[[extra_bench]]``, the locked bench with other plusargs). The
``coverage`` and ``mutants`` checks run them, and every run must pass there
with no mutant on, but the ``bench`` check, the gate-level simulations and a
release run leave them out. The step limit ECO's bench takes a list of cases
in one run, so there each alignment run follows a released run and every
check runs it.

What the bench checks
---------------------

The bench samples the ports at the rising edge of ``clk`` and drives them
after the falling edge. Once valid is high, it holds the word until it is
taken. It fails with ``BENCH FAIL`` at the first of these, and for a result
that differs it prints the decoded expected and actual fields.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Results
     - A result word differs from the model, comes after the last expected
       one of its period or of the run, is unknown, or is withdrawn or
       changed before ``result_ready`` takes it.
   * - Output timing
     - An output (the three readies, ``result_valid``, ``result_data`` or
       ``scan_out``) changes at any time other than that of a rising edge,
       or its value 0.01 of a period after an edge differs from its value
       0.98 of a period after it. In test mode an output may also change
       when ``rst_n`` does.
   * - Readies in reset
     - An input ready is high at any edge from the third at which ``rst_n``
       is low up to the second after it rises. In test mode the readies must
       be low 1/16 of a period after ``rst_n`` falls and at every edge with
       ``rst_n`` low.
   * - ``result_valid`` in reset
     - ``result_valid`` is high at any edge from the fourth at which
       ``rst_n`` is low (the second in test mode) up to the first cycle after
       reset.
   * - First cycle after reset
     - A word without a row-start marker, offered in the cycle after the
       second edge at which ``rst_n`` is high (the first in test mode), is
       not taken within three cycles. A row-start word offered there may
       wait for the alignment. The bench offers a word on every input from
       the reset's start up to this cycle, unless a hold keeps it back.
   * - Refill after alignment
     - ``ref_ready`` is low while the bench offers any of words 16 to 127 of
       the stripe at which the streams align in a period. The first read of
       a superblock is the zero vector of block 0, at window rows 32 to 47,
       so the search waits while these words arrive, and the specification's
       outcome for a stall has the refill move on at one word a cycle. The
       first 16 words may wait while the other streams reach their row
       starts.
   * - Unknown handshakes
     - ``ref_ready``, ``cur_ready``, ``cmd_ready`` or ``result_valid`` is
       unknown at an edge after the power-on reset has asserted.
   * - Progress
     - No word or result is taken for the watchdog time (4,000 cycles) while
       the block is out of reset, or the run exceeds 400 cycles a result plus
       20,000 a period.
   * - End of run
     - A result comes while the bench waits, after the last expected result,
       for every stream word to be taken and then 300 cycles more. A word
       that the block never takes ends at the watchdog.
   * - Case files
     - plan.hex lacks the magic number, holds a bad count or reset time, or a
       file does not match its checksum.

When it passes, the last line is ``BENCH PASS``.

Words taken at the first two edges with ``rst_n`` low are lost, as the
specification says, so the bench retires them unchecked and prints how many
each stream lost. In test mode the readies fall with ``rst_n``, so no word is
lost. A result taken at the first three low edges (the first in
test mode) still counts for the period that ends. The results of an
interrupted period must be a prefix of the model's results for it. The bench
then prints where each sender stands and where the plan has the streams
align, and it judges the alignment through the results that follow.

At power-on the bench offers words only after the second edge with
``rst_n`` low, and it checks outputs from the third. In test mode both start
at the first.

Throughput figure
-----------------

The ``workload`` run offers every word as soon as the block is ready, holds
``result_ready`` high and sends each stripe at one word a cycle. It prints
``FIGURE cycles_per_block`` as the cycles from the edge at which the
synchronized reset is released to the edge that takes the last result,
divided by the number of results. The specification's bound is 240.

Design review cases
-------------------

The table gives the runs that show each fix of the design review that the
bench can check.

.. list-table::
   :header-rows: 1

   * - Id
     - Run
     - What the run shows
   * - R1, R12
     - ``stall``, ``workload``
     - Late reads of the oldest stripe while a refill waits return the right
       pixels, and stalls release. The workload's figure includes them.
   * - R2
     - ``rowstart``
     - Row starts with large negative vectors read two fresh stripes.
   * - R4
     - ``reset``, ``testmode``, power-on in every run
     - Readies are low while the synchronized reset is asserted, with a word
       offered on every input.
   * - R5
     - ``reset``, ``testmode``
     - Resets in the middle of a stripe and of a command packet, with a word
       offered in the first cycle after reset.
   * - R6
     - ``backpressure``
     - Each result leaves exactly once under random ``result_ready``.
   * - R9
     - ``threshold``
     - Termination on both sides of equality.
   * - R10
     - ``config``
     - Configuration in mid-superblock applies at the next header.
   * - R13
     - ``partial``
     - Frames whose height is 48 modulo 64.
   * - R14
     - every run
     - The scoreboard checks every block of column 0.
   * - R15
     - ``rowstart``
     - The headers of rows 1 and 2 are held until 100 cycles after the row
       above's last result, so the refill runs into the next row's first
       stripe (101 words, as the bench prints) before the header frees a
       slot.
   * - R16
     - ``reset``, ``testmode`` and the six alignment runs
     - A reset in superblock (2,1), between the two words of block 5's
       temporal packet, after which all streams align at row 2. A reset with
       the reference stream a row ahead, so that the command and current
       streams drop a row and the command port takes the configuration word
       inside it, and one with it a row behind, so that it drops a row
       itself. Three and four resets while the reference sender lags, a
       current-pixel stream two rows ahead of the others, once and through a
       second reset, and five resets while the reference or the
       current-pixel sender stops.
   * - R17
     - every run, ``rst_n`` timing in ``reset`` and ``testmode``
     - Outputs change only at a rising edge, with ``rst_n`` falling 0.969,
       0.031, 0.586 and 0.156 ns after an edge and at power-on. Words taken
       at the first two low edges are lost.
   * - R18
     - ``reset``
     - Row 2's top and top-right neighbours are unavailable after the reset,
       and 19 of its results would change with a stale line buffer. Row 3
       uses row 2's vectors, and all 17 of its results would change without
       them.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every
configured run from the project root, on the RTL and on netlists, and it
measures coverage and mutants with the same runs. To run the bench alone:

.. code-block:: sh

   signoff run signoff/ime.toml --only design,bench

The bench reads its case files from tests/cases/, so you start every run from
the project root. The clock period comes from ``+period_ns`` (1.0 ns unless
given).

With the RTL and cases of this revision, the sign-off command gives these
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - Runs passing
     - 12 of 12
   * - ``cycles_per_block``
     - 135.48, against 240
   * - Line coverage
     - 99.78% (893 of 895)
   * - Branch coverage
     - 99.16% (353 of 356)
   * - Mutants caught, all modules
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20

Mutants
-------

A mutant that no run catches gets a better test. The survivors below cannot
be caught by any stream that the specification allows, so they stay.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no allowed stream exposes it
   * - 7, ``~temporal_valid`` stuck at 0 in ``take_temporal2``
       (rtl/ime_cmd_decoder.sv)
     - A second temporal word always follows its first word, which the
       decoder takes only while no packet waits. Only a second word without a
       first one would meet a waiting packet, and the specification does not
       define that stream. After a reset the decoder drops every word other
       than configuration up to a header with row start, so no such word
       reaches it.
   * - 97, ``listed_y[i] == clamp_y`` stuck at 1 for entry 8 in
       ``scan_duplicate``
       (rtl/ime_step_control.sv)
     - Entry 8 counts only when nine predictors are listed, and that happens
       only after the last predictor of a block has been checked. The term
       never decides a check.

Reset and scan simulations
--------------------------

Two short Icarus simulations of the project's own cover what the bench
cannot.

``make reset_x`` runs tests/reset_x_tb.sv on the RTL, and
``make reset_x_netlist`` on the netlist of a database (the final one unless
``CHECK_DB`` names another). The bench starts with ``rst_n`` and every data
input unknown, holds ``rst_n`` low for 8 cycles and checks at every edge from
the fourth on that ``ref_ready``,
``cur_ready``, ``cmd_ready`` and ``result_valid`` are never unknown. It then
streams a case (``threshold`` unless ``CASE`` names another folder) and fails
if the results do not arrive within 100,000 cycles. It counts the results
that equal the case's but does not judge them.

``make scan_shift`` runs tests/scan_shift_tb.sv on the netlist of the same
database at 100 MHz with ``scan_en`` and ``test_mode`` high. It shifts a
random pattern through each of the 16 chains, finds each chain's length and
polarity, and fails unless every chain holds the balanced number of flops and
the chains together hold every scan flop of the netlist.

Step limit ECO
--------------

The ECO that adds ``step_limit`` (configuration bits 18 to 16) changes the
model, the case generator and the testbench together with the RTL. make
applies its source patch from eco/ to a copy of the sources in
build/step_limit/src/, and signoff/ime_step_limit.toml runs the bench of that
copy. In the model the limit waits in the shadow configuration with the scale
and ``last_column``, and each superblock takes it at its header. A reset
returns it to 0, which allows eight steps.

Two cases in one run
~~~~~~~~~~~~~~~~~~~~

The sign-off command allows at most twelve runs, and the released bench
already has twelve. The patched bench therefore accepts a list of cases.
``+test=config,step_limit`` runs ``config`` to its normal end, then loads
``step_limit`` and runs it from its own power-on reset. ``rst_n`` falls at the
same point in the cycle as at the start of the simulation, and every counter
and check starts again, so each case behaves as in a run of its own.
``BENCH PASS`` is printed only after the last case, and a failure in the first
case ends the run before the second starts. A run that names one case behaves
exactly as on the released bench.

The runs start from the project root while the cases lie in the patched copy,
so each run of the ECO adds ``+cases=build/step_limit/src/tests/cases/``.
Without it the bench reads tests/cases/.

``step_limit`` shares a run with ``config`` because both test configuration
words and ``config`` is one of the shortest runs. The twelve runs take about
2.5 s of simulation together, and the combined run about 0.3 s of it. Note
that the second case starts with the SRAMs and the datapath registers holding
what the first case left, where a run of its own starts with them unknown.

The ``step_limit`` case
~~~~~~~~~~~~~~~~~~~~~~~

The case sends a 256 by 256 frame A and a 192 by 64 frame B, with two resets
of the block alone. Every block moves near one of the vectors (14,14),
(-14,14) and (14,-14), chosen so that its left, top and top-right neighbours
move near the other two. Its collocated vector lies 10 pixels from its motion
and its other predictors lie farther, so at scale 0 its search usually starts
at the collocated vector and runs longer than any limit. Each superblock runs
at the limit below. A word placed before block k's packet stands between the
packets of blocks k-1 and k.

.. list-table::
   :header-rows: 1

   * - Superblock
     - Limit
     - Set by the word
   * - A (0,0)
     - 5
     - before the header
   * - A (1,0)
     - 2
     - before block 7's packet in (0,0)
   * - A (2,0)
     - 7
     - after the last packet of (1,0)
   * - A (3,0)
     - 1
     - right after the header of (2,0)
   * - A (0,1)
     - 6
     - before the header
   * - A (1,1)
     - 3
     - before block 12's packet in (0,1)
   * - A (2,1)
     - 4
     - before block 4's packet in (1,1)
   * - A (0,2)
     - 0
     - none, the reset value
   * - A (1,2)
     - 3, scale 4
     - before block 10's packet in (0,2)
   * - A (2,2)
     - 4
     - before block 5's packet in (1,2)
   * - A (3,2)
     - 0
     - before block 15's packet in (2,2)
   * - A (0,3)
     - 7
     - before block 1's packet in (3,2)
   * - A (1,3)
     - 5, scale 5
     - before block 8's packet in (0,3)
   * - A (2,3)
     - 1
     - before block 3's packet in (1,3)
   * - A (3,3)
     - 6
     - before block 6's packet in (2,3)
   * - B (0,0)
     - 2
     - after the last packet of frame A, taken right after the second
       reset
   * - B (1,0)
     - 4
     - before block 9's packet in (0,0)
   * - B (2,0)
     - 3
     - before block 14's packet in (1,0)

A word of limit 2 stands before block 2's packet in A (2,1) when the first
reset comes, so the superblock that it was sent for is never searched. The
resets are these, with times after an edge of the 1 ns clock.

.. list-table::
   :header-rows: 1

   * - Reset starts after
     - ``rst_n`` falls
     - Low edges
     - ``rst_n`` rises
     - Streams align at
   * - the first word of block 5's temporal packet in A (2,1), which is held
       until blocks 0 to 3 have given their results
     - 0.781 ns
     - 4
     - 0.234 ns
     - row 2 of frame A, tag 3, no row dropped
   * - the last command word of frame A, which is held until A (3,3) has given
       12 results, while frame B's configuration word, first stripe and first
       current word are held until the reset
     - 0.391 ns
     - 3
     - 0.703 ns
     - frame B, tag 1, no row dropped

No configuration word lies between the first reset and the header of row 2,
so row 2 is searched at the reset values. The bench offers frame B's
configuration word in the first cycle after the second reset and checks that
the block takes it within three cycles.

The generator checks these goals and stops if one is missed. The variants are
computed with the model, and only the results that the bench sees whatever the
reset timing are compared (100 of the first period and 124 of the second).

.. list-table::
   :header-rows: 1

   * - Goal
     - Reported
   * - At least 4 searches are ended by each limit from 0 to 7 after a move,
       so they would have gone on.
     - 16, 30, 26, 31, 23, 17, 13 and 5
   * - At least two searches meet the limit with a center win, and two with
       early termination, in the step at which the limit ends them.
     - 21 and 3
   * - The results of a superblock change if its limit took effect one header
       early (in the superblock before), or allowed one step more or one step
       less. Limit 0 counts as eight steps, so its variants allow seven and
       nine.
     - 51 variants
   * - At least 4 results of A (0,2) change if the first reset kept the
       waiting limit of 2.
     - 14
   * - At least 4 results of B (0,0) change if the block ignored the word
       taken right after the second reset.
     - 13

The case fails on the released RTL, where the first block of A (0,0) runs
eight steps instead of five. It also fails on four faulty versions of the
ECO's RTL: the limit taken straight from the shadow register (block 5 of
A (0,0) ends after two steps, under the limit meant for A (1,0)), the limit
one step short, one step long, and the shadow register without reset (A (0,2)
ends after two steps). Seventeen single faults in the new logic (each bit of
either register stuck at 0 or 1, one of the two tests left at eight steps, a
register loaded on the wrong enable, and a reset value of 7) each fail
``step_limit``. The existing cases pass on the ECO's RTL unchanged.

With the ECO's RTL and cases, signoff/ime_step_limit.toml gives these figures
for the function checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - Runs passing
     - 12 of 12
   * - ``cycles_per_block``
     - 135.48, against 240
   * - Line coverage
     - 99.78% (901 of 903)
   * - Branch coverage
     - 99.17% (358 of 361)
   * - Mutants caught, all modules
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20

The draw holds no mutant of the new registers, and the two survivors are the
mutants 7 and 97 of the released design, described under Mutants.
