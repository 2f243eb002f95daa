Release 1.5
===========

Release 1.5 mends the alignment of the three input streams after a reset of
the block alone, times mode shift through the clock gates, and runs coverage
of the step limit patch in CI. The RTL change needs new base layers, so both
grades are laid out again from the same outline, floorplan, flow and limits,
and the step limit ECO of release 1.4 now runs on the new databases.

Alignment after a reset
-----------------------

Three runs, written from the interface specification, show the fault. Each
ends on the RTL of release 1.4 with the bench's watchdog:

.. code-block:: text

   realign3  BENCH FAIL: watchdog, no transfer for 4001 cycles with 112 of 176 results (test realign3, period 3, cycle 23352)
   realign4  BENCH FAIL: watchdog, no transfer for 4001 cycles with 112 of 176 results (test realign4, period 3, cycle 23698)
   narrow    BENCH FAIL: watchdog, no transfer for 4001 cycles with 64 of 128 results (test narrow, period 1, cycle 16076)

Two causes lay behind them. The aligner dropped a stream only when its tag
was exactly one behind another's, so tags two apart held every stream and
tags three apart read as one behind. And a port that reached its row start
had already taken that word and the one after it, so a reset during an
alignment lost them, and the held streams moved one row further at each
reset while a stream still dropping kept its place. In a frame one
superblock wide the current-pixel port holds two superblocks, so its next
row start stood two rows past the others' without any such reset.

The fix, in ``ime_stream_in`` and ``ime_stream_align``:

- While the streams align, a port samples the markers of the waiting word
  straight from the pins (valid, first, row start and tag, or for commands a
  header with ``row_start``) and raises its ready for one cycle only once the
  word proved not to be a row start. A row start stays with the sender. A
  port drops one word in three cycles this way.
- The aligner reads each tag against the reference stream's, as one or two
  rows ahead or one behind, and drops only the streams furthest behind. The
  slot rules keep the reference stream within one row behind and two rows
  ahead of the others, and the rule keeps both bounds through every drop.
- After alignment the ports run exactly as before.

A row start that a port takes in the first cycle after a reset, where every
ready is high, is still lost by a following reset. A series of resets while
one sender stops inside a row can therefore still move the other streams out
of the bounds, after seven resets with the reference sender stopped. The
interface says so, and no run covers it: the bench takes at most five
resets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``realign3``, ``realign4``, ``narrow``
     - watchdog, as above
     - pass (38,894, 39,426 and 29,079 cycles)
   * - the twelve released runs
     - pass
     - pass; one cycle later after power-on, ``reset`` 37,895 to 44,185 and
       ``testmode`` 12,772 to 17,994 cycles because a drop takes three cycles
       a word, ``stall`` +255 cycles as the bench's random draws move
   * - workload, cycles a block
     - 135.48
     - 135.48
   * - standard cells at synthesis
     - 32,992
     - 33,111 (15 more flops)
   * - mutants (``ci_function``)
     - survivors 7 and 97
     - survivors 7 and 97

The sign-off command allows twelve runs of a bench, and the released cases
fill them. The three new runs stand as a second bench of the same top in
each grade's configuration (``[[extra_bench]]``), which ``coverage`` and
``mutants`` run. The ``bench`` check, the gate-level simulations and a
release run leave them out. The step limit ECO's bench takes lists of cases,
so there they join the runs ``reset``, ``testmode`` and ``partial``.

Shift mode
----------

Mode shift held ``scan_en`` at 1, which is also the test enable of the 43
clock gates, and OpenSTA passes no clock edge through a gate with a constant
test enable. The project's own timing sessions and the hand-off SDC of mode
shift therefore left every flop behind a gate untimed (run
:doc:`place-dd8ab6b`: 8,907 unconstrained endpoints, 0 after). The sign-off
command times them in its own way. Shift now holds the scan flops' enable
pins and ``test_mode``, and ``scan_en`` is an input with the scan ports'
4.0 ns budget.

Trials at global route
----------------------

Both grades went to global route on commit ``bba47df``, the RTL of the fix
before the merge, from empty build folders on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (slow)
     - Hold (fast)
     - Cells
     - Time
   * - trial-groute-bba47df-1000
     - +11.4 ps
     - +12.0 ps
     - 53,218
     - 395 s
   * - trial-groute-bba47df-1250
     - -17.3 ps
     - +12.0 ps
     - 53,610
     - 453 s

