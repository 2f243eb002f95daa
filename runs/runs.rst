Runs
====

Each row is one run of the flow. The run name gives its last stage and the
commit it ran on. A run that decided something has a record beside this file.
Slacks are in ps at the slow corner for setup and the fast corner for hold,
with ideal clocks before the clock tree and propagated after it. They come
from the flow's reports of the last stage reached, except where the stage is
sign-off. Area is standard-cell area without taps and fill. Runs whose names
share a commit ran on that commit with the working tree of the time, and the
RTL changed between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-457c127
     - global placement
     - +16.5
     - 0
     - -11.8
     - n/a
     - n/a
     - 4,114 (synthesis)
     - :doc:`place-457c127`
   * - place-6559d97
     - global placement
     - -16.6
     - -16.6
     - -8.5
     - n/a
     - n/a
     - 4,920
     - :doc:`place-6559d97/record`
   * - place-repeat-457c127
     - global placement, twice
     - -27.0
     - -27.0
     - -12.2
     - n/a
     - n/a
     - 4,542
     - :doc:`placement_repeatability`
   * - cts-leaf-457c127
     - clock tree
     - +19.8
     - 0
     - +1.9
     - n/a
     - n/a
     - 5,599
     - :doc:`clock_tree`
   * - cts-own-buffer-457c127
     - clock tree
     - +7.4
     - 0
     - +1.2
     - n/a
     - n/a
     - 5,537
     - :doc:`clock_tree`
   * - groute-two-levels-457c127
     - global route
     - +11.1
     - 0
     - +12.9
     - 0
     - n/a
     - 5,521
     - :doc:`clock_tree`
   * - groute-reach-457c127
     - global route
     - +11.8
     - 0
     - +14.0
     - 0
     - n/a
     - 5,677
     - :doc:`clock_tree`
   * - groute-far-leaves-457c127
     - global route
     - +9.0
     - 0
     - +15.0
     - 0
     - n/a
     - 5,738
     - :doc:`clock_tree`
   * - groute-predicted-457c127
     - global route
     - +12.6
     - 0
     - +15.0
     - 0
     - n/a
     - 5,836
     - :doc:`clock_tree`
   * - groute-measured-6559d97
     - global route
     - +10.5
     - 0
     - +14.6
     - 0
     - n/a
     - 5,695
     - :doc:`clock_tree`
   * - signoff-1cbd1d2
     - sign-off (FAIL: rtl, structure, record)
     - +9.4
     - 0
     - +3.5
     - 0
     - 0
     - 5,695
     - :doc:`signoff-1cbd1d2`
   * - signoff-db1e084
     - sign-off from an empty build (FAIL: clocks, with rtl and record on stale entries)
     - +33.7
     - 0
     - +7.6
     - 0
     - 0
     - 5,696
     - :doc:`signoff-db1e084`
   * - signoff-c8023ae
     - sign-off (FAIL: routing, drc, lvs after a database saved with extraction)
     - +22.4
     - 0
     - +10.5
     - 0
     - failed, see the record
     - 5,690
     - :doc:`signoff-b618a63`
   * - signoff-b618a63
     - sign-off, SIGNOFF PASS
     - +22.4
     - 0
     - +10.5
     - 0
     - 0
     - 5,690
     - :doc:`signoff-b618a63`
   * - place-repeat-edd41af
     - global placement, twice from checkouts at two paths, identical databases
     - -10.7
     - -10.7
     - -7.3
     - n/a
     - n/a
     - 4,938
     - :doc:`netlist_repeatability`
   * - ecotrial-820a5e2
     - sign-off after an ECO at 20 ps that moved 32 port registers (FAIL: slack, record)
     - +25.7
     - 0
     - -11.1
     - 0
     - 0
     - 5,690
     - :doc:`ecotrial-527e776`
   * - ecotrial-527e776
     - sign-off after an ECO at 20 ps that moved 21 port registers, hold checked, SIGNOFF PASS
     - +27.4
     - 0
     - +9.7
     - 0
     - 0
     - 5,690
     - :doc:`ecotrial-527e776`
   * - signoff-08040e0
     - sign-off from a fresh clone beside the locked limits, SIGNOFF PASS, closing and release run
     - +22.4
     - 0
     - +10.5
     - 0
     - 0
     - 5,690
     - :doc:`signoff-08040e0`
   * - trial-hold10-08040e0
     - sign-off with a 10 ps hold margin and far-leaf buffers fed from above (FAIL: record)
     - +41.0
     - 0
     - +5.4
     - 0
     - 0
     - 5,548
     - :doc:`hold_and_skew`
   * - release-1.0
     - ``signoff run --release`` on the build of signoff-08040e0, SIGNOFF PASS
     - +22.4
     - 0
     - +10.5
     - 0
     - 0
     - 5,690
     - :doc:`release-1.0`
   * - groute-stitch-f262af7
     - global route with chains stitched by clock gate, a 10 ps hold margin and far-leaf buffers fed from above, then with runs ordered by leaf
     - +10.4
     - 0
     - +10.0
     - 0
     - n/a
     - 5,358
     - :doc:`release-1.1`
   * - groute-gatebalance-08040e0
     - tree and global route on 1.0's placement, eight trials of balancing the gated trees
     - +11.9
     - 0
     - +9.3
     - 0
     - n/a
     - 5,556
     - :doc:`release-1.1`
   * - trial-stitch10-f262af7
     - sign-off with chains by clock gate, a 10 ps hold margin, no gate balancing (FAIL: record)
     - +29.2
     - 0
     - +1.1
     - 0
     - 0
     - 5,358
     - :doc:`release-1.1`
   * - groute-margin10-12318a7
     - global route with every change of release 1.1 at a 10 ps hold margin
     - +11.5
     - 0
     - +9.2
     - 0
     - n/a
     - 5,356
     - :doc:`release-1.1`
   * - groute-margin12-12318a7
     - global route with every change of release 1.1 at a 12 ps hold margin
     - +12.4
     - 0
     - +12.0
     - 0
     - n/a
     - 5,377
     - :doc:`release-1.1`
   * - record-94f2f7a
     - sign-off from a fresh clone with ``--record``, SIGNOFF PASS; then the hand-off SDC check failed (1.32 ps)
     - +16.7
     - 0
     - +6.6
     - 0
     - 0
     - 5,377
     - :doc:`release-1.1`
   * - signoff-c26ad1c
     - sign-off from a fresh clone beside the locked limits, SIGNOFF PASS with the record compared, closing run of release 1.1
     - +16.7
     - 0
     - +6.6
     - 0
     - 0
     - 5,377
     - :doc:`release-1.1`
   * - release-1.1
     - ``signoff run --release`` on the build of signoff-c26ad1c, SIGNOFF PASS
     - +16.7
     - 0
     - +6.6
     - 0
     - 0
     - 5,377
     - :doc:`release-1.1`
   * - record-a402a97
     - GDS with spares and decap; stopped at the clock report of the tree, whose mean read -inf with the tied spare flops
     - +6.1 (global route)
     - 0
     - +11.7 (global route)
     - 0
     - n/a
     - 5,440 (global route)
     - :doc:`release-1.2`
   * - record-7ac261d
     - sign-off from a fresh clone with ``--record``, SIGNOFF PASS, every project check passed
     - +18.8
     - 0
     - +0.5
     - 0
     - 0
     - 5,449
     - :doc:`release-1.2`
   * - signoff-dd6dabc
     - sign-off from a fresh clone beside the locked limits, closing run of release 1.2
     - +18.8
     - 0
     - +0.5
     - 0
     - 0
     - 5,449
     - :doc:`release-1.2`
   * - release-1.2
     - ``signoff run --release`` on the build of signoff-dd6dabc, SIGNOFF PASS
     - +18.8
     - 0
     - +0.5
     - 0
     - 0
     - 5,449
     - :doc:`release-1.2`
   * - trial-1250-a
     - global route, 1.25 GHz grade, the released flow at 0.8 ns
     - -8.7
     - -15.2
     - -7.3
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-c
     - global route, 1.25 GHz grade, port gates aimed ahead, scan inputs at 12 ps
     - +9.3
     - 0
     - -2.6
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-d
     - global route, 1.25 GHz grade, input ports at 10 ps
     - -2.6
     - -2.9
     - -6.0
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-e
     - global route, 1.25 GHz grade, HB2 on the input ports
     - -0.9
     - n/a
     - +8.0
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-f
     - global route, 1.25 GHz grade, HB4 then HB2, general margin 16 ps
     - -3.4
     - n/a
     - +10.5
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-g
     - sign-off of 7bdc6d4 from a fresh clone, SIGNOFF FAIL (hold, power workload period), fan-out 25
     - +7.0
     - 0
     - -0.2
     - 0
     - 0
     - 5,506
     - :doc:`release-1.3`
   * - trial-1250-h
     - global route, 1.25 GHz grade, input ports at 15 ps, delay cells stepped down
     - -4.8
     - n/a
     - +11.9
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - trial-1250-i
     - global route, 1.25 GHz grade, mapped for 1.0 ns
     - +3.0
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - :doc:`release-1.3`
   * - record-b316c24
     - 1.25 GHz grade, sign-off from a fresh clone with ``--record``, SIGNOFF PASS, every project check passed
     - +15.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,483
     - :doc:`release-1.3`
   * - signoff-2f3b604
     - 1.25 GHz grade, sign-off from a fresh clone beside the locked limits, closing run of release 1.3
     - +15.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,483
     - :doc:`release-1.3`
   * - release-1.3
     - ``signoff run signoff/ime_1250.toml --release`` on the build of signoff-2f3b604
     - +15.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,483
     - :doc:`release-1.3`
   * - signoff-2f3b604-1000
     - 1.0 GHz grade, ``make signoff`` at commit 2f3b604
     - +18.8
     - 0
     - +0.5
     - 0
     - 0
     - 5,449
     - :doc:`release-1.3`
   * - trial-1.4-1000
     - step limit ECO on the 1.0 GHz grade's released database, trial build in the working tree, ``signoff run signoff/ime_step_limit.toml``: 29 passed, ``record`` not yet written
     - +18.8
     - 0
     - +0.5
     - n/a
     - 0
     - 5,449
     - :doc:`release-1.4`
   * - trial-1.4-1250
     - step limit ECO on the 1.25 GHz grade's released database, trial build in the working tree, ``signoff run signoff/ime_1250_step_limit.toml``: 28 passed, ``electrical`` (5 slew misses) and ``record`` fail
     - +12.3
     - 0
     - +3.5
     - n/a
     - 0
     - 5,483
     - :doc:`release-1.4`
   * - record-fcb1981-1000
     - ``make signoff ECO_SIGNOFF_ARGS=--record`` from a fresh clone of ``fcb1981``: grade SIGNOFF PASS (28 passed); ECO 28 passed, ``routing`` fails (one end-of-line place on M3)
     - +18.8
     - 0
     - +0.4
     - n/a
     - 0
     - 5,449
     - :doc:`release-1.4`
   * - record-fcb1981-1250
     - ``make signoff GRADE=1250 ECO_SIGNOFF_ARGS=--record`` from a fresh clone of ``fcb1981``: grade SIGNOFF PASS (28 passed); ECO 28 passed, ``routing`` fails (one end-of-line place on M3)
     - +8.6
     - 0
     - +3.5
     - n/a
     - 0
     - 5,483
     - :doc:`release-1.4`
   * - place-dd8ab6b
     - global placement, both grades; mode shift timed with the old and the new shift constraints: unconstrained endpoints 8,907 to 0
     - -10.7
     - -10.7
     - -6.3
     - n/a
     - n/a
     - 5,008
     - :doc:`place-dd8ab6b`
   * - trial-groute-bba47df-1000
     - global route, 1.0 GHz grade, RTL of the alignment mend before its merge
     - +11.4
     - 0
     - +12.0
     - 0
     - n/a
     - n/a
     - :doc:`release-1.5`
   * - trial-groute-bba47df-1250
     - global route, 1.25 GHz grade, same RTL; the worst path is the flow's own bound on the bank address pins
     - -17.3
     - -17.3
     - +12.0
     - 0
     - n/a
     - n/a
     - :doc:`release-1.5`
   * - record-ad35608-1000
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of ``ad35608``: SIGNOFF PASS (28 passed); ``check_views`` failed on ``ref_ready`` until ``df24b50``; the ECO stopped at its netlist stage
     - +33.0
     - 0
     - +4.0
     - 0
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - record-ad35608-1250
     - the same with ``GRADE=1250``: SIGNOFF PASS (28 passed), every own and hand-off check passed; the ECO stopped at its netlist stage
     - +9.6
     - 0
     - +5.6
     - 0
     - 0
     - 5,495
     - :doc:`release-1.5`
   * - eco-de2eb4b-1000
     - step limit ECO on ``record-ad35608-1000``'s database, 7 routing rounds: 27 passed; ``frozen`` (flops not listed) and ``electrical`` (17 reset pins over the slew limit) fail
     - +33.1
     - 0
     - +4.0
     - n/a
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - eco-a9d08b3-1250
     - step limit ECO on ``record-ad35608-1250``'s database, 5 routing rounds: 27 passed; ``frozen`` (flops not listed) and ``slack`` (header registers) fail
     - -11.5
     - n/a
     - +5.6
     - n/a
     - 0
     - 5,495
     - :doc:`release-1.5`
   * - eco-e73590a-1250
     - step limit ECO on ``record-ad35608-1250``'s database with buffered taps, 3 routing rounds: 28 passed; ``slack`` fails at the ECO's header register
     - -12.9
     - n/a
     - +5.3
     - n/a
     - 0
     - n/a
     - :doc:`release-1.5`
   * - eco-5113ae8-1250
     - step limit ECO on ``record-ad35608-1250``'s database with taps through spare inverters, 5 routing rounds: 27 passed; ``slack`` and ``electrical`` fail on the long leg of the header hold
     - -12.3
     - n/a
     - +5.5
     - n/a
     - 0
     - n/a
     - :doc:`release-1.5`
   * - eco-5113ae8-1000
     - step limit ECO on ``record-ad35608-1000``'s database with taps through spare inverters, 7 routing rounds: 28 passed; ``electrical`` fails on the reset's tap
     - +31.8
     - 0
     - +4.0
     - n/a
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - eco-aa1ad0c-1000
     - step limit ECO on ``record-ad35608-1000``'s database with repeated inverter taps, 9 routing rounds: 27 passed; ``slack`` (-37.5 ps into the shadow register) and ``electrical`` (10 pins at 0.326 ns) fail
     - -37.5
     - n/a
     - +4.0
     - n/a
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - eco-aa1ad0c-1250
     - the same on ``record-ad35608-1250``'s database, stopped in its eleventh routing round to land
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release-1.5`
   * - signoff-6fd93e3-1000
     - sign-off of the 1.0 GHz grade from a fresh clone of ``6fd93e3`` on a new machine: SIGNOFF PASS, 29 passed, ``record`` compared with ``record-ad35608-1000``
     - +33.0
     - 0
     - +4.0
     - 0
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - signoff-6fd93e3-1250
     - the same for the 1.25 GHz grade: SIGNOFF PASS, 29 passed, ``record`` compared with ``record-ad35608-1250``
     - +9.6
     - 0
     - +5.6
     - 0
     - 0
     - 5,495
     - :doc:`release-1.5`
   * - record-1b25682-1000
     - step limit ECO on ``signoff-6fd93e3-1000``'s database, 7 routing rounds: 29 passed but ``record``; SIGNOFF PASS with ``--record`` on the same build
     - +32.4
     - 0
     - +4.0
     - n/a
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - record-1b25682-1250
     - step limit ECO on ``signoff-6fd93e3-1250``'s database, 7 routing rounds: the same
     - +10.5
     - 0
     - +5.5
     - n/a
     - 0
     - 5,495
     - :doc:`release-1.5`
   * - signoff-a606272-1000
     - ``make signoff`` from a fresh clone of ``a606272``: grade SIGNOFF PASS (29 passed), ECO SIGNOFF PASS (30 passed, ``record`` compared), every own and hand-off check passed
     - +32.4
     - 0
     - +4.0
     - n/a
     - 0
     - 5,480
     - :doc:`release-1.5`
   * - signoff-a606272-1250
     - the same with ``GRADE=1250``: grade 29 passed, ECO 30 passed
     - +10.5
     - 0
     - +5.5
     - n/a
     - 0
     - 5,495
     - :doc:`release-1.5`
   * - trial-acdb304-1000
     - ``make signoff`` from a fresh clone of ``acdb304``: 25 passed; ``electrical`` (two clock-gate enables at 0.325 ns), ``record``, and ``coverage`` and ``mutants`` (realign runs not yet rewritten) fail; ``reset_x_netlist`` fails
     - +26.2
     - 0
     - +1.2
     - 0
     - 0
     - 5,458
     - :doc:`release-1.6`
   * - trial-acdb304-1250
     - the same with ``GRADE=1250``: 25 passed; ``slack`` (hold -0.3 ps on a scan link), ``record``, ``coverage`` and ``mutants`` fail
     - +14.3
     - 0
     - -0.3
     - 0
     - 0
     - 5,466
     - :doc:`release-1.6`
   * - record-7116a72-1000
     - ``make signoff`` with ``--record`` from the ECO stage on, on the first builds' routed stages: SIGNOFF PASS (28 passed); ``reset_x_netlist`` fails, every other own and hand-off check passes
     - +28.6
     - 0
     - +2.8
     - 0
     - 0
     - 5,460
     - :doc:`release-1.6`
   * - record-7116a72-1250
     - the same with ``GRADE=1250``: SIGNOFF PASS (28 passed); ``reset_x_netlist`` fails
     - +13.7
     - 0
     - +4.0
     - 0
     - 0
     - 5,466
     - :doc:`release-1.6`
   * - record-741f0d4-1000
     - step limit ECO on ``record-7116a72-1000``'s database, 6 routing rounds: 28 passed; ``electrical`` fails (0.324 ns at the tap of command bit 17)
     - +28.6
     - 0
     - +2.8
     - n/a
     - 0
     - 5,460
     - :doc:`release-1.6`
   * - eco-196ea75-1000
     - the same with the tap at the copy's driver end: 28 passed; ``slack`` fails (-7.4 ps into a shadow flop); change taken back
     - -7.4
     - -7.4
     - n/a
     - n/a
     - 0
     - n/a
     - :doc:`release-1.6`
   * - record-741f0d4-1250
     - step limit ECO on ``record-7116a72-1250``'s database, 7 routing rounds: SIGNOFF PASS (29 passed); hand-off checks pass
     - +11.4
     - 0
     - +4.8
     - n/a
     - 0
     - 5,466
     - :doc:`release-1.6`
   * - record-5b1051d-1250
     - ``make signoff GRADE=1250`` from an empty ``build/``: SIGNOFF PASS (29 passed, ``record`` 16 of 16); every own and hand-off check passes; then ``--record``; its ECO half stops in ``eco/anchors.py``
     - +1.8
     - 0
     - +4.1
     - 0
     - 0
     - 5,504
     - :doc:`release-1.7`
   * - record-c5df4c6-1000
     - ``make signoff`` from an empty ``build/``: 28 passed, ``record`` fails on power and wire length; ``--record`` on the same build: SIGNOFF PASS (28 passed); every own and hand-off check passes
     - +40.2
     - 0
     - +4.0
     - 0
     - 0
     - 5,361
     - :doc:`release-1.7`
   * - eco-3425d9f-1000
     - step limit ECO on ``record-c5df4c6-1000``'s database: the ECO netlist stops, no spare inverter repeats a leg
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release-1.7`
   * - eco-3425d9f-1250
     - step limit ECO on ``record-5b1051d-1250``'s database: ``electrical`` (0.354 ns) and ``slack`` (hold -1.9 ps) fail
     - n/a
     - n/a
     - -1.9
     - n/a
     - 0
     - n/a
     - :doc:`release-1.7`
   * - record-2c48669-1000
     - the same on ``record-c5df4c6-1000``'s database: 27 passed; ``slack`` fails (-45.5 ps into a shadow flop)
     - -45.5
     - -45.5
     - n/a
     - n/a
     - 0
     - n/a
     - :doc:`release-1.7`
   * - record-2c48669-1250
     - the same on ``record-5b1051d-1250``'s database: 28 passed; ``slack`` fails (-22.5 ps into a shadow flop)
     - -22.5
     - -22.5
     - +4.0
     - n/a
     - 0
     - 5,504
     - :doc:`release-1.7`
   * - record-276c3c6-1000
     - step limit ECO on ``record-c5df4c6-1000``'s database, 6 routing rounds: 29 passed and ``record`` failed for want of a row; ``--record``: SIGNOFF PASS (29 passed); every own and hand-off check passes
     - +42.1
     - 0
     - +4.0
     - n/a
     - 0
     - 5,361
     - :doc:`release-1.7`
   * - eco-a21ade8-1250
     - step limit ECO on ``record-5b1051d-1250``'s database: stopped in routing round 6 on a blocker wired above M5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release-1.7`
   * - record-b5a9da8-1250
     - the same, 7 routing rounds: SIGNOFF PASS (30 passed); every own check passes
     - +2.0
     - 0
     - +4.0
     - n/a
     - 0
     - 5,504
     - :doc:`release-1.7`
