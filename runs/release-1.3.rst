Release 1.3
===========

Release 1.3 adds a 1.25 GHz grade of the released block: the same frozen RTL,
the same locked bench and cases, the same floorplan, die, pins, macros and
power grid, closed at 0.8 ns at the slow corner. ``GRADE=1250`` on any make
target selects it, with its own build folder ``build/ime_1250/``, sign-off
configuration ``signoff/ime_1250.toml`` (sign-off name ``ime_1250``) and
limits ``signoff/ime_1250.limits.toml``, written from the grade's targets and
read by ``signoff validate``. The 1.0 GHz grade stays the released design,
with its locked limits and its build. This record gives the trials, the
closing and release runs of the grade, and the grade against the 1.0 GHz
grade of run ``signoff-dd6dabc``.

Closing and release runs
------------------------

``record-b316c24`` is ``make signoff GRADE=1250 SIGNOFF_ARGS=--record`` from a
fresh clone of commit ``b316c24`` with an empty ``build/``, beside the locked
limits, on 8 threads. It gave SIGNOFF PASS with 28 checks passed (the record
not yet judged), wrote the ``ime_1250`` rows that commit ``2f3b604`` holds in
``runs/signoff.csv``, and every project check passed. make took 5,477 s, 2,445
of them in detailed route, beside a 1.0 GHz run on 8 more threads.

``signoff-2f3b604`` is the closing run: ``make signoff GRADE=1250`` from a
fresh clone of commit ``2f3b604`` with an empty ``build/``, beside the locked
limits, on 8 threads. make took 5,178 s (86 minutes), 2,166 of them in detailed
route, beside the 1.0 GHz run and a CI run for part of it. Its databases from synthesis to ``final.odb`` are byte-identical to
those of ``record-b316c24``, and sign-off's figures equal them. The ECO plan
found no port register more than 40 ps from the mean and moved none. The
sign-off command passed every check, with the lock, the goals and the
comparison with the recorded figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed: the ten own checks, ``check_floorplan``,
``check_views`` (the Liberty at 0.8 ns) and ``check_handoff_sdc`` at slow and
fast (every port slack equal). ``runs/signoff-2f3b604-verdict.txt`` holds the
verdict lines and ``runs/signoff-2f3b604-reports.txt`` excerpts of the
hand-off and project reports; ``runs/signoff-2f3b604.png`` is its layout.

The release run judged that build with the release bars::

   signoff run signoff/ime_1250.toml --release --out build/signoff/release_1250 -j 8

It gave SIGNOFF PASS with 29 checks passed, the lock and the record
compared, ``release`` true in its ``report.json`` and no check left unrun
(``runs/release-1.3-verdict.txt``). It took about 10 minutes, ran beside the
closing run's own checks, and judged the closing run's build in place.
``signoff/pending`` is empty.

From the same commit ``2f3b604``, ``make signoff`` of the 1.0 GHz grade gave
SIGNOFF PASS with 29 checks passed, the lock, the goals and the comparison
with its recorded figures among them, and every project check passed. It ran
in a clone whose ``build/`` started empty at ``7bdc6d4`` and was rebuilt by
make from synthesis on at ``b316c24``, where every stage's inputs had
changed. ``2f3b604`` differs from ``b316c24`` in ``runs/signoff.csv`` only,
so make reran the sign-off command and the checks (run
``signoff-2f3b604-1000``). Its
databases from synthesis to ``final.odb`` are byte-identical to those of
``signoff-dd6dabc``: the changes common to both grades (the grade setting, the constraints
that take the period from it, the hold repair by class, which the 1.0 GHz
grade runs as one pass at 12 ps, and ``trim_hold_cells``, which finds no path
short of setup there) moved none of them.

Trials
------

