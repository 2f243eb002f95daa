Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below is a concrete case that breaks the plan, with the fix that the
specification now carries and the test or run that must show the fix holds.
Severity S means the block would miss a requirement or compute a wrong
result. Minor means a corner case or an unspecified outcome. Rows G1 to G4
review the plan's 1.25 GHz grade of the released block, rows E1 and E2
its metal-only ECO that adds the step limit, and row A1 the alignment after
a reset, which failed after release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 6 30 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R1
     - The banks hold exactly the 128x128 window. A refill written in the read
       gaps of superblock n overwrites the oldest stripe while block 12 still
       reads it (a predictor with x = -8 reads columns X-9 to X+8). Holding
       the refill back instead stalls the first blocks of the next superblock
       by up to about 480 cycles, which the first cycle budget left out.
     - S
     - The window is columns X-32 to X+95. The oldest slot is freed only
       after the superblock's last read, and ``ref_ready`` stays low until
       then. A new stripe arrives top row first, rows are counted at the bank
       write, and a read waits only on rows not yet written. The stall is in
       the cycle budget.
     - Bench run ``stall`` (late reads of the oldest stripe with a refill
       offered), run ``workload`` (cycles per block with stalls)
   * - R2
     - At the first superblock of a row both stripes are stale, because the
       window moved down 64 rows, but only one is reloaded. Block 0 with a
       global vector of (-30, 0) reads the previous row's pixels.
     - S
     - A header with ``row_start`` frees both slots and takes two stripes
       (1,024 words). The sender edge-extends pixels outside the frame.
     - Bench run ``rowstart``
   * - R3
     - With one block row a cycle, predictors take 153 cycles and a step 27,
       so a typical three-step block needs 234 cycles before any stall.
     - S
     - Two rows a cycle is required for the 240-cycle average. One row a
       cycle would be a change of architecture with its own review.
     - Cell count at trial synthesis at both settings, ``cycles_per_block``
       of run ``workload``
   * - R4
     - ``rst_n`` falls before an edge while ``cmd_valid`` and ``cmd_ready``
       are high. A ready flop clears only at that edge, so the sender retires
       the word and the skid buffer loses it.
     - S
     - Each input ready is ANDed with the synchronized reset, which asserted
       asynchronously at first. R17 made it synchronous, and the
       specification now says that a word accepted before the readies fall
       is lost, which the alignment after reset (R16) makes harmless.
     - Bench run ``reset``, which checks every ready while the synchronized
       reset is asserted
   * - R5
     - A reset at refill word 300 restarts the word counter, so every later
       word lands 300 places off and nothing realigns it. A reset between the
       two words of a command packet makes the second word read as a header.
     - S
     - ``ref_first`` and ``cur_first`` mark stripes and superblocks, and every
       command word has a type. After reset each port drops words until its
       marker, and the search resumes at a header with ``row_start``.
     - Bench run ``reset``, with a word offered in the first cycle after reset
   * - R6
     - ``result_ready`` captured in a flop sends a word twice when ready stays
       high for two cycles, and advancing on the delayed ready loses one when
       ready falls.
     - S
     - ``result_ready`` is not registered. It enables the output register
       directly, which leaves 570 ps for about 65 loads.
     - Bench run ``backpressure``, each result exactly once and in order
   * - R7
     - One stage per function gives estimated stage slacks from about 400 ps
       to 750 ps, a spread near 300 ps against the 150 ps limit.
     - S
     - Shift levels move into the read stage, the adder tree is split over
       stages 4 to 7, and compare and select are split. Stage registers carry
       the stage name, and stages are rebalanced from placed timing, never by
       a tenth stage.
     - Per-stage slack report after placement and route, loop-length
       assertion in the RTL
   * - R8
     - The word-order select drives 256 muxes in each aligner, the row-parity
       pairing select up to 288, and the aligned first row 13 to 25 pins a
       bit. Each passes 24 sinks.
     - S
     - These selects, the shift select and the current-row registers are
       replicated by hand.
     - Fan-out report after placement and route
   * - R9
     - Early termination computed as (zero SAD x scale) >> 4 rounds down.
       With zero SAD 100, scale 9 and best 56 the requirement stops
       (56 < 56.25) but the rounded test runs another step.
     - minor
     - The test is 16 x best < zero SAD x scale at 24 bits.
     - Bench run ``threshold``, both sides of equality
   * - R10
     - A configuration packet between blocks 6 and 7 changes the scale at a
       point that depends on how far the decoder has run ahead.
     - minor
     - Configuration goes to shadow registers and applies at the next
       superblock header.
     - Bench run ``config``
   * - R11
     - With ``scan_en`` held at 1 in the flow, the timer passes no edge
       through the clock gates, so shift-mode hold behind them is never
       repaired.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off modes hold them, and mode ``shift`` holds the scan flops'
       enable pins instead of ``scan_en``, so that the clock passes the gates.
     - Sign-off hold in mode ``shift`` at the fast corner, with every scan
       flop behind a gate timed and no endpoint unconstrained
   * - R12
     - The last word of a stripe counted as loaded at the port, while its
       write waits for a read gap, lets reads in the next nine cycles return
       old pixels.
     - minor
     - Rows are counted at the bank write enable.
     - Bench run ``stall``
   * - R13
     - A 2160-line frame ends with a superblock row of three block rows, and
       the header had no height, so the engine would search below the frame.
     - minor
     - The header carries the valid block rows and columns. Blocks outside
       the frame are not searched and give no result.
     - Bench run ``partial``
   * - R14
     - The left predictors of block column 0 come from the previous
       superblock's column 3, which the line buffer does not hold.
     - minor
     - Four registers keep them.
     - Scoreboard on every block of column 0, in every run

