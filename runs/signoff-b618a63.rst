signoff-b618a63: sign-off pass
==============================

This run is ``make signoff`` on a fresh clone with an empty ``build/``. It
started at commit f5c7ff8, which added the port register ECO and held the
paths into the reference banks to 480 ps in the flow's constraints. Two
commits that changed only the ECO stage were pulled into the clone while it
routed, so every stage ran the scripts of commit b618a63. Nothing was run by
hand apart from the pulls and ``signoff run --record`` at the end.

The stage-1 constraint worked. Stage 1's worst path now starts at the reset
synchronizer, the bank address paths have more slack than it, and the stage
spread after route is 93.2 ps against 180.0 ps in run signoff-db1e084.

::

   stage_slack: PASS, spread 93.2 ps, from s9_center (325.4 ps) to s5_tree1 (418.7 ps), limit 150 ps

The new placement left the port registers within 28.4 ps of the mean, so the
ECO plan moved none.

::

   eco: before, registers' mean 304.6 ps, worst port register -30.0 ps (u_stream_ref.port_q[86]$_DFF_P_)
   eco: 0 port registers to move

A first ECO (commit c8023ae)
----------------------------

At commit c8023ae the ECO stage extracted the routed block, found nothing to
move, and saved the database from the same session. The database grew from
64 MB to 85 MB, and sign-off failed three checks that had passed in run
signoff-db1e084.

::

   FAIL  lvs          6 of 7 items passed, 167 s
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 20.637 um, ...
   FAIL  routing      5 of 15 items passed, 424 s
           fail rules/Min_Area/M2: 15628 in .../routing/violations.txt: _00000_ at 124.641 24.885 um, ...
   FAIL  drc          2 of 7 items passed, 519 s
           fail rule/V1.M2.EN.2: 12073 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none

The detailed router had ended with no violation, so the wires changed after
it. The only step between was the extraction, whose resistor network the
saved database kept. Commit b618a63 splits the stage into a plan, which
extracts and saves nothing, and the ECO, which opens the routed database
afresh and saves before it extracts. With it the final database is 125 MB
again, as in run signoff-db1e084, and routing, DRC and LVS pass.

A trial of the ECO with moves, on the routed database of run
signoff-db1e084, also showed that the detailed router in a fresh session
routes over the wires that it finds: its first pass ran near 470,000
violations. The ECO therefore removes every signal wire and routes again from
the incremental guides when it moves a register. In that trial the two west
edge registers moved from +53.8 and +45.7 ps to within 37.1 ps of the mean,
the route ended with no violation, and setup and hold stayed at +36.6 and
+6.2 ps in the flow's extraction. Sign-off has not judged that database.

Verdict
-------

The run's own sign-off gave 27 passes and failed only ``record``, because
``runs/signoff.csv`` still held the figures of run signoff-1cbd1d2 (setup
slack 9.4 ps against 22.4 ps now). ``signoff run signoff/ime.toml --record``
on the same database then gave SIGNOFF PASS and wrote the figures.

::

   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 345 s
   SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` was then run again in the same clone at commit 1242e7e,
which changed only documents and ``runs/signoff.csv``, so no stage was out of
date. Its own sign-off compared the recorded figures and passed, the own
checks passed again, and make ended without error.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked copy of the limits beside it, so ``lock`` was not
applicable there. It passed in a run of the function checks from the working
checkout on the same RTL. The project's own
checks all passed (``runs/signoff-b618a63-verdict.txt`` has the command's
lines).

::

   scan_shift: PASS, 16 of 16 chains intact, 387 to 388 flops, 6201 scan flops
   reset_x: PASS, no control output unknown in 7002 cycles (RTL)
   reset_x_netlist: PASS, no control output unknown in 7002 cycles (build/checks/final/reset_x/final.v)
   stage_slack: PASS, spread 93.2 ps, from s9_center (325.4 ps) to s5_tree1 (418.7 ps), limit 150 ps
   loop_length: PASS, shortest step loop 9 cycles, target 9
   vt_mix: PASS, SLVT 0.0% of 39470 cells, limit 28%
   utilization: PASS, starting 54.09% (target 54.0%), final.odb 59.06%
   fanout: PASS, 0 datapath registers over 24 sinks, worst 23

Stages
------

Run times are on 8 threads, and slacks are the flow's, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup, slow
     - Hold, fast
     - Cells
     - Area (um2)
   * - Synthesis
     - 41 s
     -
     -
     - 32,992
     - 4,436
   * - Floorplan, grid, scan
     - 10 s, 37 s, 8 s
     -
     -
     - 6,201 scan flops
     -
   * - Placement
     - 82 s
     -
     -
     -
     -
   * - Clock tree and repair
     - 113 s
     - +6.0
     - +5.2
     - 39,319
     - 5,675
   * - Global route and repair
     - 96 s
     - +11.6
     - +15.0
     - 39,470
     - 5,690
   * - Detailed route
     - 2,156 s
     - +24.8
     - +8.2
     - 39,470
     - 5,690
   * - ECO plan and ECO
     - 79 s, 75 s
     - +25.6
     - +8.2
     - 39,470
     - 5,690
   * - Sign-off command
     - 580 s
     - +22.4
     - +10.5
     - 39,470
     - 5,690

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, slow corner, function and shift
     - +22.4 ps, +5,714 ps
   * - Hold slack, fast corner
     - +10.5 ps
   * - Port registers, farthest from the mean
     - 28.4 ps, against 50
   * - Clock latency, skew, pin slew at typical
     - 283.7 ps, 97.0 ps, 49.5 ps against 60
   * - Static drop, power at the workload
     - 0.72% (5.1 mV), 58.7 mW, of which 45.9 mW is the SRAMs'
   * - Router and DRC deck violations
     - 0 and 0
   * - Placed cells, cell area, utilization
     - 39,470, 5,690 um2, 59.5% with the SRAMs
   * - Wire length
     - 279 mm
   * - Bench, coverage, mutants
     - 12 of 12 runs, 99.8% of lines and 99.2% of branches, 29 of 30 and
       19 of 20

The SRAMs' power and timing rest on the kit's typical-only fakeram views and
the specification's power figures, so IR drop and power are estimates.

.. image:: signoff-b618a63.png
   :width: 600