Each trial ran the flow to global route on 8 threads, from the working tree
of its time, and was read with ``scripts/path_classes.tcl``, which gives the
worst setup slack at the slow corner and hold slack at the fast corner of
each path class (each port group in and out, the ready outputs, the
``result_ready`` input, each loop stage, the SRAM inputs and outputs) and
takes the worst refill input path apart. ``runs/trials-1250-classes.txt``
holds its reports at global route. Trial G is the grade's first routed run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Refill setup, hold at global route
     - Worst setup, hold
     - Hold buffers
   * - ``trial-1250-a``
     - the released flow at 0.8 ns, synthesis mapped for 0.8 ns, hold margin
       20 ps
     - -8.7 ps, -7.3 ps
     - -8.7 ps, -7.3 ps
     - 5,393
   * - ``trial-1250-b``
     - port register clock gates aimed 20 ps ahead of the mean
     - stopped at the tree on a script error; its change went into C
     -
     -
   * - ``trial-1250-c``
     - B, and scan inputs at 12 ps
     - +17.5 ps, -2.6 ps
     - +9.3 ps, -2.6 ps
     - 2,071
   * - ``trial-1250-d``
     - C without the aim, input ports at 10 ps
     - -2.6 ps, -6.0 ps
     - -2.6 ps, -6.0 ps
     - 1,971
   * - ``trial-1250-e``
     - D, with HB2 alone on the input ports
     - -0.9 ps, +8.0 ps
     - -0.9 ps, +8.0 ps
     - 2,387
   * - ``trial-1250-f``
     - E, HB4 first to 15 ps short, 16 ps for SRAM inputs and the rest
     - -3.4 ps, +11.7 ps
     - -3.4 ps, +10.5 ps
     - 1,812
   * - ``trial-1250-g``
     - F through sign-off: ``make signoff GRADE=1250`` from a fresh clone of
       ``7bdc6d4``
     - sign-off: +7.0 ps; -0.2 ps at ``cur_data[56]``
     - sign-off: +7.0 ps, -0.2 ps
     - 1,812
   * - ``trial-1250-h``
     - G, input ports at 15 ps, delay cells stepped down on paths short of
       setup
     - +1.4 ps, +14.3 ps
     - -4.8 ps (the flow's bound on the bank address), +11.9 ps
     - 1,978
   * - ``trial-1250-i``
     - H, synthesis mapped for 1.0 ns
     - +10.9 ps, +15.8 ps
     - +3.0 ps (the same bound), +12.0 ps
     - 1,929

What each trial showed:

- A. The refill inputs were the only class short of setup, and also short of
  hold. The worst refill path (into ``u_stream_ref.port_q[105]``) held 29 ps
  of input buffer, 5 ps of wire, 172 ps of two HB4 hold cells, 34 ps of
  clock that the port register gets before the budget's reference register
  (both derated, with the driver), 19 ps of setup and 30 ps of uncertainty.
  So the 301 ps of release 1.2 was set by hold repair: the port registers
  are clocked about 44 ps after the reference at the fast corner, where a
  port input's hold counts from the reference, and each HB4 step adds about
  35 ps there and 80 ps at the slow corner. The 20 ps margin also took 3,602
  hold buffers on scan links.
- B and C. Aiming the port register gates 20 ps ahead of the mean moved the
  registers 32 ps earlier at the slow corner but only about 10 ps at the
  fast one, since a buffer step is mostly cell delay, which is about half as
  long at the fast corner. Setup paid one for one, the register skew at the
  slow corner rose to 70.1 ps, at the bar, and the aim was dropped. Scan
  inputs at 12 ps, their own shift being smaller, cut the hold buffers to
  2,071.
- D and E. A port margin of 10 ps still left two HB4 cells on the worst
  refill paths, where about 49 ps was needed at the fast corner; HB2 steps of
  about 17 ps met both checks, at four cells a path and 2,387 hold buffers.
- F. The delay cells first, to one HB2 step short of the port margin, and HB2
  for the rest, with 16 ps for the general class, gave 1,812 hold buffers.
- G. Through sign-off, setup was +7.0 ps, and hold missed by 0.2 ps at a
  current-pixel input. The flow reads every port input's hold 4.49 ps better
  than sign-off (the same figure on all 327 port registers, and none on
  other paths), because its one session of both corners counts the budgets
  from one register for both corners, while sign-off takes the register
  nearest the fast corner's own mean. Sign-off also needed the workload run
  at 0.8 ns, and two registers of step control drove 25 sinks, over the
  fan-out target of 24.
- H. Input ports at 15 ps (their 9.3 ps shift on G plus the 4.5 ps), and
  ``trim_hold_cells`` after the hold repair at global route, which steps delay
  cells on paths short of setup down to smaller HB cells while each class
  keeps its margin, gave back 11 ps on G's refill paths.
- I. Mapping for 1.0 ns, as the 1.0 GHz grade does, gave the same netlist as
  that grade, fan-out 23, and loop stages of 113.4 ps and more at global
  route (96.7 ps on A's 0.8 ns netlist). This is the flow of the release.

Threshold voltage
-----------------

SLVT is allowed only in setup repair, on paths with negative slack against
the 10 ps margin, after the clock tree and at global route; there is no
blanket swap. Hold repair follows the last setup repair, and the loop stages
are read after route. The closing run's lines::

   vt_mix: 37497 standard cells in build/ime_1250/final.odb
   vt_mix: SLVT    113 cells   0.3%       11.9 um2   0.2% of the area
   vt_mix: LVT   37384 cells  99.7%     5471.4 um2  99.8% of the area
   vt_mix: RVT       0 cells   0.0%        0.0 um2   0.0% of the area
   vt_mix: PASS, SLVT 0.3% of 37497 cells, limit 28%
   stage_slack: PASS, spread 106.4 ps, from s3_align (140.7 ps) to s1_addr (247.0 ps), limit 150 ps

The 113 SLVT cells, each counted on the worst setup path through it at the
slow corner (read on ``record-b316c24``, whose database is the same): 27 on the SRAMs' address and enable paths, 16 on the step
control's stall register, 23 on the enables of the stream buffers' clock
gates, 6 on the refill inputs, 7 on other register paths and 34 through
which no functional path is timed.

Hold
----

The grade started at a 20 ps margin, above the 13.1 ps that near-margin
endpoints lost on release 1.2, and chose a margin for each class of
endpoint from the shift of that class (``make hold_shift`` now gives each
class near its own margin): scan inputs 12 ps, input ports 15 ps, SRAM
inputs and the rest 16 ps. The closing run's lines::

   hold_shift: hold, 13660 endpoints under 100 ps in both lists, 31 only in the first
   hold_shift: hold all, 13660 endpoints: shift mean -0.6 ps, worst -21.1 ps, 0.1% -15.2 ps, 1% -9.1 ps, 5% -5.4 ps, best +17.6 ps
   hold_shift: hold first slack within 20 ps of 16 ps, 8085 endpoints: shift mean -0.3 ps, worst -17.0 ps, 0.1% -10.4 ps, 1% -6.4 ps, 5% -3.7 ps, best +16.2 ps
   hold_shift: hold scan inputs, first slack within 20 ps of 12 ps, 5632 endpoints: shift mean -0.6 ps, worst -14.8 ps, 0.1% -7.8 ps, 1% -3.9 ps, 5% -1.8 ps, best +9.0 ps
   hold_shift: hold SRAM inputs, first slack within 20 ps of 16 ps, 435 endpoints: shift mean +5.0 ps, worst -11.5 ps, 0.1% -11.5 ps, 1% -8.7 ps, 5% -6.6 ps, best +13.1 ps
   hold_shift: hold other endpoints, first slack within 20 ps of 16 ps, 1797 endpoints: shift mean -0.3 ps, worst -17.0 ps, 0.1% -12.9 ps, 1% -7.6 ps, 5% -5.3 ps, best +16.2 ps

Near their own margins, the 0.1% points lie under each margin (scan inputs
7.8 ps against 12, SRAM inputs 11.5 against 16, the rest 12.9 against 16),
but the worst single endpoint of the scan inputs lost 14.8 ps, of the rest
17.0 ps, both more than their margin. Both started well above it and ended
with positive slack, and sign-off hold is +3.6 ps. The margins were not
raised: at 20 ps the scan links alone took 3,602 hold buffers on
``trial-1250-a``, against the bar of 2,000, and the grade holds 1,929. This
stays open.

::

   hold_skew: hold buffers: 1929 of 37497 cells (5.1%), 179.5 um2, 1334 HB4xp67_ASAP7_75t_L, 26 BUFx2_ASAP7_75t_L, 569 HB2xp67_ASAP7_75t_L
     table: hold buffers in the final block, each counted once, in the class of the worst hold path through it
     SRAM input, all buffers                                             545  28.3%
     input port to register, all buffers                                 553  28.7%
     register to register, data, all buffers                             484  25.1%
     register to register, scan, all buffers                             347  18.0%
     table: endpoints under the 16 ps hold margin with the hold buffers taken out, each counted once
     SRAM input, all endpoints                                           698  20.6%
     input port to register, all endpoints                               344  10.2%
     register to register, data, all endpoints                           532  15.7%
     register to register, scan, all endpoints                          1814  53.5%

The grade against the 1.0 GHz grade
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, ``signoff-dd6dabc``
     - 1.25 GHz, ``signoff-2f3b604``
   * - Setup slack, slow, func
     - +18.8 ps
     - +15.0 ps
   * - Setup slack, slow, shift
     - +5,706 ps
     - +5,758 ps
   * - Hold slack, fast
     - +0.5 ps
     - +3.6 ps
   * - Worst refill input, setup at slow
     - +18.8 ps with 350 ps inside the block
     - +15.0 ps with 280 ps inside the block
   * - Loop stages, worst setup slack at slow (``stage_slack``)
     - +324.6 to +413.0 ps, spread 88.4 ps
     - +140.7 to +247.0 ps, spread 106.4 ps
   * - Register skew, slow (sign-off)
     - 64.7 ps
     - 46.6 ps
   * - Port registers, farthest from the mean
     - 32.6 ps (limit 50)
     - 24.1 ps (limit 40)
   * - Clock-pin slew, typical
     - 47.1 ps
     - 43.7 ps
   * - Hold buffers (``hold_skew``, fast)
     - 1,511
     - 1,929
   * - Functional cells (``utilization``)
     - 36,413, 5,379.3 um2
     - 36,939, 5,413.2 um2
   * - SLVT share (``vt_mix``)
     - 0.0%
     - 0.3%, 113 cells
   * - Synthesized standard cells
     - 32,992
     - 32,992, the same netlist
   * - Wire length
     - 281,230 um
     - 282,185 um
   * - Power, total, at the workload
     - 58.639 mW at 1.0 GHz
     - 73.121 mW at 1.25 GHz
   * - SRAMs (Liberty plus the specification's figures)
     - 45.93 mW
     - 57.20 mW
   * - Standard cells, with spares
     - 12.7048 mW, leakage 0.046 mW
     - 15.9254 mW, leakage 0.048 mW
   * - Static drop, worst rail
     - 0.73%
     - 0.93% (6.5 mV)
   * - Datapath fan-out, worst
     - 23
     - 23
   * - Spare cells, decap
     - 558; 15,894 (30.0%)
     - 558; 15,691 (30.0%)
   * - Throughput on the workload
     - 135.48 cycles a block, 7.38 million blocks a second
     - 135.48 cycles a block, 9.23 million blocks a second

Standard-cell power is summed from sign-off's per-instance table with the
SRAMs left out; leakage is at the typical corner, sign-off's power corner.
It rose 25.3%, with the clock by 25%, against the bar of 30%.
