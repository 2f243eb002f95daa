Closing run signoff-08040e0
===========================

This run is ``make signoff`` from a fresh clone of commit ``08040e0`` with an
empty ``build/``, in a checkout that stands beside the locked limits, so that
the sign-off command compared them too. It ran on 8 threads and took about 75
minutes to the verdict, beside a second run on the same machine, and about 20
more for the hand-off, its checks, the own checks and the hold and skew
report. It is also the build of the release run (see the README).

The flow from synthesis to detailed route was the same as in run
``signoff-b618a63``, and the routed database came out byte-identical to that
of the trial runs of ``820a5e2``. The ECO plan found no port register more
than 40 ps from the mean, so the ECO wrote the routed database unchanged::

   eco: before, registers' mean 304.6 ps, worst port register -30.0 ps (u_stream_ref.port_q[86]$_DFF_P_)
   eco: 0 port registers to move

The sign-off command passed every check, the lock and both goals included,
and compared the recorded figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  clocks       10 of 10 items passed, 450 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals read ``die_area_um2/min 26508 (at least 26500)``,
``die_area_um2/max 26508 (at most 26520)`` and
``bench_cycles_per_block 135.48 (at most 240)``. ``runs/signoff-08040e0-verdict.txt``
holds the verdict lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, slow, function
     - +22.4 ps
   * - Setup slack, slow, shift
     - +5,714 ps
   * - Hold slack, fast
     - +10.5 ps
   * - Mean register clock arrival, slow, typical, fast
     - 283.7, 208.9, 166.2 ps
   * - Register skew, slow
     - 97.0 ps
   * - Port registers, farthest from the mean
     - 28.4 ps (``u_stream_ref.port_q[86]``), against 50 ps
   * - Clock pin slew, typical
     - 49.5 ps, against 60 ps
   * - Static drop
     - 0.72% (5.1 mV), against 2%
   * - Power, function, typical
     - 58.7 mW, of which 45.9 mW is counted for the SRAMs
   * - Router and DRC deck violations
     - 0 and 0
   * - Placed cells, synthesized standard cells
     - 39,470 and 32,992, against a bar of 80,000
   * - Die area
     - 26,508 um2

The own checks all passed::

   scan_shift: PASS, 16 of 16 chains intact, 387 to 388 flops, 6201 scan flops
   reset_x: PASS, no control output unknown in 7002 cycles (RTL)
   reset_x_netlist: PASS, no control output unknown in 7002 cycles (build/checks/final/reset_x/final.v)
   stage_slack: PASS, spread 93.2 ps, from s9_center (325.4 ps) to s5_tree1 (418.7 ps), limit 150 ps
   loop_length: PASS, shortest step loop 9 cycles, target 9
   vt_mix: PASS, SLVT 0.0% of 39470 cells, limit 28%
   utilization: PASS, starting 54.09% (target 54.0%), final.odb 59.06%
   fanout: PASS, 0 datapath registers over 24 sinks, worst 23
   check_views: PASS
   check_handoff_sdc: PASS, slow, func: 436 ports, 7 without paths under both, 857 slacks compared, largest difference 0.000 ps (all equal); shift: ... largest difference 0.460 ps (ref_valid setup), limit 1.0 ps
   check_handoff_sdc: PASS, fast, func: ... largest difference 0.119 ps (cmd_data[7] hold); shift: ... largest difference 0.179 ps (cmd_ready hold), limit 1.0 ps

``runs/signoff-08040e0-reports.txt`` holds excerpts of the per-stage slack
and fan-out reports that the hand-off carries.

A second run beside this one applied two flow changes from the hold and skew
record, a 10 ps hold margin and far-leaf clock buffers fed from above their
leaf buffer. It is recorded in :doc:`hold_and_skew`. It did not replace this
run, because its figures moved beyond the record and a fresh run with the
record renewed could not finish in this session.
