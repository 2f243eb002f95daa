Rankweil-IME physical design
============================

Rankweil-IME is one flat ASAP7 block with seven SRAM macros. The four
reference banks stand along the north edge as two facing pairs, the current
buffer stands at the west end, and the line buffer at the east end. The
standard cells fill the channels between the macros and the band south of
them. This page gives the floorplan, the clocking, the power grid, scan and the
constraints, and derives their sizes. The flow that builds them is in
``flow/``, one script a stage, run by ``make``.

.. figure:: placement.png
   :width: 100%

   The placed block. Macros are blue, standard cells grey and pins red.

The figures below come from the netlist synthesized from the RTL at freeze,
and the routed figures from the run recorded in ``runs/``.

Flow
----

Each stage reads the checkpoint of the one before it and writes its own under
``build/ime/``. A stage reruns when the content of one of its inputs changes,
and not when only a file date does, so a fresh checkout reuses the kept build.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``, ``synth_stat.txt``
   * - ``make synth_rows1``
     - ``flow/synth.tcl``
     - ``synth_rows1/1_synth.v`` (cell count at ROWS_PER_CYCLE = 1 only)
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - ``make scan``
     - ``flow/scan.tcl``
     - ``4_scan.odb``
   * - ``make place``
     - ``flow/place.tcl``, ``flow/stitch.tcl``, ``flow/report_timing.tcl``
     - ``5_place.odb``, ``reports/5_place_*``
   * - ``make ir``
     - ``flow/report_ir.tcl``
     - ``reports/5_place_power.rpt``, static drop in the log
   * - ``make check_floorplan``
     - ``scripts/check_floorplan.tcl``
     - pass or fail on the placed database
   * - ``make layout_image``
     - ``flow/image.tcl``, ``flow/image.py``
     - ``images/5_place.png``
   * - ``make cts``
     - ``flow/cts.tcl``, ``flow/report_timing.tcl``, ``flow/report_clock.tcl``
     - ``6_cts.odb``, ``reports/6_cts_*``
   * - ``make groute``
     - ``flow/groute.tcl`` and the reports
     - ``7_groute.odb``, ``reports/7_groute_*``
   * - ``make droute``
     - ``flow/droute.tcl`` and the reports
     - ``8_droute.odb``, ``8_droute.spef``, ``reports/8_droute_*``
   * - ``make fill``
     - ``flow/fill.tcl``
     - ``final.odb``, ``final.def``
   * - ``make gds``
     - ``flow/gds.tcl``, ``flow/gds.py``
     - ``final.gds``
   * - ``make ir_final``
     - ``flow/report_ir.tcl``
     - ``reports/final_power.rpt``, static drop in the log
   * - ``make signoff``
     - the whole flow, then ``signoff run`` and ``make checks``
     - ``build/signoff/ime/``, ``logs/signoff.log``

All settings are in ``flow/settings.tcl``, by stage. Every OpenROAD stage runs
on 8 threads (``NUM_THREADS``). Two runs of one netlist give the same
placement and slack on any thread count (``runs/placement_repeatability.rst``),
so a change of slack between two runs comes from a change of the netlist.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and maps it at the slow corner (SS,
0.63 V, 100 C). The SRAMs are black boxes from their Liberty views. Flops are
mapped before ABC, so that each keeps the name of the register it holds, which
carries the stage name (``s4_diff`` and so on). DFFHQx4 and DFFLQx4 are not
used, because they have no scan twin. ABC maps for delay with a target of
1000 ps.

Every register that the reset decides gets a kit AND2 with ``reset_n`` in
front of its data pin (an OR2 with the inverted reset for a reset value of
1), which synthesis places before ABC maps the logic. ABC can otherwise fold
a synchronous reset into a register's own feedback, as it did for
``u_ref_cache.written[1][9]`` in release 1.6 (an AOI21 of the output and of
a second AOI21 of it). That logic is constant only in two-valued logic, so
the register stayed unknown through reset in the four-state simulation of
the netlist. ``flow/reset_gates.py`` finds these registers by evaluating
the generic netlist with ``reset_n`` low and every register, input and SRAM
output unknown: 241 reset to 0 and 13 to 1. The 103 other registers with a
synchronous clear are cleared by data conditions and keep their logic.

Synthesis uses LVT cells only. SLVT cells have the same footprint and are
faster, so ABC would choose them nearly everywhere and pass the 28% limit.
SLVT is therefore left to setup repair after the clock tree and after global
route, where each swap has a measured reason. Every stage reads the SLVT views
but bars the cells, and only setup repair frees them. The routed block holds
8 SLVT cells, under 0.1% of its cells, and each stage's summary counts them.

.. list-table::
   :header-rows: 1

   * - ROWS_PER_CYCLE
     - Cells
     - Standard-cell area
   * - 2 (planned)
     - 30,159
     - 4,114 um2
   * - 1
     - 23,353
     - 3,128 um2

Floorplan
---------

Core size
~~~~~~~~~

The core was sized at RTL freeze to hold the standard cells of the
synthesized netlist and the macros at 54% utilization, 1.5 wide to 1 high, and
is fixed since. The six 256x128 SRAMs are 16.72 um by 84 um and the 256x64
SRAM is 16.72 um by 42 um, 9,129 um2 together.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the synthesized netlist at freeze
     - 4,436 um2
   * - Core area, (4,436 + 9,129) / 0.54
     - 25,120 um2
   * - Core, width by height
     - 194.022 um by 129.330 um
   * - Die, with 2.16 um on each side for pins
     - 198.342 um by 133.650 um
   * - Cells after the tree, repair and routing, without taps and fill
     - 39,615 cells, 5,695 um2

The height is rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um), which leaves the core at 54.1%.

Macros
~~~~~~

The macros are never rotated, only mirrored, so that their pins stay on M4.
Every signal pin of an SRAM lies on one vertical edge, which is the west edge
in R0 and the east edge in MY. Each macro is flush with the top of the core
and on the 0.048 um M4 track grid. The script finds each macro as the only
block inside its wrapper and stops on a macro that has no place in the plan.

.. list-table::
   :header-rows: 1

   * - Wrapper, west to east
     - Orientation
     - Pins face
     - Gap to its west
   * - ``u_cur_even``
     - MY
     - east
     - 0 (west edge of the core)
   * - ``u_cur_odd``
     - R0
     - west
     - current channel, 3 shares
   * - ``u_ref_ee``
     - MY
     - east
     - two halos (backs face)
   * - ``u_ref_eo``
     - R0
     - west
     - even reference channel, 4 shares
   * - ``u_ref_oe``
     - MY
     - east
     - middle, 4 shares
   * - ``u_ref_oo``
     - R0
     - west
     - odd reference channel, 4 shares
   * - ``u_line``
     - R0
     - west
     - line channel, 3 shares

The two current SRAMs face each other across one channel, which holds their
write and read flops. Each pair of reference banks faces a channel that holds
the refill flops, the read flops and that parity's aligner. Step control sits
south of the middle, between the two reference channels, so that its address
wires and the lanes' SADs stay short. The line buffer at the east end faces
west into a channel next to the result port.

