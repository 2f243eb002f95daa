Release 1.4
===========

Release 1.4 adds the configuration field ``step_limit`` to both grades by a
metal-only ECO through the spare cells of release 1.2. The released grades
stay as they are: their RTL, bench, cases, flow scripts, limits and builds do
not change, and make still rebuilds their databases byte for byte. The ECO's
own RTL, model, case generator, case and bench are the patch
``eco/step_limit.patch``. Its gate-level patch, routing, splice and checks
are the scripts in ``eco/``, run by ``make signoff`` after the grade.

This record gives the trial builds, the record builds of commit ``fcb1981``
and the rounds that failed. The ECO is not yet signed off: both record
builds failed sign-off's ``routing`` check on one end-of-line spacing each
(round E below), and the record, closing and release runs are still to be
made for both grades from a commit with the fix.

Gate-level patch
----------------

The patch uses 41 spare cells on each grade: 24 for the logic, the same on
both, and 17 BUFx4f on long wires. At 1.0 GHz one buffer starts a data tap
and 16 carry the scan links; at 1.25 GHz three start or repeat data taps and
14 carry the scan links. The groups near the command decoder are 11 and 23
on both grades; near the step control they are 26 and 27 on the 1.0 GHz
grade and 26 and 29 on the 1.25 GHz grade, because the script takes the
nearest group by query and the grades' placements differ. The table is the
1.0 GHz grade's, from the record build ``record-fcb1981-1000``
(``build/ime_step_limit/reports/eco_spares.txt``, written by
``eco/netlist.tcl``); the 1.25 GHz grade's is
``runs/record-fcb1981-1250-eco-spares.txt``.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Group
     - Master
     - Use
   * - ``spare_11_0_1``
     - 11
     - NAND2x1
     - shadow load, inverted
   * - ``spare_11_0_2``
     - 11
     - NAND2x1
     - shadow hold, inverted
   * - ``spare_11_0_7``
     - 11
     - INVx2
     - shadow load
   * - ``spare_11_0_8``
     - 11
     - INVx2
     - shadow hold
   * - ``spare_11_2_1``
     - 11
     - SDFHx1
     - shadow bit 0
   * - ``spare_11_1_1``
     - 11
     - AOI22x1
     - shadow bit 0 load
   * - ``spare_11_2_2``
     - 11
     - SDFHx1
     - shadow bit 1
   * - ``spare_11_1_2``
     - 11
     - OAI22x1
     - shadow bit 1 load
   * - ``spare_23_2_1``
     - 23
     - SDFHx1
     - shadow bit 2
   * - ``spare_23_1_2``
     - 23
     - OAI22x1
     - shadow bit 2 load
   * - ``spare_11_1_5``
     - 11
     - BUFx4f
     - shadow bit 2 data, buffer at the tap
   * - ``spare_26_2_1``
     - 26
     - SDFHx1
     - header bit 0
   * - ``spare_26_2_2``
     - 26
     - SDFHx1
     - header bit 1
   * - ``spare_27_2_1``
     - 27
     - SDFHx1
     - header bit 2
   * - ``spare_26_1_3``
     - 26
     - XOR2x1
     - bit 0 differs
   * - ``spare_26_1_4``
     - 26
     - XNOR2x1
     - bit 1 differs
   * - ``spare_27_1_3``
     - 27
     - XOR2x1
     - bit 2 differs
   * - ``spare_26_tie0``
     - 26
     - TIELOx1
     - constant input of _41384_
   * - ``spare_11_1_4``
     - 11
     - XNOR2x1
     - limit minus one, bit 1
   * - ``spare_23_0_7``
     - 23
     - INVx2
     - shadow bit 1, other polarity
   * - ``spare_11_0_4``
     - 11
     - NOR2x1
     - limit minus one, borrow into bit 2
   * - ``spare_11_1_3``
     - 11
     - XOR2x1
     - limit minus one, bit 2
   * - ``spare_26_1_1``
     - 26
     - AOI22x1
     - header bit 0 load
   * - ``spare_26_1_2``
     - 26
     - OAI22x1
     - header bit 1 load
   * - ``spare_27_1_1``
     - 27
     - AOI22x1
     - header bit 2 load
   * - ``spare_01_1_5``
     - 01
     - BUFx4f
     - scan link into spare_11_2_1
   * - ``spare_07_1_5``
     - 07
     - BUFx4f
     - scan link into spare_11_2_1, repeater 1
   * - ``spare_10_1_5``
     - 10
     - BUFx4f
     - scan link out of spare_11_2_1
   * - ``spare_04_1_5``
     - 04
     - BUFx4f
     - scan link out of spare_11_2_1, repeater 1
   * - ``spare_08_1_5``
     - 08
     - BUFx4f
     - scan link into spare_11_2_2
   * - ``spare_09_1_5``
     - 09
     - BUFx4f
     - scan link out of spare_11_2_2
   * - ``spare_15_1_5``
     - 15
     - BUFx4f
     - scan link into spare_23_2_1
   * - ``spare_21_1_5``
     - 21
     - BUFx4f
     - scan link into spare_23_2_1, repeater 1
   * - ``spare_23_1_5``
     - 23
     - BUFx4f
     - scan link out of spare_23_2_1
   * - ``spare_18_1_5``
     - 18
     - BUFx4f
     - scan link out of spare_23_2_1, repeater 1
   * - ``spare_17_1_5``
     - 17
     - BUFx4f
     - scan link into spare_26_2_1
   * - ``spare_26_1_5``
     - 26
     - BUFx4f
     - scan link out of spare_26_2_1
   * - ``spare_20_1_5``
     - 20
     - BUFx4f
     - scan link out of spare_26_2_1, repeater 1
   * - ``spare_25_1_5``
     - 25
     - BUFx4f
     - scan link into spare_26_2_2
   * - ``spare_29_1_5``
     - 29
     - BUFx4f
     - scan link out of spare_26_2_2
   * - ``spare_24_1_5``
     - 24
     - BUFx4f
     - scan link out of spare_26_2_2, repeater 1