The 1.25 GHz figure is the flow's own bound on the reference banks' address
pins, 48% of the period in data path, from ``u_step_control.pred_mode``,
which sign-off times against the clock. No path through the new port logic
was among the worst; ``ref_ready`` stood at +11.8 ps.

Record builds
-------------

``record-ad35608-1000`` and ``record-ad35608-1250`` are ``make signoff
SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`` (with ``GRADE=1250`` for
the second) from fresh clones of commit ``ad35608`` beside the locked
limits, with empty build folders, on 8 threads each, side by side. Each grade
took 51 and 54 minutes to its sign-off verdict, 25 of them in detailed
route. Both passed:

.. code-block:: text

   SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, ``signoff-dd6dabc``
     - 1.5, 1.0 GHz
     - 1.3, ``signoff-2f3b604``
     - 1.5, 1.25 GHz
   * - Setup, slow, func
     - +18.8 ps
     - +33.0 ps
     - +15.0 ps
     - +9.6 ps
   * - Setup, slow, shift
     - +5,706 ps
     - +5,117 ps
     - +5,758 ps
     - +5,254 ps
   * - Hold, fast
     - +0.5 ps
     - +4.0 ps
     - +3.6 ps
     - +5.6 ps
   * - Register skew, slow (flow, after detailed route)
     - 64.7 ps
     - 82.0 ps
     - n/a
     - 79.6 ps
   * - Port registers from the mean, slow (sign-off)
     - 32.6 ps
     - 46.1 ps
     - 24.1 ps
     - 28.8 ps
   * - Stage spread
     - 88.4 ps
     - 140.7 ps
     - 106.4 ps
     - 102.8 ps
   * - Standard-cell power
     - 12.7048 mW
     - 12.7134 mW
     - 15.93 mW
     - 16.1195 mW
   * - Functional cells
     - 36,413
     - 36,765
     - 36,939
     - 37,031
   * - Cell area (sign-off)
     - 5,449.3 um2
     - 5,480.2 um2
     - 5,483 um2
     - 5,495.1 um2

The 1.0 GHz grade's worst setup path is now the new marker flop of the
reference port (``ref_row_tag[1]`` to ``u_stream_ref.peek_marks[3]``), at
+33.0 ps. Shift setup is now timed to the clock gates' test enables from
``scan_en``, which the old constraints held constant.

``check_views`` failed at 1.0 GHz, on the clock-to-output arc of
``ref_ready``:

.. code-block:: text

   check_views: fail: slow ref_* clock-to-output: 2 of 2 points of 2 arcs outside 1% or 1 ps, worst ref_ready rise: model 494.50 ps, block 503.67 ps, difference -9.17 ps

The port's driver sits farther from the pin than before, and the model
carries that wire as the pin's capacitance (3.1066 fF). The check evaluated
the arc at the load outside alone (5 fF), while OpenSTA indexes it by the
whole net load:

.. code-block:: text

   Table is indexed by
     total_output_net_capacitance = 8.107

At that load the model gives 502.56 ps against the block's 503.67 ps. The
check now adds the pin's capacitance, passes on the same build (``ref_ready``
-1.11 ps, ``cur_ready`` -0.37 ps where it read -1.55 ps), and fails on a
copy of the slow model with the ``ref_ready`` rise table raised by 7 ps
(+5.89 ps, outside 1%).

The step limit ECO then stopped at its netlist stage on both grades:

.. code-block:: text

   Error: netlist.tcl, 7 eco: every copy of take_config_n is wired above M5

The ECO named the eight synthesized cells that drive its taps, and the new
RTL's netlist gives those names to other cells. ``eco/anchors.py`` now finds
each tap by its function: it simulates the grade's synthesized netlist on
256 random register and port states and compares every net with the
signal's definition in the RTL. On the netlist of release 1.2 it returns the
nine cells that release 1.4 named; on this one, nine others. Two further
stops followed and were mended: hold repair had put a hold buffer on
``scan_en`` in front of every scan enable, which the search for a signal's
copies did not follow, and at 1.25 GHz no inverter took the step count's
true value from its flop, so that bit now takes an XOR of the complements.
The ECO then ran from the same build folders, at commit ``de2eb4b`` on the
1.0 GHz grade and ``a9d08b3`` on the 1.25 GHz grade.

