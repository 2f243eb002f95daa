Release 1.2
===========

Release 1.2 changes the flow only: spare cells, decap placed before routing,
a comparison of the flow's wire RC with sign-off's extraction, and reports
that say what they count. The RTL, the bench and its cases are those of
release 1.1, and the die area is unchanged. ``signoff lock`` passed on every
run below. This record gives the changes, the trials that chose them, and the
closing and release runs, against the closing run of release 1.1,
``signoff-c26ad1c``.

Closing and release runs
------------------------

``record-7ac261d`` is ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``7ac261d`` with an empty ``build/``, beside the locked
limits, on 8 threads. It gave SIGNOFF PASS with 28 checks passed, wrote the
figures that commit ``dd6dabc`` recorded in ``runs/signoff.csv``, and every
project check passed. make took 4,094 s.

``signoff-dd6dabc`` is the closing run: ``make signoff`` from a fresh clone
of commit ``dd6dabc`` with an empty ``build/``, beside the locked limits, on
8 threads. make took 4,254 s (71 minutes), 29 minutes of it in detailed route. Its
databases from synthesis to ``final.odb`` are byte-identical to those of
``record-7ac261d``, and sign-off's figures equal them. The ECO plan found no
port register more than 40 ps from the mean and moved none. The sign-off
command passed every check, with the lock, the goals and the comparison with
the recorded figures::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed: the ten own checks (with ``check_spares`` and
``check_decap``), ``check_floorplan``, ``check_views`` and
``check_handoff_sdc`` at slow and fast (every port slack equal).
``runs/signoff-dd6dabc-verdict.txt`` holds the verdict lines and
``runs/signoff-dd6dabc-reports.txt`` excerpts of the hand-off and project
reports; ``runs/signoff-dd6dabc.png`` is its layout.

The release run judged that build with the release bars::

   signoff run signoff/ime.toml --release --out build/signoff/release -j 8

It gave SIGNOFF PASS with 29 checks passed, the lock and the record
compared, ``release`` true in its ``report.json`` and no check left unrun
(``runs/release-1.2-verdict.txt``). It judged the closing run's build in
place and rebuilt nothing. ``signoff/pending`` is empty.

Before and after
----------------

