Rankweil-IME specification
==========================

Rankweil-IME is the integer motion-search engine of a low-power AV1 encoder.
It takes one 64x64 superblock at a time, finds a full-pel vector for each of
its sixteen 16x16 blocks against a 128x128 reference window, and sends one
result word a block to mode decision. The block is flat, implemented in ASAP7
and closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The search follows the predictor and early-termination scheme of "3-Tier
Dynamically Adaptive Power-Aware Motion Estimator for H.264/AVC Video
Encoding" (sections 3.2.2 and 3.2.4), reduced to one operating level: a fixed
set of nine predictors, a small diamond refinement, and a stop test against
the zero-vector SAD. What the ports see and the exact search are defined in
:doc:`interface`. The floorplan, clock tree, power grid and constraints are in
:doc:`physical`.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, and one reset, ``rst_n``. Both edges of the
reset pass through the two-stage synchronizer ``ime_reset_sync``, whose flops
have no asynchronous clear, so no output of the block moves between clock
edges. Control registers take the synchronized reset synchronously. Datapath registers have no reset, and a valid bit travels with
them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 1
     - 1

Every flop except the two synchronizer stages is a scan flop, stitched into
16 chains. Clock gates are the kit's integrated clock-gating cell behind the
wrapper ``ime_clock_gate``, with the test enable on ``scan_en``. In test mode
the synchronizer is bypassed, so the tester owns the reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Role
   * - ``ime_stream_in``
     - 1
     - port flops and skid buffers for the reference, current and command
       ports
   * - ``ime_cmd_decoder``
     - 1
     - packet decoding and shadow configuration
   * - ``ime_cur_buffer``
     - 1
     - writes and reads of the two current-superblock SRAMs
   * - ``ime_ref_cache``
     - 1
     - refill writes, stripe-loaded tracking and the stall
   * - ``ime_row_aligner``
     - 2
     - one for each row parity: orders the words of a row and shifts 32
       pixels down to 18
   * - ``ime_sad_lane``
     - 4
     - one for each diamond point: absolute differences, adder tree and
       accumulator
   * - ``ime_step_control``
     - 1
     - predictors, median and clamping, candidate sequencing, bank addresses,
       comparison, early termination and step count
   * - ``ime_line_buffer``
     - 1
     - vectors and SADs of the block row above, in ``u_line``
   * - ``ime_result_port``
     - 1
     - result formatting and the output register

Memories
--------

All seven memories are single-port SRAM macros with one cycle of read latency,
behind the wrappers ``ime_sram_256x128`` and ``ime_sram_256x64``. The only
timing view of the macros is typical (218 ps clock to data), so sign-off adds a
10% derate to them.

.. list-table::
   :header-rows: 1

   * - Instances
     - Words x bits
     - Holds
     - Address
   * - ``u_cur_even``, ``u_cur_odd``
     - 256 x 128
     - rows of one parity of the current and next superblock
     - slot, row/2, word column
   * - ``u_ref_ee``, ``u_ref_eo``, ``u_ref_oe``, ``u_ref_oo``
     - 256 x 128
     - the reference window, banked by row parity and word-column parity
     - row/2, physical word column/2
   * - ``u_line``
     - 256 x 64
     - vector and SAD of block row 3, one entry for each frame block column
     - block column

The sizes follow from the window and the frame. The window is 128 x 128 pixels,
which is 1,024 words of 16 pixels, or four banks of 256. Two superblocks of
current pixels are 512 words, or two banks of 256. The line buffer holds 256
block columns, which covers frames up to 4,096 pixels wide.

Columns of the window are stored modulo 8 words, so the stripe that the next
superblock needs (64 columns) overwrites the oldest one. The window holds
exactly the two stripes in use and no spare. A read and a write never meet on
one bank in a cycle: the search has priority, and a stalled search reads
nothing, so the refill always moves on.

Search sequence
---------------

A block first scores its nine predictors, each in 8 cycles of reads through
one lane, back to back, and skips a predictor that equals an earlier one
after clamping, because the earlier one wins the tie. A diamond step then scores the four points around the
center in one pass over the 18 reference rows from y-1 to y+16, two rows a
cycle (one from each row parity), so in 9 cycles of reads. Each lane takes the
rows of its own point. A step needs the 18 pixels from x-1 to x+16 of each row.
Where x is a multiple of 16 they span three words, and the left point is then
scored in a second pass of 8 cycles.

The parameter ``ROWS_PER_CYCLE`` sets how many block rows a lane takes in a
cycle. It is 2. At 1 a typical block needs about 234 cycles before any stall,
which leaves no margin on the 240-cycle average, so 1 would be a change of
architecture.

The step loop
-------------

The loop is nine cycles, from the cycle in which the last row-pair address of a
step is on the bank pins to the cycle in which the new center is in its
register. It cannot be pipelined deeper, because the next step's addresses
depend on the new center. Register names carry the stage name, so that the
timing reports can be grouped by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register prefix
     - Work
   * - 1
     - ``s1_addr``
     - row counter and center to bank addresses, captured by the SRAMs
   * - 2
     - ``s2_read``
     - SRAM access, word ordering and the shifts by 8 and 4
   * - 3
     - ``s3_align``
     - shifts by 2 and 1, row-parity pairing and the subtractions
   * - 4
     - ``s4_diff``
     - absolute values and the first carry-save levels
   * - 5
     - ``s5_tree1``
     - carry-save levels
   * - 6
     - ``s6_tree2``
     - carry-save levels down to two 13-bit vectors
   * - 7
     - ``s7_acc``
     - carry-propagate add into the 16-bit lane SAD
   * - 8
     - ``s8_cmp``
     - pairwise compares of the center and the four points
   * - 9
     - ``s9_center``
     - tie-ordered select, termination test, new center, SAD and step count