The rows of ``runs/signoff.csv`` come from a second ``signoff run
signoff/NAME.toml --record`` on each record build, because the first write,
in the clone, was discarded with the clone's working tree before it was
copied. Both runs gave SIGNOFF PASS with the same figures as the builds'
own sign-off (setup 0.033036 and 0.009598 ns, hold 0.004005 and
0.005599 ns).

Step limit ECO on the new databases
-----------------------------------

The first ECO builds, from the record builds' folders, routed clean in 7
rounds (1.0 GHz, at ``de2eb4b``) and 5 rounds (1.25 GHz, at ``a9d08b3``):
the guard on end-of-line spacing between an ECO net and another net, which
no build had run before, left ``routing`` passing on both. Sign-off failed
on both:

.. code-block:: text

   SIGNOFF FAIL ime_step_limit (not signed off): 27 passed; failed: frozen, electrical
   SIGNOFF FAIL ime_1250_step_limit (not signed off): 27 passed; failed: frozen, slack

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's line
     - Cause and fix
   * - ``frozen``, both grades
     - ``clock_tree | 3 changes: spare_13_2_1 ..., spare_29_2_1 ..., spare_29_2_2``
       and ``listed | 3 frozen.except names that match no change``
     - The ``[frozen]`` tables named the six spare flops that the ECO
       clocked on the databases of release 1.2. They now name the six that
       it clocks on these, the same on both grades.
   * - ``electrical``, 1.0 GHz
     - ``slew/func/SS | 17 pins over; worst spare_11_0_1/B 0.5032 ns (at
       most 0.32)``
     - The shadow register's two gates took the synchronized reset from a
       copy that already drove a long net. They now take it through one
       spare buffer beside that copy.
   * - ``slack``, 1.25 GHz
     - ``setup/func/SS | -0.011523 ns ..., u_stream_cmd.count[0]$_SDFF_PN0_/QN
       to u_cmd_decoder.header_last_column[6]$_DFFE_PP_/D; 12 of 13368
       endpoints miss``
     - The header register's three gates tapped ``take_header`` near the
       step control, and the wire loaded the buffer in front of the
       decoder's header registers with 26.3 fF. The load and hold signals
       now go through one spare buffer each.

The 1.0 GHz ECO's setup was +33.1 ps and hold +4.0 ps, as the grade's.

The second builds, at ``e73590a``, tapped the reset and the header load and
hold through a spare buffer each. The 1.25 GHz ECO routed clean in 3 rounds
and passed ``frozen`` and ``electrical``, but missed setup at its own header
register:

.. code-block:: text

   SIGNOFF FAIL ime_1250_step_limit (not signed off): 28 passed; failed: slack
   setup/func/SS | -0.012949 ns (at least 0), u_stream_cmd.count[0]$_SDFF_PN0_/QN to spare_29_2_1/D; 3 of 13368 endpoints miss