The width left after the macros and the back-to-back gap is divided among the
channels in the ratio 3, 4, 4, 4, 3. With the current netlist one share is
3.94 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Rows inside the halos
   * - Current
     - 11.82 um
     - 7.82 um
   * - Even reference, middle, odd reference
     - 15.76 um
     - 11.76 um
   * - Line
     - 11.82 um
     - 7.82 um

A 256x128 SRAM has 139 inputs. With room for five hold buffers on each, as
the fakeram models need about 50 ps of hold at every corner, a macro needs
about 700 BUFx2 cells (61 um2). The 2 um rows next to one pin edge hold
168 um2, so the hold buffers fit beside the pins and the rest of the channel
is left to logic. The floorplan refuses a channel below 10 um.

Each macro has a 2 um halo on all sides, in which the rows are cut, so no
cell is placed there. The band south of the macros is 42.0 um high and holds
the SAD lanes and the port logic.

Pins
~~~~

Pins are placed by script in bus order, each on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span
   * - North
     - M5
     - ``ref_valid``, ``ref_first``, ``ref_ready``, ``ref_data`` (131)
     - over the four reference banks
   * - West
     - M4
     - ``cur_*``, ``cmd_*`` (197)
     - below the current buffer
   * - East
     - M4
     - ``result_*`` (66)
     - below the line buffer
   * - South
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (36)
     - a scan pair under each chain's stripe, the clock in the middle

Taps
~~~~

``TAPCELL_ASAP7_75t_L`` is placed every 25 um in a checkerboard and at both
ends of every row, including the short rows beside the macros, so no cell lies
more than 30 um from a tap.

Clocking
--------

The clock enters at the middle of the south edge. There is one clock, and
the clock gates (``ime_clock_gate`` around ``ICGx1_ASAP7_75t_L``, 43 in the
netlist) take
``scan_en`` as their test enable, so every register is clocked in shift. The
SRAM clock pins hang on the register tree, not on a macro tree of their own.
Up to placement the clock is ideal. The tree is described under Clock tree
below.

Power grid
----------

The standard cells have rails on M1 and M2 (0.018 um). Power and ground
straps on M9 (0.4 um wide) alternate every 2.7 um, so that the narrowest row
region between two macros (7.82 um) meets both nets. They reach the rails
through via stacks of two cuts at every crossing, which keeps each stack
narrow and leaves M3 to M7 to signals. The M9 straps are the block's supply
pins.

Over each SRAM, the same M9 straps reach the macro's M4 supply pins through
via stacks of two cuts, and M8 straps (0.5 um wide, power and ground
alternating every 5.4 um) join them. M8 runs only over the SRAMs. Over the
rows an M8 strap would lie parallel to the rails and hide the ones below it
from the M9 vias, and pdngen then finds those rails unconnected.

The cut pitch of the via arrays above M6 is 0.114 um, which keeps them within
the kit's spacing rules. ``check_power_grid`` finds both nets fully connected.

The static drop target is 2% on each rail, with 4 mW for each 256x128 SRAM
and 2 mW for the 256x64 SRAM. ``make ir`` estimates it on the placed block at
the slow corner, fed over the whole of the M9 pins. The cells' power there
rests on the default switching activity, since the bench's workload is not
yet used.

.. list-table::
   :header-rows: 1

   * - Net
     - Estimated static drop
   * - VDD
     - 0.52%
   * - VSS
     - 0.88%

Scan
----