One reported fault was not taken. It read the bench notes as recording only a
figure named ``cycles``, so that ``cycles_per_block`` would be ignored. The
sign-off command records every figure that the bench prints under its own
name, and the specification bounds ``bench_cycles_per_block`` at 240, so no
change was made.

Second review
-------------

A second review worked cases through the plan after the RTL freeze. Each case
below held for the plan as first written. The specification now carries the
fix, and a change to the RTL after freeze that a case called for is named in
the fix column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 6 30 21

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R15
     - At the end of a 3840-pixel row the oldest slot is freed after the last
       search read, and the next row's first stripe starts to arrive before
       its row-start header. Under a mapping of stripes to slots by column,
       it belongs in the other slot, and the header then frees both slots and
       waits for 1,024 words, of which about 100 have already gone.
     - S
     - Stripes take the slots in arrival order, and each superblock reads its
       window from the slots that its stripes took. The row-start header
       frees only the slot of the row's last stripe. The RTL already worked
       this way, and the specification now states it.
     - Bench run ``rowstart``, with the header held back while the stripe
       loads
   * - R16
     - After a reset in mid-row with the senders still running, each input
       port resumes at its next stripe or superblock, and the command port at
       the next row start. The streams then resume at different superblocks
       and never realign, because the markers did not identify a row.
     - S
     - Row-start flags and 2-bit row tags travel with ``ref_first``,
       ``cur_first`` and the header. After reset each stream drops to its
       next row start, and a stream whose tag is one behind drops a further
       row. RTL changed after freeze.
     - Bench run ``reset``, with a mid-row reset and a stream one row ahead
   * - R17
     - The reset asserted asynchronously, and the input readies were ANDed
       with it, so ``ref_ready`` could fall inside the setup window of a
       neighbour that is not in reset, and ``result_valid`` could go
       metastable.
     - S
     - Both edges of ``rst_n`` pass through the two-flop synchronizer, which
       has no asynchronous clear, so every output changes only after a clock
       edge. Words accepted before the readies fall are lost. RTL changed
       after freeze.
     - Bench assertion in run ``reset``, with ``rst_n`` falling at any point
       in the cycle, and sign-off's crossings check
   * - R18
     - A reset in mid-row leaves the line buffer holding vectors of two
       different rows, so the first row searched after the reset would take
       top predictors that depend on the cycle of the reset.
     - minor
     - The top and top-right neighbours of the first row searched after a
       reset are not available. The RTL and the model already did this.
     - Bench run ``reset``, scoreboard on the first and second rows after
       the reset
   * - G1
     - The refill input path took 301 ps (350 ps budget, +18.8 ps slack) on
       release 1.2. At 0.8 ns with a 520 ps budget 250 ps remain, -51 ps.
       Under the absolute 650 ps only 120 ps remain, -181 ps, because the
       route across the die does not shrink. SLVT on the inserted cells does
       not obviously recover 51 ps. ``ref_ready`` loses 70 ps the same way.
     - S
     - The grade assumes a full two-entry valid/ready relay slice on the
       chip's refill route, stated in the integration notes, so the budget
       stays at 65% of the period. The 301 ps is where repair stopped at
       1.0 GHz, not the least the path can take, so its parts are read at
       placement and global route and fixed at their cause. Three missed
       attempts list the grade as not signed off.
     - Placed and global-route timing of every port class at 0.8 ns
       (``scripts/path_classes.tcl``, trials ``trial-1250-a`` to
       ``trial-1250-f``), and the grade's sign-off run
   * - G2
     - Power rises from 38.7 to 49.0 mW on the same straps (1.27 times the
       current), so static drop stays under 2% only if the released drop is
       under 1.58%.
     - S as reported, none in fact
     - The released drop is 0.73% (5.1 mV), about 0.93% scaled. Figure added
       to the plan, grid unchanged.
     - The grade's sign-off IR check with 5.0 and 2.5 mW per SRAM
   * - G3
     - Repair to 12 ps with up to 13.1 ps of shift leaves a path at -1.1 ps.
       A Vt swap after hold repair shortens fast paths further.
     - minor
     - The grade starts at a 20 ps margin, chooses it again from its own
       shift, repairs hold after the last Vt swap and reads the loop stages
       after hold repair.
     - ``make hold_shift GRADE=1250`` on the grade's record run, and its
       sign-off hold at the fast corner
   * - G4
     - Every port budget moves with the period, but the plan named only the
       refill data for the integration notes.
     - minor
     - The notes list every changed budget: ``ref_*`` 130 ps, ``cur_*`` and
       ``cmd_*`` 90 ps, ``result_*`` 80 ps, readies included.
     - Integration notes, section on the 1.25 GHz grade
   * - E1
     - The ``[frozen]`` table of the step limit ECO kept ``base_layers``,
       ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, none of which
       compares wires. The clock tree routes on M4 to M7, and the router moves
       clock trunks, so a route that shifts one M6 segment of a trunk passes
       the frozen, routing and floorplan checks while the M6 and V5 masks
       would have to be remade.
     - S
     - Both ECO configurations set ``layers = ["M6", "M7", "M8", "M9",
       "V5", "V6", "V7", "V8", "V9"]`` under ``[frozen]``, with ``start`` at
       the grade's released ``final.odb``. The ECO routes only its own nets,
       on M2 to M5, with every other wire held as a special wire.
     - Sign-off's ``frozen`` check of ``ime_step_limit`` and
       ``ime_1250_step_limit``
   * - E2
     - The chains hold 388 (nine) or 387 (seven) flops in release 1.2, and the scan check
       accepts lengths within one of each other. The three shadow flops near
       the decoder have one nearest chain, which would reach 389 to 391 and
       fail the check, and a spare flop placed inside a gated run adds links
       between clock gates.
     - minor
     - The six flops go into six different chains: every chain of the
       shortest length, and the nearest chains one flop longer where those
       are too few (four of 387 in release 1.6). Each goes beside an ungated
       flop, or between two clock gates' flops in a chain with no ungated
       flop. The scan checks count a spare flop that drives a net as a scan
       flop.
     - ``scan_shift`` and ``check_floorplan`` on the ECO databases
   * - A1
     - R16's alignment dropped a stream only when its tag was one behind
       another's, and a held port had taken its row-start word. A reset
       during an alignment, while the reference sender lags, loses the
       command and current-pixel row starts and moves those streams a row
       further at each reset, so tags end up two or three apart: the block
       waits for good or pairs rows four apart. In a frame one superblock
       wide the current pixels stand two rows ahead of the other streams
       without any such reset, and the block waits for good. With every
       ready high in the first cycle after reset, a row start taken there
       was lost at the next reset, so repeated resets during an alignment
       moved the waiting streams a row at every second reset.
     - S
     - A port reads a word's markers before it takes it and leaves its row
       start with the sender. Tags are read against the reference stream's,
       which the slot rules keep within one row behind and two rows ahead
       of the others, and only the streams furthest behind drop. Every input
       ready is low out of reset, so no port takes a row-start word before
       the alignment decides, in the first cycle after reset too, and a
       reset during the alignment moves no stream. RTL changed after freeze,
       twice.
     - Runs ``realign3``, ``realign4`` and ``narrow``, which fail on the
       RTL of R16's rule, and ``narrow_resets``, ``reference_stops`` and
       ``current_stops``, which fail where the ready flops reset high