The buffer sat on the copy of ``take_header`` nearest the step control,
which comes two weak buffers after the gate (0.98 ns into the 0.8 ns cycle
plus the launch clock, against 0.70 ns at the gate's own output). The ECO
now takes the header load from a copy at most one buffer from its gate. With
a spare buffer there, the 1.25 GHz grade ran out of spare buffers for a scan
link (``no spare buffer serves scan link into spare_29_2_2 between 78.6 60.3
and 187.4 57.9 um``), so the taps of the reset and of ``take_header`` now go
through spare inverters beside their copies, with a second inverter at the
loads. The third builds run from commit ``5113ae8``: 44 spare cells and 96
nets at 1.0 GHz, 50 and 107 at 1.25 GHz. The 1.0 GHz build was stopped in
its sixth routing round for these changes, so that both grades' ECOs come
from one script.

The third 1.25 GHz build routed clean in 5 rounds and failed again:

.. code-block:: text

   SIGNOFF FAIL ime_1250_step_limit (not signed off): 27 passed; failed: slack, electrical
   setup/func/SS | -0.012259 ns (at least 0), u_stream_cmd.count[0]$_SDFF_PN0_/QN to spare_29_2_2/D; 15 of 13368 endpoints miss
   slew/func/SS | 4 pins over; worst spare_29_0_7/A 0.5692 ns (at most 0.32), spare_29_1_1/B1 0.5692 ns (at most 0.32)

On this grade the nearest pin of an early copy of ``take_header`` lies near
spare group 1, at the far side of the block from the step control, so the
inverter at the tap (``spare_01_0_8``) drives the whole way to group 29
alone. On the 1.0 GHz grade the same inverter stands in group 29 beside its
loads. The next step is to repeat that leg with spare inverters, which are
plentiful, as the scan links are repeated with buffers.

The third 1.0 GHz build routed clean in 7 rounds, with setup +31.8 ps, hold
+4.0 ps and ``frozen`` passing, and failed ``electrical``:

.. code-block:: text

   SIGNOFF FAIL ime_step_limit (not signed off): 28 passed; failed: electrical
   slew/func/SS | 4 pins over; worst _40260_/B 0.3656 ns (at most 0.32), _40319_/A1 0.3655 ns (at most 0.32)

The reset's inverter at the tap came from spare group 1, because group 11's
inverters near the decoder were taken, so a long wire hung on the tapped
copy of the synchronized reset and slowed its released loads. Both grades'
ECOs therefore need the tap's inverter beside the copy and the long leg
repeated, and neither is signed off on the new databases.

The fourth builds, at ``aa1ad0c``, put each tap's inverter in the group
nearest a pin of the copy and repeated long legs with spare inverters. The
1.0 GHz ECO routed clean in 9 rounds and failed again:

.. code-block:: text

   SIGNOFF FAIL ime_step_limit (not signed off): 27 passed; failed: slack, electrical
   setup/func/SS | -0.037505 ns (at least 0), u_stream_cmd.count[0]$_SDFF_PN0_/QN to spare_11_2_2/D; 1 of 13368 endpoints miss
   slew/func/SS | 10 pins over; worst _39889_/A1 0.326 ns (at most 0.32), _39883_/A1 0.326 ns (at most 0.32)

The miss is on the configuration take into the shadow register. The reset's
tap came from a copy 173 um away through six inverters and took group 11's
inverters near the decoder, so the shadow's load and hold inverters came
from group 13, 23 um from their loads. The slew misses lie on released
loads of a tapped net (0.326 ns against 0.32 ns) and were not traced. The
1.25 GHz build was stopped
in its eleventh routing round to land this work. The taps need another
approach, such as spare NAND2 or NOR2 gates with their inputs joined as inverters
near the decoder, or the shadow register's load gates placed where the
copies are.

Fifth builds: the ECO signed off
--------------------------------

The record builds were made again on a new machine from commit ``6fd93e3``
(``make signoff`` and ``make signoff GRADE=1250`` in fresh clones, empty
``build/``, 8 threads, side by side). The flow's inputs are those of ``ad35608``, and these runs
compared their figures with the record: SIGNOFF PASS with 29 checks passed on each grade,
``record`` among them (16 of 16 items passed), every own check and the
hand-off checks passing. They are runs ``signoff-6fd93e3-1000`` and
``signoff-6fd93e3-1250``.

On these databases the ECO was first judged without routing. For each
change of ``eco/step_limit.tcl`` the netlist stage ran in seconds, and a
timing session read the record build's extracted parasitics for every net
that the ECO leaves alone and the placement estimate for the nets that it
touches. That showed the causes of the fourth builds' failures:

- The copy of ``take_config`` that reaches the decoder is one net of about
  115 um from a BUFx5 near the command port to the decoder's registers.
  The fourth builds hung the shadow register's load gates on it: its worst
  estimated slew went from 189 to 340 ps, and the decoder's own
  configuration registers lost 70 ps of slack.
- The shadow register's load took ``take_config`` through a NAND2 and an
  inverter, three gates from the flop.
- The header register, put beside the gate of ``take_header``, lay on the
  1.25 GHz grade at the far side of the block from the step control, and
  the step control's ``issue_count`` registers, behind the search decision
  that reads it, missed setup by 108 ps in the estimate.

Commit ``1b25682`` changed the script accordingly: every released signal is
tapped through a spare inverter beside its copy; ``take_config`` comes from
an inverter on its complement, which an inverter among the decoder's
registers gives; the shadow flop's AOI22 takes it directly, with the data
and hold terms formed with the reset ahead; the header register stands
beside the step control, and ``take_header`` and its complement each reach
it one inverter after an early copy. In the estimate the new registers had
+63 ps (1.0 GHz) and +33 ps (1.25 GHz) of setup slack, no released
endpoint moved, and no tapped net's estimated slew passed 240 ps.

The fifth builds ran ``make signoff_grade ECO=step_limit`` (and
``GRADE=1250``) in the clones of the runs above, on 8 threads, side by
side. Each used 58 spare cells for 117 nets and routed clean in 7 rounds.
Each sign-off passed every check but ``record``, for which the
configuration had no row yet. ``signoff run --record`` on the same builds
then gave:

.. code-block:: text

   SIGNOFF PASS ime_step_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime_1250_step_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz ECO
     - 1.25 GHz ECO
   * - Setup at SS, func (sign-off)
     - +32.4 ps, ``ref_row_tag[1]`` to a marker flop (the grade's +33.0)
     - +10.5 ps, ``u_stream_cmd.count[0]`` to ``header_last_column[6]`` (the grade's +9.6)
   * - Setup into the six new flops, own session with sign-off's SS parasitics, no OCV derate
     - +51.5 ps (shadow), +149.0 ps (header)
     - +36.8 ps (shadow), +28.0 ps (header)
   * - Hold at FF, both modes (sign-off)
     - +4.0 ps, as the grade
     - +5.5 ps
   * - Shift setup at SS (sign-off)
     - +5,116 ps
     - +5,256 ps
   * - Worst slew at SS
     - 0.290 ns of 0.32, a released pin
     - 0.281 ns of 0.32, the input of a tap's inverter
   * - ``frozen``
     - 15 of 15; no cell added, removed, resized or moved; 123 nets rerouted; M6 to M9 and V5 to V9 unchanged
     - 15 of 15; the same, 129 nets rerouted
   * - Own checks
     - 10 of 10; ``check_spares``: 58 spares used in 19 groups, 12 groups whole
     - 10 of 10; 58 spares used in 22 groups, 9 groups whole
   * - Hand-off checks
     - ``check_views`` and the hand-off SDC checks pass
     - the same

The run without ``--record`` took 618 s of sign-off on the 1.0 GHz build.
The reset's tap on the 1.0 GHz grade starts at spare group 14, at the far
side of the block, and crosses it through five inverters, because every
copy of the synchronized reset near the decoder is wired above M5, which
the ECO may not change; it met timing with room.

Each build's own ECO reports passed as well. ``eco/hold_moved.tcl`` found
369 (1.0 GHz) and 535 (1.25 GHz) of the about 4,300 endpoints within 20 ps
of zero hold slack moved by 0.05 ps or more, and the ECO's worst hold slack
in the project's session 3.86 ps and 4.62 ps. ``eco/workload_steps.py`` ran
the workload on the patched RTL at step limits 0, 4 and 2: 135.48, 132.64
and 121.47 cycles a block, the bench passing each time.
``eco/mask_diff.py`` found 9 layers changed on each grade, M1 to M5 and V1
to V4, and the base layers, V0 and M6 to M9 with V5 to V9 unchanged
(``runs/record-1b25682-masks.txt``). The pictures
``runs/record-1b25682-1000-eco.png`` and ``runs/record-1b25682-1250-eco.png``
show the ECO's wiring and spare cells, generated by ``eco/image.py``.

``eco/drc_windows.py`` counts the windows of 10 um that hold the ECO's
wiring: 108 at 1.0 GHz and 104 at 1.25 GHz. Sign-off's draw, the same in
both runs of each build, checked 36 and 34 of them. ``signoff run --only drc
--seed N`` with its own ``--out`` passed for seeds 11 and 12 on the 1.0 GHz
build and seed 11 on the 1.25 GHz build, which brought the counts to 75 of
108 and 51 of 104 (``runs/record-1b25682-drc-windows.txt``). The further
seeds were stopped, to leave the cores to the closing runs; the other
windows are unchecked.

Closing runs
------------

Runs ``signoff-a606272-1000`` and ``signoff-a606272-1250`` are ``make
signoff`` (and ``GRADE=1250``) from fresh clones of commit ``a606272``,
which records the ECO's figures, with an empty ``build/``, on 8 threads,
side by side. Each built the grade and then its ECO:

.. code-block:: text

   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ime_step_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ime_1250_step_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 16 of 16 items in each, the ECOs' setup and hold slack
equal the record builds' (+32.4 and +4.0 ps; +10.5 and +5.5 ps), and the
ten own checks, ``check_views`` and the hand-off SDC checks passed for all
four. The release runs (``signoff run --release``) were not made.