Every flop with a scan twin is rebuilt by odb as the matching SDFH flop under
its own name (OpenROAD's ``scan_replace`` crashes on this kit). Its SE pin is
tied to ``scan_en``. The two stages of the reset synchronizer are left out
by name, so that no chain passes through the synchronizer.

After global placement the scan flops are cut into 16 vertical stripes of
equal count (``flow/stitch.tcl``). Within its stripe a chain takes the flops of
one clock gate in one run, so a link crosses between gates only where one run
ends and the next begins. The runs go up and down the stripe in turn, each
starting at the remaining gate whose first flop lies nearest, and an even
number of runs brings the chain back to its scan output on the south edge.
After the clock tree is built, ``flow/restitch.tcl`` orders the inner flops of
each run by leaf net, so that most links launch and capture on one leaf. A
link between flops on one leaf net needs no hold buffer at the flow's hold
margin, and one across clock gates usually does. SDFH has only an inverted
output, so the data inverts at every flop of a chain.

The scan description in the hand-off names the clock gate above each flop
and counts the links between gates. Release 1.0 chained the stripes by place
alone and had 2,648 of its 6,185 links between clock gates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Scan flops
     - 6,204 (SDFHx1)
   * - Flops without scan
     - 2 (reset synchronizer)
   * - Chains
     - 16, four of 387 flops and twelve of 388

Constraints
-----------

The constraints are in ps and fF. ``constraints/ime_func.sdc`` and
``constraints/ime_shift.sdc`` are the sign-off modes, and
``constraints/ime_flow.sdc`` drives the flow. All three read
``constraints/ime_interfaces.sdc`` for the ports.

.. list-table::
   :header-rows: 1

   * - File
     - Period
     - ``scan_en``, ``test_mode``
   * - ``ime_func.sdc``
     - 1000 ps
     - held at 0
   * - ``ime_shift.sdc``
     - 10000 ps
     - ``test_mode`` held at 1, ``scan_en`` free and the scan flops' enable
       pins held at 1
   * - ``ime_flow.sdc``
     - 1000 ps
     - free

The flow leaves ``scan_en`` and ``test_mode`` free, so that the shift paths
behind the clock gates are timed and repaired for hold. It also sets a fanout
limit of 24, so that repair builds trees for wide nets such as ``scan_en``.
It holds the paths into the reference banks' address and enable pins, the
end of the step loop's first stage, to 480 ps of data path. Repair mends only
negative slack, and in run signoff-db1e084 the path from the stall register
through the read selects took 600 ps and left stage 1 180 ps below stage 5,
against the 150 ps that the specification allows between loop stages.

Mode shift holds the scan flops' own enable pins rather than ``scan_en``,
because OpenSTA passes no clock edge through a clock gate whose test enable
is constant, and every register behind a gate would go untimed. The spare
flops, whose enable is tied low, are left out.

Every mode has an uncertainty of 30 ps for setup and 10 ps for hold, a
BUFx2_ASAP7_75t_L driver on every input and 5 fF on every output. Cells and
nets are derated by 5% early and late, and the SRAMs by 10%, because their
Liberty is a typical view only. Port budgets count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``ref_*``
     - 650 ps
     - 650 ps
   * - ``cur_*``, ``cmd_*``
     - 450 ps
     - 450 ps
   * - ``result_*``
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period
   * - ``scan_en`` in shift
     - 40% of the period
     -
   * - ``scan_en``, ``test_mode`` otherwise
     - 0 ps
     -
   * - ``rst_n``
     - bounded to one period
     -

The functional budgets are the specification's. The tester drives and samples
the scan ports within 40% of the period, which leaves 60% to the first and
last flop of a chain. ``scan_en`` and ``test_mode`` change only between shift
and capture, so they take no budget of their own. In shift ``scan_en`` is
timed to the clock gates' test enables and takes the scan ports' budget.
Minimum delays are 0 ps. In shift mode the functional ports keep their budgets
in ps. They are met with ease at 10 ns, but no endpoint is left unconstrained.

``rst_n`` has two exceptions. A maximum delay of one period, which ignores
clock latency, bounds its path to the synchronizer's first stage and, in test
mode, its paths to the register resets and the ready gates. Its hold check is
cut, because in function its release reaches the registers only through the
synchronizer, and in test mode the tester moves it with the clock stopped.

Spare cells
-----------

``flow/spares.tcl`` places groups of spare cells right after global
placement and stitching, so that legalization and every later repair see
them, and no spare flop joins a chain. It reads the regions of standard cells
from the macros: the open south half under the SRAMs, the channel between each
pair of neighbouring SRAMs (the stripes of the reference banks and the ends
of the current and line buffers), and the room under the line buffer, which
is shorter than the others. A channel narrower than 6 um is left to its
neighbours; the one between the two current-buffer SRAMs is 4 um wide and
holds no rows. Each region gets a lattice of group centres at most 30 um
apart, which puts every cell within about 21 um of a centre. That gives 14
groups in the south half, three in each of five channels and two under the
line buffer, 31 in all.

A group holds the cells a small fix is built from on metal only: three NAND2
and three NOR2 for any gate, two inverters, an AOI22 and an OAI22 for a
select or a wide term, an XOR2 and an XNOR2 for a compare or a count bit, a
BUFx4f for a load or a repeater, and two scan flops for a state bit or a
retimed signal. All are LVT at drive 1 or more. Three tie-low cells each serve
one part of the group, so no tie net has more than 14 loads. Every input is
tied low and every output is open. A spare flop's clock, data, scan input
and scan enable are tied low too: clocked from the tree it would load a leaf
net and burn clock power with nothing to hold, so a fix that uses it moves
its clock pin to the nearest leaf net on metal, with its data. Spare cells
and their tie nets are marked do-not-touch, so no repair removes, resizes or
buffers them. The supplies are connected first, because ``global_connect``
skips a do-not-touch cell.

``scripts/check_spares.tcl`` (``make check_spares``, one of the own checks)
counts the groups, checks that each holds the whole mix with its inputs on
a tie cell alone, its outputs open and its mark set, and measures every
other standard cell's distance to the nearest complete group, taken to the
group's farthest corner so that all of the group is within reach. It fails
on a cell beyond 30 um, an incomplete group, a wiring fault or a share of the
cell area outside 1% to 3%. On the release 1.1 placement with spares it
passed at 20.9 um; with one group removed it failed at 37.4 um, and with one
cell removed it failed on the incomplete group. In run ``signoff-dd6dabc``
the farthest cell is 20.8 um from a whole group, and the 558 spare cells,
70.1 um2, are 1.29% of the standard-cell area. ``scan_shift`` and
``check_floorplan`` count the spare flops apart from the chains' flops, and
sign-off's equivalence, RTL, structure and gate-level checks pass with the
spares.

On an ECO's database the check runs with ``ECO_START`` naming the released
database. It lists by group the spare cells that the ECO used, fails on a
used spare with an input still tied or open or its output open, and on a
spare that is not in the start database at the same place with the same
master. Instead of holding the 30 um reach, it reports the reach of the
whole groups that remain. It passed on the ECO's netlist database and
failed on copies with one used input tied again, one output's load
removed, one input left open and one spare moved by a site.

Registers are found through clock ``clk`` everywhere in the flow and the
reports (``all_registers -clock``), because a spare flop's tied clock pin has
no arrival, and a mean over all registers read -inf. The placed-design gate
allows an unclocked pin only where it is a spare flop's clock on a spare tie
net.

Placed timing
-------------

Placement is timing driven at a target density of 0.66. The ports are then
buffered, slew, capacitance and fanout are repaired, and the cells are
legalized. Timing uses the flow constraints with ideal clocks and wire
parasitics estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst slack
     - Total negative slack
   * - Slow, setup
     - 7.9 ps
     - 0
   * - Fast, hold
     - -8.5 ps
     - -910 ps
   * - Slow, hold
     - 9.1 ps
     - 0
   * - Fast, setup
     - 146.5 ps
     - 0

The paths with least setup slack are the ``scan_en`` tree into the SE pins of
the scan flops and the synchronized reset into the ready outputs, whose
650 ps budget on ``ref_ready`` leaves 320 ps. Repair builds the ``scan_en``
tree as a chain of small buffers, which timing repair after the clock tree
must correct. Most hold misses are SRAM inputs, whose hold time is 50 ps, and
the rest are input port flops that miss by a few ps with an ideal clock. Both
are repaired after the clock tree.

``reports/5_place_stages.txt`` gives the worst setup slack of each step-loop
stage registers, without the bank pins that also end stage 1. In run
signoff-b618a63 they range from 325 ps (``s9_center``) to 419 ps
(``s5_tree1``) after detailed route with the flow's own extraction. The
project's own check of the 150 ps rule, which adds the bank pins and reads
sign-off's extraction, is the one that counts, and it gave a spread of
93.2 ps. These figures rest on the typical-only SRAM view and are estimates.

Clock tree
----------

``flow/cts.tcl`` builds the tree of BUFx12 cells and lets the tree builder
choose its sink clusters. For timing estimates, clock wires take the
resistance and capacitance of M5, since the tree's trunks route on M4 to M7.

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would give them a macro tree of their own. After the
tree is built, each SRAM gets a BUFx12 of its own beside its clock pin. The
buffer starts on the input net of the nearest leaf buffer, and is moved one
net up the tree while the SRAM is clocked more than 10 ps after the
registers' mean latency, measured again after each move, at most six times.
Each such buffer's input wire loads the net that feeds it, which is why a
fixed level left some SRAMs up to 88 ps late (``runs/clock_tree.rst``).

The router keeps only the trunk nets of the tree on M4 to M7, and routes a
leaf net, which drives register clock pins, like a signal on M2 and M3. A
leaf whose registers lie over 40 um from its buffer, or across an SRAM from
it, is therefore given a second BUFx12 at the registers' centre, which turns
the long wire into a trunk net. Without that, leaf wires that went around an
SRAM reached 90 ps of slew. The second buffer hangs on the input net of the
leaf's own buffer, so its registers sit at the same depth as the leaf's
others.

The tree builder puts a BUFx12 at every level. At 1.0 GHz a leaf that drives
registers alone, about nine clock pins, and loads at most 12 fF with its wire
becomes a BUFx4f, which switches that load as fast at a third of the
internal power. The clock gates' own buffers below are BUFx4f as well, and a
leaf whose registers all moved to a far-leaf buffer is removed with its dummy
loads. The far-leaf buffers and the SRAM buffers stay BUFx12. At the
clock-tree stage this took the tree's power at the workload from 7.96 mW to
6.59 mW (tree and register clock pins at the typical corner) with the same
skew. The 1.25 GHz grade meets its power target with BUFx12 leaves and keeps
them.

The tree builder gives each of the 43 clock gates a tree of its own, whose
depth follows its register count, and balances it against the ungated tree
only coarsely: the gates' group means spread from 26 ps early to 16 ps late
at the typical corner. After the far-leaf buffers, each gate whose registers
lie more than 10 ps from the ungated registers' mean at the slow corner is
moved one buffer stage toward it, in up to four passes of measurement: a late
gate is fed from the input net of its driver, an early one gets one more
buffer beside its clock pin. A step that leaves a gate farther from the mean
is taken back, and that gate is not changed again. A step is 15 to 30 ps at
the slow corner, so gates within about 14 ps stay where they are. The latest
registers that remain are ungated ones at the west edge, behind two trunk
nets whose wires add 20 to 31 ps.

After the tree, ``::clock_tree_built`` is set and the constraints are read
again, so that the port budgets count from the tree's mean arrival. The table
gives the tree of run ``signoff-c26ad1c`` at global route, with parasitics
from the global routes, in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register latency, mean
     - Spread
     - Port registers, farthest from the mean
     - SRAMs against the mean
     - Clock pin slew, most
   * - Slow
     - 327
     - 64
     - 35
     - -28 to -20
     - 47
   * - Typical
     - 239
     - 52
     - 32
     - -20 to -10
     - 40
   * - Fast
     - 189
     - 47
     - 31
     - -16 to -6
     - 37

The typical corner's slew stays under the specification's 60 ps. The port
registers stay within the 50 ps of the mean that sign-off allows at 1 GHz,
with 15 ps to spare at the slow corner. The SRAMs are clocked early, which
adds hold margin at their inputs. After detailed route, sign-off read 66.0 ps
of register skew at the slow corner.

Timing repair
-------------

Repair runs at both corners in one session, after the tree and again from the
global routes. Setup is repaired first with a margin of 10 ps, and only this
step may swap cells to SLVT. Hold is repaired next with a margin of 12 ps,
with LVT buffers and the kit's HB delay cells, which its list of weak cells
bars elsewhere. The SRAM inputs need about 50 ps of hold, which takes up to
five buffers an input, so repair may add buffers up to 40% of the cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Slow setup
     - Fast hold
     - Slow hold
     - Fast setup
     - Hold buffers added
   * - Clock tree
     - placement
     - 2.3 ps
     - 5.8 ps
     - 20.8 ps
     - 116.1 ps
     - 1,426
   * - Global route
     - global routes
     - 12.4 ps
     - 12.0 ps
     - 33.5 ps
     - 115.2 ps
     - 61
   * - Detailed route
     - extracted
     - 25.0 ps
     - 5.0 ps
     - 25.9 ps
     - 136.4 ps
     -

The table gives run ``signoff-c26ad1c``. The clock tree's figures come from a
fresh session on the legalized block, where legalization has taken part of
the repair margins; repair from the global routes restores them. The
detailed route's figures come from OpenRCX with the kit's rules, through a
SPEF that the timer reads for both corners, and are the flow's own estimate,
not sign-off's, which read +16.7 ps of setup and +6.6 ps of hold.

The hold margin follows the hold slack that endpoints lose between global
route and sign-off (``scripts/hold_shift.tcl``, run by ``make signoff``). The
global-route estimate overstates the wire delay of long links, so a scan link
between clock gates lost 18.4 ps in a trial at a 10 ps margin, and the block
signed off at +1.1 ps. At 12 ps, the endpoints within 20 ps of hold at global
route lost 7.3 ps at most in the closing run.

Decap
-----

``flow/decap.tcl`` places decap in the global-route stage, after hold repair
and before the last incremental global route, so detailed routing routes
around it and the fill after routing stays plain filler. The kit's Liberty
has no decap cells and gives them no capacitance, so every decap target is
an area: each master is given its area in um2 as its nominal value, and the
figures below are areas. Sign-off's power reads Liberty, so it counts the
decap cells as cells without power, like the taps and fillers.

The script works in three passes, in this order:

#. Clock tree. Every clock buffer, clock inverter and clock gate, found by
   walking from ``clk`` through buffers, inverters and gates, gets a decap of
   its own in the nearest free gap within 5 um, measured between the edges of
   the two cell boxes: a DECAPx4, or the largest that fits. The clock cells
   switch every cycle and draw the largest peaks.
#. SRAMs. The SRAMs' supply pins run across each macro on M4, so the rows
   within 5 um of each macro's halo take decap up to 40% of their whitespace,
   by ``insert_decap`` on the drop map of ``analyze_power_grid``, which fills
   the gap under the worst drop first.
#. Densest logic. A second ``insert_decap`` pass, on a fresh drop map, fills
   by drop until all decap reaches 30% of the whitespace.

Only clock decaps go into the 8 um band along the core edge, where the port
buffers and port registers sit and where the port register ECO after routing
may move registers and add buffers. Any region past half of its whitespace
gives back its last drop-map decaps, so at least half of each region's
whitespace stays for legalization after repair. Decap cells are named
``decap_clock_``, ``decap_sram_`` and ``decap_logic_`` and a number, and are
FIRM and do-not-touch. ``insert_decap`` treats cells that repair left off the
site grid as free space and refuses a block that holds decap, which the kit
classes as filler, so the script plans every decap first, covers all but the
free gaps with temporary blockages for each pass, and creates the cells at
the end.

In run ``signoff-dd6dabc`` the block holds 15,894 decap cells of 2,438.9
um2, 30.0% of its 8,137.0 um2 of whitespace: 1,533 beside the clock cells,
the farthest 3.55 um away, 5,369 along the SRAMs and 8,992 at the worst drop
points. By region, from ``check_decap``:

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

The two channels at the half-way stop are those on either side of
``u_ref_oo``.

``scripts/check_decap.tcl`` (``make check_decap``, one of the own checks)
finds the clock cells again from ``clk`` and fails when one of them has no
decap within 5 um, when the block holds no decap, or when decap takes more
than half of the whitespace. It failed, as it should, on a copy of the
release 1.1 global-routed database with decap from which the one decap
beside an SRAM clock buffer was removed.

Wire RC calibration
-------------------

Before extraction the flow estimates wire parasitics from a resistance and
capacitance per micron for each layer and a resistance for each via cut. The
kit's values in ``setRC.tcl`` come from a correlation on other designs.
``flow/rc_calibrate.py`` fits these values to sign-off's extraction of a
routed block and writes them to ``flow/layer_rc.tcl``, which is generated and
must be committed together with its generator.

Repair at global route works from ``estimate_parasitics -global_routing``, so
the values are fitted per micron of global route as that estimate reads it.
The generator runs the estimate on ``7_groute.odb`` once for each layer, with
that layer at 1 kOhm/um and 1 fF/um and every other layer and via at nothing,
and once for each via in the same way. The estimate is linear in these values,
so each net's totals give its length on that layer, or its via count, pin
connections included. This needs no copy of the router's rules for pin
connections, which add 44 mm of M2 to the estimate on this block. Note that
the estimate's SPEF leaves the capacitance at pin nodes out of its ``*CAP``
section and writes some resistors twice, so the generator takes each net's
total from its ``*D_NET`` line and counts a second resistor between the same
nodes once, as the timer does.

Each via keeps the value fitted to the drawn cuts of ``final.odb``, because a
via in the estimate is one cut as in the layout. Fitted freely, the
estimate's via counts trade against its M2 pin connections and some vias come
out at zero. A non-negative least-squares fit over every signal net then gives
the layers' resistance and capacitance against sign-off's totals, coupling
included. The fit is on the error in fF and kOhm, which weights each net by
the delay that its error causes. Supply nets and the 94 clock trunk nets,
which have a non-default rule, are left out. A layer or via with less than
200 um or 200 cuts of signal wire keeps the kit's value (M1, V7 and V8), and
M8 and M9 keep the resistances that the flow gives them.

The table gives the fit on run ``signoff-c26ad1c`` (design ``c26ad1c``), in
kOhm/um, fF/um and kOhm a cut. Extracted is the fit to the drawn wires of
``final.odb``, and global route is the fit that ``flow/layer_rc.tcl`` holds.
Sign-off extracts once with the kit's rules, so its slow and fast SPEFs are
identical and one column serves both corners.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn wire
     - Global-route wire
     - Stock R
     - Extracted R
     - Global-route R
     - Stock C
     - Extracted C
     - Global-route C
   * - M2
     - 61.6 mm
     - 105.6 mm
     - 0.0462
     - 0.0297
     - 0.0351
     - 0.185
     - 0.168
     - 0.141
   * - M3
     - 92.9 mm
     - 92.8 mm
     - 0.0363
     - 0.0313
     - 0.0327
     - 0.154
     - 0.151
     - 0.143
   * - M4
     - 66.2 mm
     - 56.9 mm
     - 0.0203
     - 0.0180
     - 0.0203
     - 0.189
     - 0.185
     - 0.185
   * - M5
     - 19.4 mm
     - 19.1 mm
     - 0.0193
     - 0.0190
     - 0.0173
     - 0.172
     - 0.157
     - 0.154
   * - M6
     - 35.6 mm
     - 36.1 mm
     - 0.0119
     - 0.0119
     - 0.0145
     - 0.176
     - 0.150
     - 0.151
   * - M7
     - 2.5 mm
     - 2.5 mm
     - 0.0125
     - 0.0125
     - 0.0117
     - 0.147
     - 0.176
     - 0.175
   * - V1
     - 103,794 cuts
     - 196,427 cuts
     - 0.0172
     - 0.0175
     - 0.0175
     -
     -
     -
   * - V2
     - 212,266 cuts
     - 99,639 cuts
     - 0.0172
     - 0.0177
     - 0.0177
     -
     -
     -
   * - V3
     - 40,324 cuts
     - 11,364 cuts
     - 0.0172
     - 0.0177
     - 0.0177
     -
     -
     -
   * - V4
     - 9,610 cuts
     - 4,536 cuts
     - 0.0118
     - 0.0122
     - 0.0122
     -
     -
     -
   * - V5
     - 7,986 cuts
     - 2,040 cuts
     - 0.0118
     - 0.0122
     - 0.0122
     -
     -
     -
   * - V6
     - 682 cuts
     - 146 cuts
     - 0.0082
     - 0.0086
     - 0.0086
     -
     -
     -

The extracted resistances equal the extraction rules' own values to three
digits and meet the resistance of 95% of the nets within 0.7%. The vias come
out 2% to 5% above the cut resistance that sign-off sets, because extraction
also counts each wire's end extension of half its width. Capacitance depends
on each net's neighbours, so one value per layer leaves a median error of
10.5% on the drawn wires of the 1,173 nets of 50 um and longer. The clock
trunks extract at 0.0187 kOhm/um and 0.117 fF/um, since their rule doubles
the spacing.

The global routes are as long as the drawn routes on nets of over 10 fF, but
the estimate connects every pin through M2 and V1, so it reads nets under
1 fF at 1.8 times their drawn length. With the kit's values it overstates the
capacitance of those nets by 67%, of nets from 1 to 10 fF by 15% and of nets
over 10 fF by 2.7%. One value per layer cannot correct short and long nets at
once. The fit brings the nets from 1 to 10 fF to within 1% and the nets under
1 fF to 37% over, and leaves the long nets 6.6% under. The table compares the
estimates on the 789 nets with over 10 fF in sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Values
     - Sum of C
     - Sum of R
     - Median R*C ratio
   * - Stock
     - +2.7%
     - +0.7%
     - 1.019
   * - Extracted (drawn wire)
     - -4.5%
     - -10.6%
     - 0.861
   * - Global route
     - -6.6%
     - -3.0%
     - 0.913

The slack shift from global route to sign-off was measured on the same run,
with ``7_groute.odb`` under each set of values against ``final.odb`` with
sign-off's SPEF, at the fast corner for hold and at the slow corner for
setup. A negative shift is slack lost at sign-off. Hold counts the endpoints
within 20 ps of the 12 ps hold margin at global route, and setup the endpoints
within 50 ps of zero. Setup has fewer than 100 such endpoints, so its 0.1% and
1% points equal its worst.

.. list-table::
   :header-rows: 1

   * - Values
     - Hold endpoints
     - Hold worst
     - Hold 0.1%
     - Hold 1%
     - Setup endpoints
     - Setup worst
   * - Stock
     - 7,450
     - -10.8 ps
     - -8.6 ps
     - -5.0 ps
     - 18
     - -3.4 ps
   * - Extracted (drawn wire)
     - 7,504
     - -13.2 ps
     - -7.7 ps
     - -4.8 ps
     - 15
     - -7.3 ps
   * - Global route
     - 7,646
     - -14.8 ps
     - -6.8 ps
     - -4.3 ps
     - 13
     - -13.1 ps
   * - Global route, M5 and the clock wire at the kit's value
     - 7,656
     - -15.5 ps
     - -7.3 ps
     - -4.1 ps
     - 14
     - -13.7 ps
   * - Global-route R, the kit's C
     - 7,453
     - -13.8 ps
     - -7.8 ps
     - -5.2 ps
     - 17
     - -3.9 ps
   * - Extracted R, the kit's C
     - 7,447
     - -14.3 ps
     - -8.1 ps
     - -5.2 ps
     - 16
     - -4.6 ps

The flow's estimates (``set_wire_parasitics`` in ``flow/common.tcl``) still
read the kit's values, because no fitted set times the block better at global
route. The fitted capacitances improve the hold 0.1% and 1% points by less
than 2 ps but lower the worst by 4 ps or more, and the setup endpoints near
zero, mostly refill port registers and SRAM enables, then lose up to 13.1 ps
at sign-off against 3.4 ps. Keeping M5, and with it the clock wire, at the
kit's value left that loss at 13.7 ps, so it comes from the long data nets
that the fitted capacitances read low, not from the clock latency. The
fitted resistances with the kit's capacitances are within 1 ps of the kit's
values on setup and lose 3 ps more on the worst hold endpoint. The hold
margin therefore stays at 12 ps: with the kit's values the worst endpoint
near the margin lost 10.8 ps, which leaves 1.2 ps.

To fit the values again after a sign-off run, you name the run and its design
commit. The target checks that ``final.odb`` is the database that sign-off
read and that ``7_groute.odb`` is the one that detailed routing read, and
rewrites ``flow/layer_rc.tcl``::

   make layer_rc RUN=signoff-c26ad1c DESIGN=c26ad1c

It takes about 80 seconds on 4 threads. The generator stops without writing the
file when a routed net has no entry in the SPEF, a SPEF line cannot be read,
a database cannot be read or estimated, fewer than 90% of the nets keep their
pins from global route to sign-off, or a layer with wire is fitted to zero.

Routing
-------

Signals route on M2 to M7 and the tree's trunk nets on M4 to M7. M1 holds
the cell pins and rails, and M8 and M9 carry only the supply. Global routing
derates every signal layer by 25%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global-route usage
   * - M2
     - 27.5%
   * - M3
     - 25.1%
   * - M4
     - 22.3%
   * - M5
     - 6.6%
   * - M6
     - 13.0%
   * - M7
     - 0.7%

Global routing ends with no overflow on any layer. Detailed routing ends with
no violation after five passes (9,335 markers after the first, 926 after the
second) and takes 28 to 36 minutes on 8 threads, most of the run.

Port register ECO and last repairs
----------------------------------

The specification holds every register on a port path within 50 ps of the
registers' mean clock arrival, at every corner. The tree builder balances
the registers as a whole and not the port registers alone, and in run
signoff-db1e084 ``u_stream_cur.ready_q`` on the west edge came out 51.4 ps
late at the slow corner. The ECO stage therefore runs on the routed database
before fill, in two sessions. ``flow/eco_plan.tcl`` extracts the layout,
finds the registers on port paths from the timer in functional mode, and
picks a new clock net for each one that lies more than 40 ps from the mean
(late arrival at the slow corner), always below the same clock gate. It takes the nearest leaf net whose registers sit
within 25 ps of the mean, at most four registers to a leaf, or else, for a
late register, the input net of its own leaf buffer, which arrives one buffer
delay earlier. A move shifts the register's clock arrival, which takes hold
slack from the paths into a register hung later and from the paths out of
one hung earlier. The plan therefore reads the extracted hold slack of each
register's paths, counts the shifts of the registers it has already planned,
and moves a register only where every path keeps 5 ps. ``flow/eco.tcl`` opens
the routed database afresh, reads the plan's extraction and moves the
registers. The plan saves nothing, because a database saved after extraction
keeps the extractor's resistor network, and one such database failed
sign-off's routing and GDS checks.

The same session then repairs the last slew and hold misses on the extracted
parasitics: slew to 300 ps, 20 ps under the kit's limit, and hold to 3 ps at
the fast corner, with the hold cells and without taking setup below its
10 ps margin. The global-route estimate can read a long net well under the
slew limit, and hold still moves by a few ps after global route, which the
margins of the earlier stages mostly but not always cover. The detailed
router in a fresh session does not keep the wires of a routed block, so when
a register moved or a cell was added or resized the ECO removes every wire
and routes the block anew from the incremental global route's guides. Such a
stage costs about as long as the detailed route, and one that changes
nothing writes the routed database unchanged. ``make eco ECO_MOVE_THRESHOLD=20`` lowers the threshold for one
run, to take the branch that moves registers on a block that needs none; the
default stays at 40 ps.

Fill and GDS
------------

``flow/fill.tcl`` fills every gap in the rows with FILLER and FILLERxp5
cells. The filler placer fills beside each Vt flavour with that flavour's
fillers, so the SLVT twins are named too. Decap cells are not used, because
those placed after routing can break spacing to the wires. The filled
database is written as ``final.odb`` and ``final.def``.

``flow/gds.py`` streams ``final.def`` with KLayout. It reads the layer map of
the kit's KLayout technology in place, so that pins go to datatype 251 and
labels to datatype 2. That technology names its technology LEF relative to
the DEF's folder, which would drop every via, so the script gives KLayout the
technology, cell and SRAM LEFs by their full paths instead. The LEF abstracts
of the cells are then replaced by the kit's LVT and SLVT cell layouts. The
SRAMs have no layout in the kit and stay empty cells, which sign-off reads as
black boxes. The script refuses any other empty cell.

Sign-off
--------

``make signoff`` builds everything that is out of date, from synthesis to
``final.gds``, with the reports of the clock tree and both routes. It then
runs ``signoff run signoff/ime.toml --out build/signoff/ime -j 8``, which
times both modes at every corner, keeps the verdict in ``logs/signoff.log``
and ``logs/signoff.status``, and goes on to ``make checks`` whatever the
verdict. ``checks`` holds the project's own checks as its prerequisites
(``check_floorplan`` and ``own_checks``), and ``final_image`` draws the
routed block. The target fails if the command's verdict or any check fails.
From an empty ``build/`` the run takes about 50 minutes of flow, most of it
detailed route, 10 minutes of sign-off and 30 minutes of hand-off views and
checks on 8 threads.

Sign-off extracts its own parasitics, and its figures on the routed block of
run signoff-08040e0 came out as follows (run signoff-b618a63 gave the same
routed block and figures). The flow's estimate after the ECO
read setup 3 ps better than sign-off and hold 2 ps worse.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, slow corner, function
     - 22.4 ps
   * - Hold slack, fast corner
     - 10.5 ps
   * - Clock latency, slow corner, mean
     - 283.7 ps
   * - Clock skew at the registers
     - 97.0 ps
   * - Port registers, farthest from the mean
     - 28.4 ps, against 50 ps
   * - Clock pin slew, typical corner
     - 49.5 ps, against 60 ps
   * - Static drop at the workload's power
     - 0.72% (5.1 mV), against 2%
   * - Power, function
     - 58.7 mW, of which 45.9 mW is counted for the SRAMs
   * - Router and DRC deck violations
     - 0 and 0

The SRAM share holds two figures for the same memories. The kit's typical
Liberty views give 19.9 mW for all seven at the workload's activity, most of
it internal power at the clock pins. The sign-off command then adds the
specification's 4 mW for each 256 x 128 SRAM and 2 mW for the 256 x 64
(26 mW) to each instance. The power and the static drop are therefore
estimates.

The 1.25 GHz grade
------------------

The block has a second grade at 1.25 GHz (0.8 ns), built from the same RTL,
bench, floorplan, die, pins, macros and power grid. ``GRADE=1250`` on any
make target selects it: its checkpoints go to ``build/ime_1250/``, its
sign-off configuration is ``signoff/ime_1250.toml`` with the limits
``signoff/ime_1250.limits.toml`` (sign-off name ``ime_1250``), and its own
checks write to ``build/ime_1250/checks/``. Without ``GRADE`` the flow builds
the 1.0 GHz grade, the released design, as before.

The grade is a setting, not a copy of the constraints.
``constraints/ime_grade.tcl`` turns the grade into the period, from the
environment variable ``GRADE`` that make exports and that the grade's
sign-off configuration sets for each mode. The SDC files take the period from
it and give each port the specification's share of the period: 65% for the
refill port, 45% for the current pixels and the commands and 40% for the
results, the readies included, and the scan ports keep 40% of the clock of
their mode. The flow's bound on the reference banks' address and enable
paths is 48% of the period (480 ps at 1.0 GHz, 384 ps at 1.25 GHz).
Synthesis maps for 1.0 ns at both grades, so both start from the same
netlist. Mapped for 0.8 ns (trials ``trial-1250-a`` to ``trial-1250-h``), the
registers ``s9_center_y[1]`` and ``[2]`` drove 25 sinks after route in
``trial-1250-g``, over the fan-out target of 24 (23 at 1.0 ns), and the only
paths that gained, the loop stages, kept over 95 ps of slack at 0.8 ns
either way: 96.7 ps at worst in ``trial-1250-a`` and 113.4 ps in
``trial-1250-i``, at global route with the functional constraints. The drop estimates take 5.0 mW for
each 256 x 128 SRAM and 2.5 mW for the 256 x 64, scaled with the access
rate.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base flavour at both grades. SLVT is read at every stage but
barred everywhere except in setup repair, after the clock tree and again at
global route, where ``repair_timing`` may swap a cell on a path with
negative slack against the 10 ps margin to its SLVT twin. There is no
blanket swap, and the clock tree, the hold repair and the decap use LVT
only. The swaps therefore land where the paths need them. In run
``record-b316c24`` the grade holds 113 SLVT cells, 0.3% of its cells, each
counted on the worst setup path through it at the slow corner: 27 on the
address and enable paths of the SRAMs, which the flow bounds to 384 ps, 16
on the step control's stall register, 23 on the enables of the stream
buffers' clock gates, 6 on the refill inputs, 7 on other register paths, and
34 through which no functional path is timed. 34 of the 113 are buffers
that repair added for fan-out, and 54 are logic cells of the netlist. Hold repair follows the last setup repair in both stages, so
no swap comes after it, and the stage slack of the loop is read after route
(``make stage_slack``). ``make vt_mix`` counts the share against the 28%
limit.

Hold margin by class
~~~~~~~~~~~~~~~~~~~~

The grade started at a hold margin of 20 ps everywhere, above the 13.1 ps
that near-margin endpoints lost between global route and sign-off on release
1.2. On trial ``trial-1250-a`` that took 5,393 hold buffers, against the bar
of 2,000, 3,602 of them on scan links. The shift of release 1.2 differs by
class of endpoint (``make hold_shift`` now gives each class near its own
margin), so each class takes a margin above its own worst shift on
release 1.2:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst shift on release 1.2, near the margin
     - Margin at 1.25 GHz
   * - Scan inputs
     - 7.5 ps
     - 12 ps
   * - Input port registers
     - 5.1 ps (all of them)
     - 10 ps
   * - SRAM inputs
     - 13.1 ps
     - 16 ps
   * - Other endpoints
     - 11.2 ps
     - 16 ps

``repair_hold`` in ``flow/common.tcl`` repairs from the largest margin down.
Each pass cuts the hold checks of the classes with a smaller margin by a
false path that it takes back after the pass. The 1.0 GHz grade keeps one
margin of 12 ps and one pass, as before. The input ports' pass first uses
the delay cells up to 15 ps short of the port margin and then the HB2 cell
alone. The repair's own pick, HB4, adds about 35 ps a cell at the fast
corner and 80 ps at the slow one, where the refill inputs have no room for a
second one that they do not need. The grade's own shift comes from
``make hold_shift GRADE=1250`` on its closing run.

The refill input path
~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the refill inputs took 301 ps of the 350 ps that their budget
left, with +18.8 ps of slack. At 0.8 ns with 520 ps outside, 280 ps are left.
``scripts/path_classes.tcl`` reads a checkpoint's timing by path class and
takes the worst refill input apart. On the released flow at 0.8 ns
(``trial-1250-a``, global route), the path into ``u_stream_ref.port_q[105]`` held 29 ps of
input buffer, 5 ps of wire, 172 ps of two HB4 hold cells, 34 ps of clock
that the port register receives before the budget's reference register
(both derated, with the driver), 19 ps of setup and 30 ps of uncertainty, for
-8.7 ps. The hold cells set it: the port registers are clocked about 44 ps
after the reference at the fast corner, where a port input must arrive
20 ps plus hold and uncertainty after it, and a delay cell costs about 2.4
times its fast-corner delay at the slow corner. So the fix went to the hold
repair of the port inputs, and not to the wire, the buffer or SLVT:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Refill setup, hold at global route
     - Worst setup, hold
     - Hold buffers
     - Skew at slow
   * - ``trial-1250-a``
     - the released flow at 0.8 ns, hold margin 20 ps
     - -8.7 ps, -7.3 ps
     - -8.7 ps, -7.3 ps
     - 5,393
     - 54.6 ps
   * - ``trial-1250-b``
     - port register gates aimed 20 ps ahead of the mean
     - stopped at the tree on a script error; taken into C
     -
     -
     -
   * - ``trial-1250-c``
     - B, and scan inputs at 12 ps
     - +17.5 ps, -2.6 ps
     - +9.3 ps, -2.6 ps
     - 2,071
     - 70.1 ps
   * - ``trial-1250-d``
     - C without the aim, input ports at 10 ps
     - -2.6 ps, -6.0 ps
     - -2.6 ps, -6.0 ps
     - 1,971
     - 54.1 ps
   * - ``trial-1250-e``
     - D, with HB2 alone on the input ports
     - -0.9 ps, +8.0 ps
     - -0.9 ps, +8.0 ps
     - 2,387
     - not read
   * - ``trial-1250-f``
     - E, HB4 first to 15 ps short, and 16 ps for SRAM inputs and the rest
     - -3.4 ps, +11.7 ps
     - -3.4 ps, +10.5 ps
     - 1,812
     - not read
   * - ``trial-1250-g``
     - F through sign-off (``make signoff GRADE=1250`` from a fresh clone of
       commit ``7bdc6d4``)
     - sign-off: +7.0 ps setup; hold -0.2 ps at ``cur_data[56]``
     - sign-off: +7.0 ps, -0.2 ps
     - 1,812
     - not read
   * - ``trial-1250-h``
     - G, with input ports at 15 ps and delay cells stepped down on paths
       short of setup
     - +1.4 ps, +14.3 ps
     - -4.8 ps (the flow's own bound on the bank address), +11.9 ps
     - 1,978
     - not read
   * - ``trial-1250-i``
     - H, with synthesis mapped for 1.0 ns as at the 1.0 GHz grade
     - +10.9 ps, +15.8 ps
     - +3.0 ps (the same bound), +12.0 ps
     - 1,929
     - not read

Aiming the port register gates ahead of the mean moved their registers 32 ps
earlier at the slow corner but only 10 ps at the fast one, since a buffer
step is mostly cell delay, which is half as long at the fast corner; it cost
setup one for one, raised the skew at the slow corner to 70.1 ps, and was
dropped. Trials A to F ran from the working tree before commit ``7bdc6d4``,
with the global-route stage's parasitic estimate and the flow's constraints,
on 8 threads; trial F's settings are those of that commit.

Step limit ECO
--------------

The step limit is added to each grade's released database in metal only, by
one script that runs on either grade. Its stages live in ``eco/`` and write
under ``build/ime_step_limit/`` or ``build/ime_1250_step_limit/``. ``make
signoff`` builds the grade's released database first and then runs them, so
you get both from one commit.

Gate-level patch
~~~~~~~~~~~~~~~~

``eco/netlist.tcl`` reads the released ``final.odb`` and applies
``eco/step_limit.tcl``. No tool maps an RTL change onto spare cells, so the
patch is written by hand in their terms, and sign-off's equivalence check
proves it against the resynthesized patched RTL before anything is routed.
The script takes every gate from the group nearest its loads, by query:

* The shadow register is three spare flops near the command decoder. Each
  flop's D comes from its group's AOI22, which takes ``take_config``, the
  data term and the hold term, so that the flop stores the complement of
  the next value and its QN gives the bit. The data term is a NOR2 of the
  data bit's complement and the reset, and the hold term, one a group, a
  NOR2 of ``take_config`` and the reset, so that both are low in reset and
  the register clears. ``take_config`` thus reaches each flop through one
  gate for the data and two for the hold, as it reaches the decoder's own
  configuration registers (two OA21 gates).
* The limit minus one is formed from the shadow register's QN outputs by an
  XOR2, a NOR2 and an XNOR2, and the header register takes it at each
  header through an AOI22 or OAI22 mux between that value and its own QN,
  selected by ``take_header`` and its complement. Its three flops stand
  near the step control's ``s9_center_steps`` registers, because the search
  decision reads them every cycle: with them beside the gate of
  ``take_header``, at the far side of the 1.25 GHz grade's block, that
  decision missed setup by 108 ps in a placement estimate.
* Three XOR2 or XNOR2 gates compare the step count with the header
  register, and the released OR4 that tested the count against 8 now takes
  these three differences and a tie-low. Its output net, which feeds
  ``search_go`` and ``search_done``, keeps its wiring, and the step loop
  gains one XOR2 in place of an inverter.

The logic signals that the patch reads are outputs of synthesized cells.
``eco/anchors.py`` finds each by its function: it simulates the grade's
synthesized netlist on 256 random states of the registers and ports and
compares every net with the signal's definition in the RTL (the decoder's
configuration and header takes and their complements, three bits of the
command word, the synchronized reset and the test of eight steps),
preferring a gate to a buffer. A command bit that no gate drives in the
polarity sought is taken in the other, which synthesis may give instead,
and the inverters at the tap then make up the polarity. Where every copy of
a command bit runs above M5, spares beside its AO32 at the command port
repeat the gate's function in complement (a NAND2 and an inverter for A1
and A2, an AOI22 for the rest), from inputs wired below M6, and the tap
starts there. On the 1.0 GHz grade of release 1.6 this serves bit 18. Repair buffered most of them, and hold
buffers too, so each signal has copies: the nets below its gate through
buffers. A copy is taken only when its wiring lies below M6, and the script
stops if any net that it touches is wired above M5 in the released
database.