Every stage's worst setup slack must lie within 150 ps of the worst stage's.
The SRAM access alone takes about 240 ps of stage 2 with its derate, so the
loop has slack to spare and the task is balance. Stages are rebalanced from
placed timing, never by adding a tenth stage.

The stall is applied where addresses are issued, never as an enable on lane
flops. Bubbles travel as valid bits, and each stage's valid drives that
stage's clock gate. The aligner's shift select, the word-order select, the
row-parity pairing select, the aligned first row and the current-row registers
are replicated by hand, so that no datapath register drives more than 24
sinks after route.

Throughput
----------

At 4K and 60 frames a second against two references, the engine searches
240 x 135 blocks x 60 x 2, or 3.89 million blocks a second. At 1.0 GHz that
is 257 cycles a block. The specification asks for an average of at most 240
on the sustained workload, which leaves about 7% for frame gaps. The
figures below are upper bounds, since a block skips repeated predictors.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - nine predictors
     - at most 72 of reads and 9 of loop latency
   * - one diamond step
     - 9 of reads and 9 of loop latency
   * - second pass (x a multiple of 16)
     - 8
   * - refill stall
     - 0 to about 480 a superblock, up to 30 a block
   * - row start (two stripes)
     - about 1 a block at 3,840 pixels wide
   * - typical block, three steps
     - about 150, or 165 to 180 with the stall
   * - worst block, eight steps
     - about 235, plus stalls and second passes

Refill and current-pixel writes go into the read gaps of the loop latency. The
fetch engine is taken to send a released stripe at one word a cycle. The refill
stall is the main risk to this budget, and a write buffer that fills all four
banks in one read gap is the first remedy if the workload misses it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clock
     - 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - uncertainty
     - 30 ps setup, 10 ps hold
   * - scan shift
     - 100 MHz
   * - reference port (north)
     - 650 ps input and output delay
   * - current-pixel and command ports (west)
     - 450 ps
   * - result port (east)
     - 400 ps
   * - outline
     - about 1.5 to 1, 54% starting utilization
   * - routing
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - 2% a rail, with 4 mW for each 256 x 128 SRAM and 2 mW for the
       256 x 64
   * - threshold voltage mix
     - SLVT on at most 28% of cells
   * - step loop
     - nine cycles
   * - datapath register fan-out
     - at most 24 sinks after route
   * - stage balance
     - every loop stage's worst setup slack within 150 ps of the worst's
   * - throughput
     - at most 240 cycles a block on the sustained workload

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The outline was sized
then from the synthesized netlist (4,436 um2 of standard cells and 9,129 um2 of
macros) at 54% starting utilization and 1.5 to 1, and is fixed from then on in
``flow/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - die
     - 198.342 x 133.650 um, 26,508 um2
   * - core
     - 194.022 x 129.330 um, 25,093 um2, inset 2.16 um on every side
   * - starting utilization
     - 54.06%

A later change to the RTL needs a reason from a report, a review or a failing
test, and keeps this outline. These changes were made after freeze.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The lanes' stage registers are declared as packed arrays
     - The sign-off command's RTL check paired 656 registers wrongly by their
       bit names
   * - ``header_row_start`` has three copies
     - It drove 25 sinks after route, against the limit of 24
   * - Both edges of ``rst_n`` are synchronized
     - Review case R17
   * - Row tags, row-start flags and the stream alignment after reset
     - Review case R16, which adds four input ports
   * - Ports read a word's markers before they take it while the streams
       align, tags are read against the reference stream's, and only the
       streams furthest behind drop
     - Review case A1 and the failing runs ``realign3``, ``realign4`` and
       ``narrow``. Both grades were laid out again, with the same outline
   * - The input readies are low out of reset, so no port takes a row-start
       word before the alignment decides, and the held row start with its
       logic is removed
     - Review case A1: a row start taken in the first cycle after a reset
       was lost at the next reset, so repeated resets during an alignment
       moved the streams apart. Failing runs ``narrow_resets``,
       ``reference_stops`` and ``current_stops``. Both grades were
       laid out again, with the same outline


Step limit ECO
--------------

With the base layers of both grades frozen, a metal-only ECO added
the configuration field ``step_limit`` in bits 18 to 16 of the configuration
word, so that a faster encoder preset can end the diamond refinement after
fewer steps. The value 0 means eight steps, as before, and 1 to 7 mean at most
that many. It is 0 after reset, waits in a shadow register and takes effect at
the next superblock header that the decoder reads, like ``scale``. The
result's step count gives the steps run. :doc:`interface` defines the field.

The released RTL, bench and cases are unchanged. The ECO's RTL, model, case
generator and bench are the patch ``eco/step_limit.patch``, which make applies
to a copy of these sources. Its registers are the 3-bit shadow register
``pending_step_limit`` and the 3-bit header register ``header_step_stop``. The
header register takes the limit minus one, modulo 8, which is the step count
at which the limit ends the search, and the test ``s9_center_steps[2:0] ==
header_step_stop`` replaces the test of ``steps_next`` against 8. A limit of 0
gives 7, so the search still ends after eight steps. Keeping the subtraction
ahead of the header register leaves the step loop one XOR deeper than before
instead of an adder and a compare deeper. The released databases ignore bits
18 to 16. The ECO is built from spare cells and routed in metal below M6 only,
as :doc:`physical` describes.