The released OR4 ``_41384_``, which tested the step count against 8, keeps
its place and output net ``_16940_``. Its inputs now take a tie-low of group
26 and the three per-bit differences of the step count and the header
register, so ``search_go`` and ``search_done`` read the new compare through
the released wiring. Sign-off's equivalence check proved each grade's patched
netlist against the resynthesized patched RTL before routing (``PASS equiv
6 of 6`` on both).

Rounds that failed
------------------

Each round below was a trial build of both grades from the working tree,
signed off with ``signoff run`` on 6 threads.

A. Compare from spare gates, with the next step count formed from the count,
   a NAND2 in place of the OR4, scan links straight from the link nets, and
   every touched net routed on M2 to M5 with the rest held as special wires.
   It failed in four ways, each with its cause:

   - ``frozen``: the M6 and V5 layers changed on five nets of the 1.0 GHz
     grade (``_16940_``, ``net1766``, ``net708``, ``net821``, ``net839``) and
     M6, M7, V5 and V6 on four of the 1.25 GHz grade. These nets were wired
     up to M6 or M7 in the released database, and rerouting them on M2 to
     M5 removed those wires. The script now keeps the OR4's output net, takes
     only copies of signals, clock leaves, scan enables and links that are
     wired below M6, and stops if any touched net is wired above M5.
   - ``slack``: setup at the 1.25 GHz grade was -9.3 ps, on
     ``s9_center_steps[2]`` to ``issue_count[2]``. The compare's three levels
     stood in three groups 25 um apart, and the step count's QN drove
     9.5 fF. The header register now holds the limit minus one, so the loop
     compares the count with a register through one XOR2 into the released
     OR4.
   - ``electrical``: the long scan links broke the slew limit (0.70 ns at a
     new flop's SI, against 0.32) and a hold buffer drove 33 fF (limit
     23 fF). Each far link now has a spare BUFx4f at each end, and scan
     enable comes from the nearest copy of ``scan_en``.
   - ``routing`` and ``drc``: 34 to 48 corner-to-corner spacings (M2.S.6,
     M3.S.6) between new wires and held ones, which the router had reported
     clean. See round C.

   ``scan_shift`` also failed on one chain of the 1.0 GHz grade, whose link
   took an inverter: the scan test reads each chain's polarity from its
   length. Links now take buffers only.
B. A non-default rule of twice the spacing on the touched nets, to keep their
   corners apart. The router's violations fell only from 2,500 to 350 in
   four iterations, against 600 to 0 without the rule, because a pin that
   held wires pass within 36 nm cannot be reached. Stopped.