Every tap of a released signal goes through a spare inverter from the group
nearest a pin of a copy (the pair is chosen by four times the stub's length
plus the distance to the loads), so that a released net gains one input pin
and a short stub. A leg longer than 30 um from that inverter is repeated by
spare inverters at most 50 um apart, and one more inverter at the end gives
the polarity asked for. A spare NAND2 or NOR2 with its inputs joined serves
as an inverter where a group's INVx2 cells are taken, and the taps on the
way of ``take_config`` and ``take_header`` are made first, so that they get
the INVx2 cells. The copy of ``take_config`` that reaches the decoder runs
over 110 um from the command port and stands near the slew limit, so
``take_config`` is taken from an inverter on its complement, which an
inverter among the decoder's registers gives. ``take_header`` and its
complement come each from a copy at most one buffer from its gate, because
the later copies arrive too late at 1.25 GHz, and where only one polarity
has such a copy near the header register, one more inverter there gives the
other. Commit ``1b25682`` made these choices after the builds listed under
release 1.5 in ``runs/runs.rst``: taps that loaded that copy of
``take_config`` broke its slew limit, and taps through three gates missed
setup into the shadow register. The spare buffers stay for the scan links,
which use most of them on the 1.25 GHz grade.

Each new flop takes its clock from the nearest ungated leaf net whose
wiring lies below M6, and joins a scan chain by metal. Each chain takes at
most one flop: every chain of the shortest length takes one, and where they
are fewer than six, the nearest chains one flop longer take the rest, so the
lengths still differ by one at most. In release 1.6 four chains hold 387
flops and twelve hold 388, so four chains reach 388 and two reach 389. A
flop goes in beside an ungated flop, or, in a chain with no ungated flop,
between the flops of two different clock gates, so the count of links
between clock gates stays at the number that the chain's gates need. The
links chosen lie far from the flops, so a link
that leaves the flop's group gets a spare BUFx4f at each end: one at the
link, driven by the link's hold buffer, and one at the flop. No spare
buffer drives more than 100 um: where a leg is longer, a repeater comes from
the group that has a free buffer within 100 um and lies nearest the far end,
and so on until the far end is in reach (a link of 181 um broke the slew
limit in the first 1.25 GHz trial; links of 106 um met it). Buffers, not
inverters, keep each chain's polarity. Scan enable comes from the nearest
copy of ``scan_en``.