Sign-off's figures, and the project's reports where named. Both columns are
closing runs from a fresh clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, ``signoff-c26ad1c``
     - 1.2, ``signoff-dd6dabc``
   * - Setup slack, slow, func
     - +16.7 ps
     - +18.8 ps
   * - Setup slack, slow, shift
     - +5,695 ps
     - +5,706 ps
   * - Hold slack, fast
     - +6.6 ps
     - +0.5 ps
   * - Register skew, slow (flow's clock report after detailed route)
     - 66.0 ps
     - 64.7 ps
   * - Port registers, farthest from the mean arrival, slow
     - 32.4 ps
     - 32.6 ps
   * - Clock-pin slew, typical
     - 45.6 ps
     - 47.1 ps
   * - Hold buffers (``hold_skew``, fast)
     - 1,487
     - 1,511
   * - Functional cells (``utilization``)
     - 36,387, 5,377.2 um2
     - 36,413, 5,379.3 um2
   * - Spare cells (``check_spares``)
     - none
     - 558 in 31 groups, 70.1 um2
   * - Decap cells (``check_decap``)
     - none
     - 15,894, 2,438.9 um2, 30.0% of the whitespace
   * - Taps, fillers
     - 4,155; 288,324
     - 4,155; 208,821
   * - Cell area (sign-off, spares included)
     - 5,377.2 um2
     - 5,449.3 um2
   * - Wire length
     - 280,244 um
     - 281,230 um
   * - Power, total
     - 58.638 mW
     - 58.639 mW
   * - Standard cells, functional
     - 12.7039 mW
     - 12.7042 mW
   * - Spare cells, all leakage
     - none
     - 0.0006 mW
   * - Static drop, worst rail
     - 0.73%
     - 0.73%
   * - Stage spread (``stage_slack``)
     - 84.8 ps
     - 88.4 ps
   * - Datapath fan-out, worst
     - 23
     - 23
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Scan links between clock gates
     - 187 of 6,185
     - 187 of 6,185

The closing run's report lines::

   hold_skew: hold buffers: 1511 of 36971 cells (4.1%), 153.4 um2, 1483 HB4xp67_ASAP7_75t_L, 28 BUFx2_ASAP7_75t_L
   spare cells: 31 groups, 558 cells, 70.1 um2
   check_spares: farthest cell from a complete group 20.8 um at (2.5, 2.3), limit 30 um; 0 cells beyond
   check_decap: 1533 of 1533 clock cells have a decap within 5.0 um, the farthest of them at 3.55 um
   utilization: final.odb cells by kind: functional 36413 (5379.3 um2), spare 558 (70.1 um2), decap 15894 (2438.9 um2), tap 4155 (121.2 um2), filler 208821 (5698.0 um2)

``hold_skew`` counts the spare cells among the block's cells. Power is
sign-off's, at the typical corner on the bench's workload; the functional
standard cells and the spares are summed from sign-off's own per-instance
power table (``power/instances.tsv`` of each run), with the SRAMs left out.
Sign-off counts the decap cells, which have no Liberty view, with zero
power, like the taps and fillers. Standard-cell power with the spares is
12.7048 mW against 12.7039 mW: the functional cells rose by 0.33 uW and the
spares add 0.62 uW of leakage, so the rise is 0.95 uW, 0.33 uW more than the
spares' leakage. At the precision of the bar, 12.70 mW, it is met; at full
precision it is not, and the README lists it.

Wire RC calibration
-------------------

``flow/rc_calibrate.py`` (``make layer_rc``) fits each layer's resistance
and capacitance per micron, and each via's resistance, to sign-off's SPEF of
``signoff-c26ad1c``, both per micron of drawn wire and per micron of global
route as the estimate reads it, and writes ``flow/layer_rc.tcl``. Sign-off
extracts once, so its slow and fast SPEFs are the same file and one set of
values serves both corners. The table and its method are in
``doc/physical.rst``, Wire RC calibration.

The shift from global route to sign-off was measured on the 1.1 databases
under five sets of values. Hold is at fast for the endpoints within 20 ps of
the 12 ps margin; setup is at slow for those within 50 ps of zero (fewer than
20, so their 0.1% and 1% points are their worst).

.. list-table::
   :header-rows: 1

   * - Values on the 1.1 databases
     - Hold worst
     - Hold 0.1%
     - Hold 1%
     - Setup worst
   * - The kit's
     - -10.8 ps
     - -8.6 ps
     - -5.0 ps
     - -3.4 ps
   * - Fitted to the drawn wires
     - -13.2 ps
     - -7.7 ps
     - -4.8 ps
     - -7.3 ps
   * - Fitted to the global routes
     - -14.8 ps
     - -6.8 ps
     - -4.3 ps
     - -13.1 ps
   * - The same, M5 and the clock wire at the kit's value
     - -15.5 ps
     - -7.3 ps
     - -4.1 ps
     - -13.7 ps
   * - Fitted resistances, the kit's capacitances
     - -13.8 ps
     - -7.8 ps
     - -5.2 ps
     - -3.9 ps

No fitted set timed the block better. The fitted capacitances read the long
refill and SRAM nets low, so setup near zero would be optimistic by up to
13 ps, and every fitted set lost more on the worst hold endpoint. The flow
therefore keeps the kit's values, and the committed file is the record of the
fit, not an input of the flow. The hold margin stays at 12 ps.

On the closing run of 1.2, with the kit's values, ``make hold_shift`` gave::

   hold_shift: hold first slack within 20 ps of 12 ps, 7418 endpoints: shift mean -0.5 ps, worst -13.1 ps, 0.1% -10.3 ps, 1% -5.6 ps, 5% -2.6 ps, best +13.3 ps
   hold_shift: setup first slack within 50 ps of 0 ps, 18 endpoints: shift mean +11.1 ps, worst -2.9 ps, 0.1% -2.9 ps, 1% -2.9 ps, 5% -2.9 ps, best +36.2 ps

The worst endpoint near the margin, ``u_ref_oe.u_macro/wd_in[59]``, read
13.6 ps at global route and signed off at +0.5 ps. The endpoints that lose
most are SRAM write-data inputs, where one driver feeds the same pin of two
facing SRAMs across a channel, and scan links. Two SRAM clocks also moved:
``u_ref_oe`` and ``u_ref_oo`` are now clocked 4.2 and 4.5 ps after the
registers' mean at the typical corner (``hold_skew``), where 1.1 had them
18.2 and 17.2 ps before it, within the tree's 10 ps tolerance either way, so
their write-data inputs start with less hold slack and take 84 and 58 hold
buffers. A margin of
12 ps covered the shift on this run with 0.5 ps to spare; the next run that
changes the tree should take the SRAM clock tolerance or the margin from
this figure.

Spare cells
-----------

31 groups of 18 cells stand in the south half (14), the five channels
between SRAMs wide enough for rows (three each) and under the line buffer
(two), on a 30 um lattice derived from the macros (``doc/physical.rst``,
Spare cells). Every other standard cell lies within 20.8 um of a whole group,
and the spares are 1.29% of the standard-cell area. ``check_spares`` failed
once on a database with one group removed (37.4 um, 41 cells beyond 30 um)
and once with one cell removed (group not complete). Equivalence, RTL,
structure, crossings, gate-level simulation, scan shift (6,201 flops in 16
chains, 62 spare flops left out) and ``check_floorplan`` passed with the
spares. The spare flops' tied clock pins first made three flow steps read
the registers' mean as -inf: the tree's SRAM and gate balancing, the ECO
plan and the clock report. Every register query now goes through clock
``clk``. The placed-design gate of ``make ci`` lists the tied clock pins as
unclocked, and now allows that only for a spare flop's clock on a spare tie
net.

Decap
-----

Decap is placed in the global-route stage after hold repair, before the last
incremental global route and detailed routing. Routing has 0 violations,
DRC and LVS pass, and the fill after routing is plain filler. By region, from
``check_decap`` on the closing run:

.. list-table::
   :header-rows: 1

   * - Region
     - Decap cells
     - Area
     - Share of the whitespace
   * - South half
     - 9,837
     - 1,518.9 um2
     - 30.0%
   * - ``u_cur_even`` to ``u_cur_odd``
     - 264
     - 35.0 um2
     - 9.5%
   * - ``u_ref_ee`` to ``u_ref_eo``
     - 968
     - 151.1 um2
     - 23.1%
   * - ``u_ref_eo`` to ``u_ref_oe``
     - 981
     - 158.8 um2
     - 22.7%
   * - ``u_ref_oe`` to ``u_ref_oo``
     - 1,846
     - 265.1 um2
     - 50.0%
   * - ``u_ref_oo`` to ``u_line``
     - 1,404
     - 225.0 um2
     - 49.8%
   * - Below ``u_line``
     - 594
     - 85.0 um2
     - 23.1%
   * - All
     - 15,894
     - 2,438.9 um2
     - 30.0% of 8,137.0 um2

Of the cells, 1,533 stand beside the clock cells (one each, the farthest at
3.55 um), 5,369 along the SRAMs and 8,992 at the worst drop points. The
static drop is unchanged at 0.73%, as decap does not change a static figure;
the dynamic drop that it serves is not analysed.

Trials at global route
----------------------

Each change was judged at global route before a full run. Figures are the
flow's, with parasitics from the global routes, at 4 or 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree, setup / hold
     - Global route, setup / hold
   * - 1.1 (``signoff-c26ad1c``)
     - +10.8 / +5.8 ps
     - +12.4 / +12.0 ps
   * - Decap on 1.1's global-routed database
     - 
     - +12.4 / +12.0 ps, overflow 0, 16,055 decaps
   * - Spares and decap, registers of every clock (``record-a402a97``)
     - +11.1 / +3.5 ps
     - +6.1 / +11.7 ps
   * - Spares and decap, registers of ``clk`` (``record-7ac261d``)
     - +10.8 / +5.9 ps
     - +12.2 / +12.0 ps, overflow 0

``record-a402a97`` reached GDS but stopped at the clock report of the tree
(a domain error on the -inf mean), which showed the fault above; its SRAM
feeds had been moved in every pass.

Reports
-------

The two class tables of ``hold_skew`` now begin with a ``table:`` line that
says what they count (hold buffers, each in the class of the worst hold path
through it; endpoints under the margin with the hold buffers taken out), and
their totals say ``all buffers`` or ``all endpoints``. ``make hold_shift``
now reports setup at the slow corner beside hold at the fast corner.

Open
----

- Hold at sign-off is +0.5 ps, at an SRAM write-data input; the cause and the
  figures are under Wire RC calibration above.
- Standard-cell power rose 0.33 uW more than the spares' leakage (0.003%),
  met only at the bar's stated precision.
- The flow's own extraction after routing reads hold at -2.1 ps where
  sign-off reads +0.5 ps; sign-off is the one that counts.
- Decap has no capacitance in the kit, so its benefit is not quantified, and
  dynamic drop is not analysed.
- The other open items of release 1.1 remain, as the README lists them.