C. Guards. Each round ends with the router's own check (``drt::check_drc``)
   on the spliced block, where every net is regular again; it found the same
   48 corner spacings as sign-off on the round A database of the 1.25 GHz
   grade. Each violation of a new wire becomes a routing obstruction in the
   next round. Routing every touched net again in each round left 7 and then
   4 violations on the 1.0 GHz grade and 4 and then 3 on the 1.25 GHz grade
   after four rounds, since each round's new routes met new corners. A later
   round now routes only the nets that broke a rule, from the last round's
   spliced DEF.

   The round logic of commit ``e9dd673`` is this last form, with up to ten
   rounds; a held signal net at a violation that comes back is freed too, a
   clock net never, and violations of the two end-of-line kinds are not
   guarded, since the released blocks hold some 330 of them and pass
   sign-off's routing check.

D. Slew at 1.25 GHz. The first 1.25 GHz trial (below) broke the slew limit
   at the slow corner on taps of 118 and 123 um and on a scan link of
   181 um, while links of 106 um met it. Commit ``1facf94`` starts a tap
   that lies more than 30 um from the nearest copy of its signal at a spare
   BUFx4f beside that copy, and lets no spare buffer drive more than 100 um:
   each repeater comes from the group with a free buffer within 100 um that
   lies nearest the far end. It also allows 14 routing rounds. The netlist
   stage then used 41 spare cells on each grade (94 nets at 1.0 GHz, 93 at
   1.25 GHz). A trial of this script on the 1.25 GHz released database,
   ``trial-1.4-1250-b`` (a clone of ``1facf94`` on 8 threads), came out
   clean after seven routing rounds (46 violations after the first, then 9,
   8 and fewer), and ``signoff run --only electrical,timing`` passed
   ``electrical`` 13 of 13, with setup at +8.6 ps and hold at +3.5 ps.
   Its worst setup path ran from the decoder's ``take_header`` through two
   of its repair buffers, the second driving 26 loads, to
   ``u_cmd_decoder.header_last_column[3]``: the ECO's header selects tap
   that net. It met the limit and was left. The record builds below are
   this script, run by make from a fresh clone.
E. End-of-line spacing between two nets. The record builds of ``fcb1981``
   (below) failed sign-off's ``routing`` check on one place each: 3
   ``Lef58EolKeepOut`` markers and 1 ``Lef58SpacingEndOfLine`` on M3 between
   the ECO's net ``eco_step_limit_pending_step_limit_0`` (the shadow
   register's bit 0) and a held net, ``_11863_`` at (157.04, 34.17) um at
   1.0 GHz and ``net2679`` at (177.13, 58.51) um at 1.25 GHz. The check at
   the end of the last round had found the same markers on both builds and
   let them pass, since round C's logic skips every end-of-line violation.
   On the 1.25 GHz build that check held 335 end-of-line markers within one
   net, all in released wiring but one on an ECO net, and 11 between two
   nets, 4 of them the place above; sign-off's check had passed the
   released blocks with theirs. Commit ``b1ae088`` therefore still skips an
   end-of-line violation within one net, and guards one between an ECO net
   and another net like any other kind. Trial builds of ``b1ae088`` on both
   grades, each from a copy of its record build with the netlist stage
   kept, had not ended when this was written: the 1.25 GHz one had 54, 10 and
   then 7 violations at the checks of its first four rounds (46, 9 and 8
   without the change), the 1.0 GHz one 55 after round 2 (51 without). They
   have no result here.

The trial builds
----------------

``trial-1.4-1000`` and ``trial-1.4-1250`` are the trial builds that the
README's table gives. Each ran ``eco/netlist.tcl`` of commit ``e9dd673`` on
the grade's released ``final.odb`` (byte-identical to the databases of runs
``signoff-dd6dabc`` and ``signoff-2f3b604``), then routing rounds on 8
threads. The rounds ran by make up to the point where the round logic
failed, and then by hand with the logic above while it was written, so the
builds are not a build of one commit. The make flow of ``e9dd673`` has not
yet run end to end.

