signoff-db1e084: first sign-off from an empty build folder
==========================================================

This run is ``make signoff`` on a fresh clone of commit db1e084 with an empty
``build/``, the RTL after the second design review (both reset edges
synchronized, stream alignment by row tags, packed lane registers, three
copies of ``header_row_start``). Nothing was run by hand. It reached the
verdict about an hour after it started, on 8 threads, and detailed route took
1,938 s of that.

The verdict was SIGNOFF FAIL on three checks.

::

   FAIL  rtl          7 of 8 items passed, 323 s
           fail pending/*: nothing fails under the pending row ime:rtl: remove the row
   FAIL  clocks       9 of 10 items passed, 370 s
           fail port_skew/func/SS/clk: 0.051443 ns (at most 0.05), u_stream_cur.ready_q$_SDFF_PN1_/CLK at 0.3424, mean 0.291; 1 of 419 port registers over
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 520, recorded as 514 (within 0.02)
           fail setup_slack_ns: 0.033727, recorded as 0.009356 (within 0.02)

The RTL check itself passed: with packed declarations every register of the
RTL pairs with one of the netlist, and only the stale pending row failed. The
record check compares with ``runs/signoff.csv`` of the previous RTL, which had
four fewer ports and less setup slack, and is recorded again from the run
that signs off. The project's own checks passed except the stage spread.

::

   stage_slack: FAIL, spread 180.0 ps, from s1_addr (254.2 ps) to s5_tree1 (434.2 ps), limit 150 ps
   fanout: PASS, 0 datapath registers over 24 sinks, worst 23

Diagnosis
---------

Port skew. ``u_stream_cur.ready_q`` and ``port_valid_q`` sit on the west
edge under a leaf net that arrives late (+53.8 ps and +45.7 ps from the mean
at the slow corner in the flow's extraction, late arrival). The tree builder
balances all registers and does not hold the port registers to the mean. The
miss is 1.4 ps.

Stage spread. Stage 1 ends at the reference banks' address pins. Its worst
path starts at ``u_step_control.stall``, whose clock arrives at 338 ps while
the bank clock arrives at 255 ps, and runs through the read selects (a NOR2
with 11 loads, a buffer with 11, an inverter with 8) and an OAI22x1 that drives
the wire to the bank, 602 ps of data path in all. Repair only mends negative
slack, so the path kept its weak cells with 254 ps to spare.

Fixes
-----

* A new stage, ``flow/eco.tcl``, moves port registers more than 40 ps from
  the mean to a clock net near the mean, after detailed route.
* The flow's constraints hold the paths into the banks' address and enable
  pins to 480 ps of data path, so that repair speeds them up. Sign-off
  still times them against the clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, placed
     - 32,992, 39,533
   * - Cell area
     - 5,696 um2, 59.6% of the core with the SRAMs
   * - Setup slack, slow corner, function
     - +33.7 ps
   * - Hold slack, fast corner
     - +7.6 ps
   * - Port registers, farthest from the mean
     - 51.4 ps, against 50
   * - Clock skew, latency, pin slew
     - 97.3 ps, 291.0 ps, 45.1 ps
   * - Static drop, power
     - 0.75% (5.3 mV), 58.7 mW
   * - Router and DRC violations
     - 0 and 0
   * - Stage spread after route
     - 180.0 ps, against 150
