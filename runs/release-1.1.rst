Release 1.1
===========

Release 1.1 changes the flow and the hand-off only. The RTL, the bench and
its cases are those of release 1.0; the locked limits now hold the bench and
the cases too, and ``signoff lock`` passed on every run below. This record
gives the changes, the trials that chose them, and the closing and release
runs, against the closing run of release 1.0, ``signoff-08040e0``.

Closing and release runs
------------------------

``record-94f2f7a`` is ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``94f2f7a`` with an empty ``build/``, beside the locked
limits, on 8 threads. It gave SIGNOFF PASS and wrote the figures that commit
``f5c97da`` recorded in ``runs/signoff.csv``. Its hand-off SDC check then
failed at slow (1.32 ps against 1 ps, see Hand-off below), which commit
``c26ad1c`` mended.

``signoff-c26ad1c`` is the closing run: ``make signoff`` from a fresh clone
of commit ``c26ad1c`` with an empty ``build/``, beside the locked limits, on
8 threads. Its databases from synthesis to detailed route are byte-identical
to those of ``record-94f2f7a``, and sign-off's figures equal them. The ECO
plan found no port register more than 40 ps from the mean and moved none.
The sign-off command passed every check, with the lock, the goals and the
comparison with the recorded figures::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed: the eight own checks, ``check_floorplan``,
``check_views`` and ``check_handoff_sdc`` at slow and fast (every port slack
equal). ``runs/signoff-c26ad1c-verdict.txt`` holds the verdict lines and
``runs/signoff-c26ad1c-reports.txt`` excerpts of the hand-off and project
reports.

The release run judged that build with the release bars::

   signoff run signoff/ime.toml --release --out build/signoff/release -j 8

It gave SIGNOFF PASS with 29 checks passed, the lock and the record
compared, ``release`` true in its ``report.json`` and no check left unrun
(``runs/release-1.1-verdict.txt``). It judged the closing run's build in
place and rebuilt nothing.

Before and after
----------------