Routing with every other wire held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router moves neighbours and clock trunks when it repairs a
region, whatever the wire type, and the clock tree routes on M4 to M7, so
letting it reroute near the ECO would change the M6 and M7 masks.
``eco/route.tcl`` therefore routes in a scratch session read from the
patched DEF. Every routed net that the ECO leaves alone is turned into a
special net whose shapes are special wires, which the router keeps as they
are. The touched nets stay regular and are routed on M2 to M5. The router
keeps the plain spacing to a special wire but not every rule: in a first
trial it broke the corner-to-corner spacing of M2 and M3 (rules M2.S.6 and
M3.S.6) 48 times against held wires while reporting none. So each round
ends with the router's own check (``drt::check_drc``) on the spliced block,
where every net is regular again. The check runs in four strips of the
die, since the whole die at once took 26 GB. Each violation that involves a
new wire becomes a routing obstruction on its layer, which the router keeps
its spacing from, and the next round routes only the nets that broke a rule,
from the last round's spliced DEF, with every other net held. A held net
that blocks a new pin, so that a short is left, is freed and routed again in
the next round, provided its own wiring lies below M6, and so is a held
signal net at a violation that comes back; a clock net is never freed. The
two end-of-line kinds (``Lef58EolKeepOut`` and ``Lef58SpacingEndOfLine``)
are not guarded within one net, because the released blocks hold some 330
such and pass sign-off's routing check; one between an ECO net and another
net is guarded like any other kind, since sign-off's check failed both
record builds of ``fcb1981`` on one such place. make runs up to fourteen rounds and stops with an
error if the new wires are not clean by then. ``eco/splice.py`` then replaces the touched
nets' entries in the patched DEF with their routed ones, and
``eco/splice.tcl`` reads the result as ``final.odb``. Fill and the cells
stay as released, and the GDS is streamed by the flow's own stage.