.. list-table::
   :header-rows: 1

   * - Round
     - 1.0 GHz: nets routed, then what was left
     - 1.25 GHz: nets routed, then what was left
   * - 1
     - 80, two pins blocked by ``_22985_`` and ``ref_read_data[415]``
     - 75, 37 violations at the check (32 corner spacings)
   * - 2
     - 82 with the two freed, 47 violations
     - 18, one pin blocked by ``_15535_``
   * - 3 to 6
     - 25, 14, 8 and 1 nets, down to 1 violation
     - 19, 4, 3 and 1 nets, 6 then 10 then 2 violations
   * - 7 and on
     - 1 net, clean after round 7
     - 1 to 3 nets a round, clean after round 12

Besides the ECO's own nets, the 1.0 GHz trial routed again the held nets
``_22985_`` and ``ref_read_data[415]``, which blocked new pins, and the
1.25 GHz trial ``_15535_`` (a blocked pin), ``_05127_`` and ``net2008`` (a
violation that came back) and the clock leaf net ``clknet_leaf_97_clk_regs``.
The clock net was freed in round 10, before the rule that keeps clock nets
held; it was taken out of round 10 but came back into rounds 11 and 12
through the list of changed nets, so the 1.25 GHz trial database has it
routed again on M2 to M5. Its sinks and buffers are unchanged, and
``frozen``, ``clocks`` and ``slack`` passed on that database. A build by
make does not free it.

Round 6 of the 1.0 GHz grade and rounds 8 and 10 of the 1.25 GHz grade lost
their check to a script edited while it ran, and were checked again. Round
5 of the 1.25 GHz grade lost its check to memory: two checks of the whole
die at once took 26 GB each, so the check now runs in four strips. The
1.0 GHz database was spliced once more at the end to mark the spares
do-not-touch again, which the DEF drops (``check_spares`` had failed on 524
unmarked spares).

Sign-off of the trials::

   trial-1.4-1000: SIGNOFF FAIL ime_step_limit (not signed off): 29 passed; failed: record
   trial-1.4-1250: SIGNOFF FAIL ime_1250_step_limit (not signed off): 28 passed; failed: electrical, record

``record`` fails because no ``--record`` run has written the ECOs' rows. The
1.25 GHz grade's ``electrical`` item fails on five pins at the slow corner::

   fail slew/func/SS: 5 pins over; worst spare_23_1_2/A2 0.4389 ns (at most 0.32), place2273/A 0.3949 ns (at most 0.32)

Both are taps of the command stream's data: the shadow register's data
inputs take the nearest copy of each data net, and at this grade's placement
those copies are driven from far away, so the rerouted nets are long. A
spare buffer near each distant driver is the next attempt, run on both
grades. ``runs/trial-1.4-verdict.txt`` holds every verdict line and the own
checks of both trials.

The record builds of ``fcb1981``
--------------------------------