Sign-off's figures, and the project's reports where named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, ``signoff-08040e0``
     - 1.1, ``signoff-c26ad1c``
   * - Setup slack, slow, func
     - +22.4 ps
     - +16.7 ps
   * - Hold slack, fast
     - +10.5 ps
     - +6.6 ps
   * - Register skew, slow
     - 97.0 ps
     - 66.0 ps
   * - Port registers, farthest from the mean arrival
     - 28.4 ps
     - 32.4 ps
   * - Clock-pin slew, typical
     - 49.5 ps
     - 45.6 ps
   * - Hold buffers (``hold_skew``, fast)
     - 4,582 (11.6% of cells)
     - 1,487 (4.1%)
   * - Placed cells
     - 39,470
     - 36,387
   * - Cell area
     - 5,690 um2
     - 5,377 um2
   * - Wire length
     - 278,974 um
     - 280,244 um
   * - Power, total
     - 58.68 mW
     - 58.64 mW
   * - SRAMs (Liberty and the specification's figures)
     - 45.93 mW
     - 45.93 mW
   * - Standard cells
     - 12.74 mW
     - 12.70 mW
   * - of which clock
     - 4.51 mW
     - 4.56 mW
   * - of which sequential
     - 4.55 mW
     - 4.57 mW
   * - of which combinational
     - 3.69 mW
     - 3.58 mW
   * - Leakage
     - 0.948 mW
     - 0.948 mW
   * - Static drop
     - 0.72%
     - 0.73%
   * - Stage spread (``stage_slack``)
     - 93.2 ps
     - 84.8 ps
   * - Datapath fan-out, worst
     - 23
     - 23
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Scan links between clock gates
     - 2,648 of 6,185
     - 187 of 6,185

Standard-cell power is total less the SRAMs, and equals clock, sequential and
combinational together. It fell by 0.04 mW. The clock share rose by 0.05 mW,
from the 11 buffers that balance the gated trees and the far-leaf buffers'
longer input wires; the combinational share fell by 0.11 mW with the hold
buffers. Setup slack fell by 5.7 ps and stays above the flow's 10 ps margin.

Scan chains
-----------

``flow/stitch.tcl`` now chains each stripe in runs of one clock gate, and
``flow/restitch.tcl`` orders each run by leaf net once the tree is built. The
scan description counts the links whose two flops sit under different gates:
2,648 of 6,185 in 1.0, 187 in 1.1, which is as many as the stripes' gates
require (``check_floorplan`` checks it chain by chain). After the tree, 5,098
of the 5,998 links under one gate launch and capture on one leaf net (3,543
before the leaf order). The 16 chains keep 387 or 388 flops, every first and
last flop lies within 36 um of its pin, and ``scan_shift`` passed through
every chain. The links are longer: 21.4 mm in all, against 14.9 mm.

Clock tree
----------

The far-leaf buffers now hang one level up, and each clock gate whose
registers lie over 10 ps from the ungated registers' mean at the slow corner
is moved one buffer stage toward it (``doc/physical.rst``, Clock tree). Eleven
gates got a buffer. The depth from ``clk`` to a register is now 7 to 9 cells
(6 to 9 in 1.0), and the gates' group means at the typical corner run from
12.8 ps early to 13.3 ps late (23.5 early to 13.6 late in 1.0). The latest
registers are ungated ones at the west edge and the ``u_stream_cmd`` entries,
behind two trunk nets whose wires add 20 to 31 ps.

SRAM clock pins against the registers' mean at the typical corner, from
``hold_skew`` with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.0
     - 1.1
   * - ``u_cur_even``
     - -18.1 ps
     - -19.9 ps
   * - ``u_cur_odd``
     - -19.1 ps
     - -20.8 ps
   * - ``u_line``
     - -12.1 ps
     - -15.1 ps
   * - ``u_ref_ee``
     - -22.1 ps
     - -23.8 ps
   * - ``u_ref_eo``
     - -22.6 ps
     - -24.3 ps
   * - ``u_ref_oe``
     - -15.8 ps
     - -18.2 ps
   * - ``u_ref_oo``
     - -14.3 ps
     - -17.2 ps

Hold margin
-----------

``scripts/hold_shift.tcl`` lists each endpoint's hold slack at the fast corner
at global route and on the final database with sign-off's parasitics, and
compares them. On release 1.0 the endpoints within 20 ps of hold at global
route lost 5.7 ps at most. On trial ``trial-stitch10-f262af7`` (chains by
gate, 10 ps margin, no gate balancing) they lost 9.1 ps at the 0.1% point and
18.4 ps at worst, and sign-off read +1.1 ps of hold. The endpoint that lost
18.4 ps is a scan link between clock gates: its data path read 65.6 ps at
global route and 52.9 ps extracted, since the global-route estimate gave its
wire 13.2 fF against 8.8 fF. The margin is therefore 12 ps. The closing run's
report::

   hold_shift: first slack under 20.0 ps, 3881 endpoints: shift mean -0.4 ps, worst -7.3 ps, 0.1% -4.4 ps, 1% -2.9 ps, 5% -1.6 ps, best +17.2 ps

Hold buffers by the endpoint of their worst hold path, at the fast corner with
sign-off's parasitics. The closing run's line::

   hold_skew: hold buffers: 1487 of 36387 cells (4.1%), 151.2 um2, 1468 HB4xp67_ASAP7_75t_L, 19 BUFx2_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
   * - Scan links between clock gates
     - 2,334
     - 118
   * - Scan links under one gate
     - 928
     - 176
   * - Input ports to registers
     - 590
     - 591
   * - Register to register, data
     - 409
     - 281
   * - SRAM inputs
     - 321
     - 321
   * - All
     - 4,582
     - 1,487

Trials at global route
----------------------

Each change was judged at global route before a full run. The trials on
1.0's placement ran the tree and global route stages on 4 threads, those
from synthesis on 4 or 6; figures are the flow's, with parasitics from the
global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Cells
     - Skew, slow
     - Setup
     - Hold
   * - 1.0 (``signoff-08040e0``)
     - 4,582
     - 39,470
     - 99.5 ps
     - 11.6 ps
     - 15.0 ps
   * - 10 ps margin, far-leaf buffers one level up
     - 3,186
     - 38,074
     - 83.4 ps
     - 10.4 ps
     - 10.0 ps
   * - the same, gates balanced
     - 3,235
     - 38,134
     - 63.7 ps
     - 11.9 ps
     - 9.3 ps
   * - chains by gate, 10 ps margin, far-leaf (``groute-stitch-f262af7``)
     - 1,474
     - 36,365
     - 83.1 ps
     - 10.4 ps
     - 10.0 ps
   * - the same, runs ordered by leaf
     - 1,321
     - 36,212
     - 83.5 ps
     - 10.4 ps
     - 10.0 ps
   * - all of it, 10 ps margin (``groute-margin10-12318a7``)
     - 1,277
     - 36,177
     - 63.8 ps
     - 11.5 ps
     - 9.2 ps
   * - all of it, 12 ps margin (``groute-margin12-12318a7``)
     - 1,487
     - 36,387
     - 64.0 ps
     - 12.4 ps
     - 12.0 ps

The gate balancing alone raised the hold buffers slightly, because with the
chains of 1.0 the clock term between neighbouring gates grew in one direction
as it fell in the other; with chains by gate few links cross gates. The
option ``-balance_levels`` of the tree builder is obsolete in this OpenROAD
and changed nothing. Moving gates onto ungated trunk nets nearby and
splitting the two long west trunks each made the skew worse, and were
dropped.

Hand-off
--------

The timing models' input arcs now start at the pin: no input has a driving
cell, and each setup and hold arc is a table over the pin's transition from
5 to 150 ps. ``check_views`` times the block without a driver at 8 and
130 ps and compares each table there within 1% or 1 ps; it failed on the
models of 1.0 (1,380 arcs not tabled, ``ref_data`` setup off by up to
32 ps). ``make handoff`` stops when sign-off's SPEF or its record of the
database (a sha256 that the sign-off recipe writes) is missing or differs.

On ``record-94f2f7a`` no clock pin matched the reference registers of both
corners within 1.34 ps, and ``check_handoff_sdc`` failed at slow by 1.32 ps
(``cmd_data[36]`` setup). The hand-off now writes each mode's SDC for each
corner, each counting from that corner's own register, and the check
compares each corner with its own file.

Open
----

- The hold margin rests on the global-route wire estimate, which overstates
  the delay of long links; a few endpoints lose up to 18.6 ps between global
  route and sign-off. None was near the margin in the closing run.
- Setup slack is 5.7 ps below release 1.0's.
- The other open items of release 1.0 remain, as the README lists them.
