Verification
============

The testbench ``ime_tb`` (tb/ime_tb.sv) drives the four streams of
``ime_top`` from case files and checks every result word against the
reference model. The model and the cases are written from the interface
specification alone, without reference to the RTL.

Reference model
---------------

model/ime_model.py reads the three input streams exactly as the block sees
them and returns every result word: vector, SAD, block index, steps,
``sb_x`` and ``sb_y``. It decodes command packets and configuration shadows,
rebuilds each reference window from its stripes, drops words after a reset
until the next marker, and runs the predictor and diamond search of the
specification. It raises an error on a stream that the specification does not
allow, for example a line-buffer entry that would be read before it was
written, so that a case cannot rest on undefined behaviour.

To recompute the results of case folders from their streams and compare them
with their results.hex, run:

.. code-block:: sh

   python3 model/ime_model.py tests/cases/*/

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
     - ``ref_first`` and ``ref_data``, 129 bits a line
   * - currents.hex
     - ``cur_first`` and ``cur_data``, 129 bits a line
   * - results.hex
     - expected result words in order
   * - plan.hex
     - port rates, seed, watchdog, checksums of the other files, for each
       reset period its stream ends and the word after which the bench
       resets the block, and the current-pixel words that the bench holds
       back until a given number of results has been taken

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
blocks, block column 0 included, in order and exactly once.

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
     - 192 by 192 frame, row-start superblocks moving far left and up with
       global vectors of (-30,0), (-2048,-2048) and (-40,-33). In the other
       superblocks four blocks move by the global vector, and their below
       vector lies in the same column.
     - two stripes at each row start across three superblock rows, the
       ninth predictor beside an earlier one of equal x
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
     - three reset periods: a reset while word 300 of the third stripe is
       offered, a reset between the two words of a temporal packet in
       mid-superblock, and a complete restart
     - reset of the block alone with every valid high, dropping words until
       the markers, restart without the row above
   * - ``testmode``
     - ``test_mode`` held high, a reset while word 713 of the refill is
       offered, and a restart
     - reset synchronizer bypass, every input ready high in the first cycle
       after ``rst_n`` rises

The generator checks for ``workload`` and ``backpressure`` that at least 8
blocks of block column 0 are found only by the previous superblock's column 3,
and for ``rowstart`` that at least 8 blocks are won by the global vector.
It checks for ``config`` that each mid-superblock configuration word
changes the results if it took effect one superblock early, and for ``reset``
that the second period's results change if the line buffer survived the
reset. For ``ties`` it checks that each of the sixteen targets of the random
frame is won after exactly its listed predictor, and that its result changes
if the block skipped it as a repeat.

What the bench checks
---------------------

The bench samples the ports at the rising edge of ``clk`` and drives them
after the falling edge. It fails with ``BENCH FAIL`` and the decoded
expected and actual fields at the first of these:

* a result word that differs from the model, comes after the last expected
  one, or is withdrawn or changed before ``result_ready`` takes it
* an input ready that is high in any cycle with ``rst_n`` low, a quarter cycle
  after ``rst_n`` falls, or on either of the two edges before the
  synchronized reset falls (in test mode the block leaves reset as ``rst_n``
  rises)
* an input ready that is low in the first cycle after reset ends, in which
  the bench offers a word on every input
* ``ref_ready`` low while the bench offers one of the first 128 words of the
  first stripe of a reset period, or a word that the block drops before it.
  The first read of a superblock is the zero vector of block 0, at window
  rows 32 to 47, so the search waits while these words arrive. The
  specification's outcome for a stall then has the refill move on at one
  word a cycle.
* ``result_valid`` high after the first edge of a reset, or a handshake output
  that is unknown
* no transfer on any port for the watchdog time (4,000 cycles), or more
  cycles than the plan allows. The bench waits for every stream word to be
  taken after the last result, so a word that the block never takes ends
  here.

When it passes, the last line is ``BENCH PASS``. A missing or damaged case
file fails on its checksum.

A reset period starts with the words that the block must drop: the rest of
the interrupted stripe, current-pixel words without ``cur_first``, and stale
temporal words and headers, among which a configuration word must still take
effect. Results of an interrupted period must be a prefix of the model's
results for it.

Throughput figure
-----------------

The ``workload`` run offers every word as soon as the block is ready, holds
``result_ready`` high and sends each stripe at one word a cycle. It prints
``FIGURE cycles_per_block`` as the cycles from the edge at which the
synchronized reset falls to the edge that takes the last result, divided by
the number of results. The specification's bound is 240.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every
configured run from the project root. To run it alone:

.. code-block:: sh

   signoff run signoff/ime.toml --only design,bench

The bench reads its case files from tests/cases/, so you start every run from
the project root.

Mutants
-------

The sign-off command also runs every run on mutants drawn from the RTL, and a
mutant that no run catches gets a better test. The survivors below cannot be
caught by any stream that the specification allows, so they stay.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no allowed stream exposes it
   * - ``~temporal_valid`` stuck at 0 in ``take_temporal2``
       (rtl/ime_cmd_decoder.sv)
     - A second temporal word always follows its first word, which the
       decoder takes only while no packet waits. Only a second word without a
       first one would meet a waiting packet, and the specification does not
       define that stream.
   * - ``listed_y[i] == clamp_y`` stuck at 1 for entry 8 in
       ``scan_duplicate`` (rtl/ime_step_control.sv)
     - Entry 8 counts only when nine predictors are listed, and that happens
       only after the last predictor of a block has been checked. The term
       never decides a check.
   * - lost reset of ``port_count`` (rtl/ime_ref_cache.sv)
     - The count is used only while a stripe is open. The reset closes the
       stripe, and the next marked word sets the count again.
   * - ``pred & (x[3:0] == 4'd0)`` held at 0 in ``needed_slots``
       (rtl/ime_step_control.sv)
     - A predictor on a word boundary then also waits for rows of the other
       slot. That delays a search but changes no result, and the
       specification does not promise that a search moves on while the
       sender holds back a stripe.