``record-fcb1981-1000`` is ``make signoff ECO_SIGNOFF_ARGS=--record`` and
``record-fcb1981-1250`` is ``make signoff GRADE=1250
ECO_SIGNOFF_ARGS=--record``, each from a fresh clone of ``fcb1981`` with an
empty ``build/``, on 8 threads, run side by side. The machine had lost every
earlier build, so each rebuilt its grade from synthesis: about 2 h 25 min to the
grade's verdict and the start of the ECO. Each grade gave SIGNOFF PASS with
28 checks passed (``lock`` N/A, since those clones had no locked limits
beside them until the ECO's sign-off started). make then ran the ECO's
rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - 1.0 GHz: nets routed, then what was left
     - 1.25 GHz: nets routed, then what was left
   * - 1
     - 94, two pins blocked by ``_22985_`` and ``ref_read_data[415]``
     - 93, 46 violations at the check
   * - 2
     - 96 with the two freed, 51 violations at the check
     - 24, one pin blocked by ``_15535_``
   * - 3
     - 31, 14 violations
     - 25, 9 violations
   * - 4
     - 18, 9 violations
     - 10, 8 violations
   * - 5
     - 11, 3 violations
     - 12, 5 violations
   * - 6
     - 3, two pins blocked by ``_05386_`` and ``net1765``
     - 3, 1 violation
   * - 7
     - 5, 1 violation
     - 2, clean
   * - 8
     - 1, clean
     -

A round took 4 to 22 minutes and the check after it about 5; the ECO took
2 h 05 min at 1.0 GHz and 1 h 35 min at 1.25 GHz to its GDS. The 1.25 GHz
rounds are the same, violation for violation, as those of the earlier trial
of ``1facf94`` (round D), so the flow repeated.

Sign-off of the ECOs (``runs/record-fcb1981-verdict.txt`` holds every
verdict line)::

   record-fcb1981-1000: SIGNOFF FAIL ime_step_limit (not signed off): 28 passed; failed: routing
   record-fcb1981-1250: SIGNOFF FAIL ime_1250_step_limit (not signed off): 28 passed; failed: routing

``routing`` failed on the end-of-line place of round E. Everything else
passed, ``lock`` (63 locked files), ``frozen`` (15 of 15, ``nets_rerouted``
107 and 101), ``electrical`` (13 of 13 on both grades), ``slack``,
``equiv``, ``gatesim``, ``mutants`` (29 of 30), ``drc`` and ``lvs`` among
them. ``--record`` wrote the figures of both ECOs into the clones'
``runs/signoff.csv``; they are not committed, since the builds failed.

Timing before and after
-----------------------

The first table gives the trial builds ``trial-1.4-1000`` and
``trial-1.4-1250``, the second the record builds of ``fcb1981``, whose
script adds the tap buffers and repeaters of round D.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz released
     - 1.0 GHz ECO
     - 1.25 GHz released
     - 1.25 GHz ECO
   * - Setup, SS, func
     - +18.8 ps
     - +18.8 ps
     - +15.0 ps
     - +12.3 ps
   * - Hold, every corner
     - +0.47 ps
     - +0.48 ps
     - +3.6 ps
     - +3.5 ps
   * - Loop stage spread (``stage_slack``)
     - 88.4 ps
     - 103.0 ps
     - 106.4 ps
     - 105.9 ps
   * - Register skew, SS (flow's clock report)
     - 64.7 ps
     - 64.7 ps
     - 46.6 ps
     - 47.3 ps
   * - Standard-cell power at the workload
     - 12.7048 mW
     - 12.7258 mW
     - 15.9254 mW
     - 15.9495 mW
   * - Total power (sign-off)
     - 58.6 mW
     - 58.66 mW
     - 73.12 mW
     - 73.15 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - ``record-fcb1981-1000``
     - ``record-fcb1981-1250``
   * - Setup, SS, func (released)
     - +18.8 ps (+18.8)
     - +8.6 ps (+15.0)
   * - Hold, every corner (released)
     - +0.41 ps (+0.47)
     - +3.5 ps (+3.6)
   * - Loop stage spread (released)
     - 104.7 ps (88.4), ``s1_addr`` 310.1 ps to ``s5_tree1`` 414.8 ps
     - not run
   * - Register skew, SS (sign-off)
     - 64.6 ps
     - 47.1 ps
   * - Port registers from the mean (sign-off, worst corner)
     - 32.5 ps
     - 23.8 ps
   * - Clock-pin slew, TT
     - 47.2 ps
     - 43.8 ps
   * - Standard-cell power at the workload (released)
     - 12.7279 mW (12.7048), of it 0.0167 mW in used spares
     - 15.9505 mW (15.9254), of it 0.0161 mW in used spares
   * - Total power (sign-off)
     - 58.66 mW
     - 73.15 mW

At 1.25 GHz the worst setup path was read on the trial of round D, whose
rounds and setup slack the record build repeated; it was not read again on
the record build. It runs from the decoder's ``take_header`` through two of
its repair buffers, the second driving 26 loads, to
``u_cmd_decoder.header_last_column[3]``; the header register's load selects
of the ECO tap that net. Setup fell from +15.0 to
+8.6 ps and stays met, so it was left. The loop stage spread and the own
checks of the 1.25 GHz record build were not run, since its make was stopped
once its sign-off had failed.

The step loop's compare path, ``s9_center_steps`` to ``issue_count``, had
320 ps of setup slack at 1.0 GHz and 161 ps at 1.25 GHz and now passes
through one XOR2 and the released OR4 instead of an inverter and the OR4;
it is not the worst path of either grade. At 1.0 GHz the ``s1_addr`` stage
lost 14 ps (325.6 to 311.6 ps): its worst path runs from the reset
synchronizer, and the ECO's shadow selects load a copy of ``reset_n``. The
spread stays under 150 ps.

Standard-cell power rose by 0.021 mW at 1.0 GHz and 0.024 mW at 1.25 GHz
(``scripts/cell_power.py`` on sign-off's instance table). Of it, 0.014 and
0.015 mW are the used spares, whose six flops are now clocked, and the rest
is switching on the rerouted nets, most of it on the long scan links, which
toggle with the functional data of the flop before each new one. Leakage did
not change (0.0461 and 0.0476 mW at TT).

Hold that the ECO moved
-----------------------

``make eco_hold`` compares every endpoint's hold slack at the fast corner
with sign-off's parasitics against the released database. At 1.0 GHz, 4,280
endpoints lie within 20 ps of zero in the released database, and 362 of them
moved by 0.05 ps or more. The released worst, ``u_ref_oe.u_macro/wd_in[59]``,
went from +0.47 to +0.48 ps. The most any lost was 4.1 ps, at
``u_result_port.data_q[47]/D`` (17.6 to 13.4 ps), next to the step count's
flops; the next were ``s9_center_steps[0]/SI`` (-1.6 ps) and
``s4_diff_mask[1]/D`` (-1.3 ps). The ECO's own endpoints start at +32.3 ps
(``spare_26_2_1/D``). ``build/ime_step_limit/checks/final/eco_hold.txt`` lists
every one. At 1.25 GHz, 4,208 endpoints lie within 20 ps of zero, 479 moved
by 0.05 ps or more, the most any lost was 1.2 ps
(``u_lane_right.s6_tree2_first/SI``), and the worst hold slack stays at
+3.5 ps. Hold buffers are 1,511 and 1,929, as released.

The sustained workload with a step limit
----------------------------------------

``eco/workload_steps.py`` (``make eco_workload``) writes the bench's
workload case again with ``step_limit`` set in its configuration word, runs
the patched bench on it with Verilator (the bench checks every result
against the model) and prints the cycles a block. Run ``record-fcb1981-1000``
gave::

   workload_steps: step_limit 0: 135.48 cycles per block, 192 blocks, 2.43 steps a block in the model, bench passed
   workload_steps: step_limit 4: 132.63 cycles per block, 192 blocks, 2.26 steps a block in the model, bench passed
   workload_steps: step_limit 2: 121.46 cycles per block, 192 blocks, 1.64 steps a block in the model, bench passed
   workload_steps: PASS

Limit 0 rewrites the workload case byte for byte. The figures are not a
target. The script was seen to fail on the released RTL with limit 4
("result 2 of period 0 differs"), since the released design ignores the
field.

On ``record-fcb1981-1000``, 417 of the 4,280 endpoints within 20 ps of zero
moved by 0.05 ps or more. ``u_ref_oe.u_macro/wd_in[59]`` went from +0.47 to
+0.41 ps, the grade's worst hold slack, still met; the SRAM data pins near
it moved by the same -0.06 ps. The most any lost was 4.4 ps (4.1 in the trial) at
``u_result_port.data_q[47]/D`` (17.55 to 13.17 ps), then
``s9_center_steps[0]/SI`` and ``s4_diff_mask[1]/D`` (-1.3 ps each). The
ECO's own endpoints start at +32.2 ps (``spare_26_2_1/D``). Hold buffers
stay 1,511. The 1.25 GHz record build's report was not made.

Masks and views
---------------

``frozen`` passed with ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` at 0, ``nets_rerouted`` at 82 (1.0 GHz) and 79
(1.25 GHz), and no change on M6 to M9 or V5 to V9::

   PASS  frozen       15 of 15 items passed, 130 s
           note: clock_tree: frozen.except allows 6 changes

``eco/mask_diff.py`` compares the GDS of each ECO with its grade's released
GDS layer by layer (``build/ime_step_limit/reports/eco_masks.txt``). On both
grades 9 of 42 layers differ, M1 to M5 and V1 to V4, and the base layers,
V0, M6 to M9 and V5 to V9 are identical. So the masks to remake are M1 to
M5 and V1 to V4; M1 changes only where a new wire reaches a pin. The
1.0 GHz grade's changed layers::

   # layer           added        um2  removed        um2
     M1 19/0            72      0.013       43      0.008
     M2 20/0           871     14.648      411      3.534
     V1 21/0           178      0.058      147      0.048
     V2 25/0          1727      0.560      740      0.240
     M3 30/0          1335     20.005      432      4.547
     V3 35/0          1043      0.451      218      0.094
     M4 40/0           551     22.276      127     10.687
     V4 45/0           141      0.081        6      0.003
     M5 50/0            70      3.403        3      0.015

The abstract LEF of the 1.0 GHz ECO holds the same lines as the released
one; only the order of its pins differs, since the ECO's database is read
from a DEF, which lists the supply pins first.

On the record builds of ``fcb1981``, ``frozen`` passed 15 of 15 again,
with the four cell counts at 0 and ``nets_rerouted`` at 107 (1.0 GHz) and
101 (1.25 GHz); the tap buffers and repeaters of round D account for most
of the rise. ``eco/mask_diff.py`` on ``record-fcb1981-1000`` found the
same 9 of 42 layers changed, M1 to M5 and V1 to V4
(``build/ime_step_limit/reports/eco_masks.txt``)::

   # layer           added        um2  removed        um2
     M1 19/0            92      0.017       56      0.010
     M2 20/0          1122     16.787      518      4.305
     V1 21/0           228      0.074      190      0.062
     V2 25/0          2226      0.721      904      0.293
     M3 30/0          1653     25.823      535      5.065
     V3 35/0          1198      0.518      270      0.117
     M4 40/0           635     22.982      147     12.629
     V4 45/0           143      0.082       19      0.011
     M5 50/0            71      2.828        9      1.124

It was not run on the 1.25 GHz record build.

DRC windows
-----------

``eco/drc_windows.py`` finds the windows of 10 um that hold the ECO's wiring
and places each window that a DRC run cut by the median of its cells' centres;
two of the 56 cuts of each run fall in one window that way, so a window count
can be one short. The 1.0 GHz ECO's 82 nets touch 88 windows. Sign-off's own
run checked 31 of them. ``signoff run signoff/ime_step_limit.toml --only drc
--seed N``, each with its own ``--out``, for N from 11 to 18, all passed and
brought the count to 74 of 88 (``runs/trial-1.4-1000-drc-windows.txt``). The
draw favours windows with more wiring, so each further seed added fewer: the
five seeds 11 to 15 reached 69, and 16 to 18 five more. The 14 windows left
lie mostly along the channel at column 13 and the top row, beside the
SRAMs. The 1.25 GHz ECO's 79 nets touch 69
windows, of which sign-off's run checked 26.

Checks changed
--------------

- ``check_spares`` with ``ECO_START`` reports the used spares by group and
  the reach of the whole groups left, and fails on a used spare with an input
  tied or open or its output open, or on a spare moved or resized. It
  passed on both ECO databases, and failed on copies of the 1.0 GHz ECO's
  netlist database with one used input tied again, one output's load
  removed, one input left open and one spare moved by a site. On a released
  database its output is unchanged.
- ``scan_shift`` and ``check_floorplan`` count a spare flop whose QN drives a
  net as a scan flop. On the released 1.0 GHz netlist ``scan_shift``'s count
  is unchanged (6,201 scan flops, 62 spare flops); ``check_floorplan`` was
  not rerun on a released database. The case where a used spare flop stays
  out of the chains was not run.
- ``check_floorplan``'s test of the signal layers read routed wires through
  a method that this OpenROAD lacks, and so could not run on a routed
  database; it never had, since the flow runs it on the placed one. It now
  walks each wire's paths. On the 1.0 GHz ECO it passed, and with its layers
  cut to M1 to M4 it failed on 13,804 shapes above M4.
- ``hold_skew`` clears the do-not-touch marks in memory before it takes the
  hold buffers out, because a spare buffer of the ECO sits on a hold
  buffer's net, and takes the released ``5_place.odb`` as its reference.
- ``reset_x`` simulates the RTL that ``DESIGN_JSON`` names.

Not done
--------

- A build of the ECO that passes sign-off's ``routing`` check: the record
  builds of ``fcb1981`` failed it on one end-of-line place each (round E).
  The fix is ``b1ae088``; its trial builds had not ended.
- The record, closing and release runs of both ECOs, from a commit with that
  fix.
- The own and hand-off checks of the 1.25 GHz record build, stopped after
  its sign-off failed.
- DRC on every window with ECO wiring: the ``--seed`` runs were made on the
  trial builds only (above), and are to be made again on the builds that
  are signed off.
