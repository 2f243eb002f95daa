Integration notes
=================

Rankweil-IME is delivered as one hard block with its own power grid up to M9.
You connect four streaming ports, the clock, the reset and the scan ports.
The behaviour at the ports is defined in :doc:`interface`. This page gives
what you need to place, time, power and test the block at the chip level.
The figures on it come from run ``signoff-dd6dabc``, the closing run of
release 1.2.

Hand-off views
--------------

``make signoff`` writes every view into ``build/ime/handoff/`` from the
final database and the sign-off command's parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``ime_top.gds``
     - layout for chip assembly, with the seven SRAMs as empty cells
   * - ``ime_top.lef``
     - abstract for chip placement and routing
   * - ``ime_top_slow.lib``, ``ime_top_fast.lib``
     - timing models at the slow and fast corners
   * - ``ime_top.v``, ``ime_top_power.v``
     - scan-inserted netlist, without and with supply connections
   * - ``ime_top_SS.spef``, ``ime_top_FF.spef``
     - parasitics of the routed block at the slow and fast corners
   * - ``ime_top_func_slow.sdc``, ``ime_top_func_fast.sdc``,
       ``ime_top_shift_slow.sdc``, ``ime_top_shift_fast.sdc``
     - block constraints of each mode at each corner, which stand alone
   * - ``ime_top_scan.txt``
     - the 16 scan chains, their ends and their flops in shift order
   * - ``ime_top_stage_slack.txt``
     - worst setup slack of each stage of the step loop, with its path
   * - ``ime_top_fanout.txt``
     - sink count of every datapath register, worst first

The timing models' input arcs start at the pin. No input has a driving
cell, and each setup and hold arc is a table over the transition at the pin
from 5 to 150 ps, so your chip timer adds the delay of its own driver once
and looks the arc up at the transition that it computes. Beyond 150 ps the
timer extrapolates from the last two points. The clock pin has no driver
either, and the clock is propagated through the block's own tree, so the
arcs include the insertion delay. Clock-to-output arcs are tables over the
whole load on the port's net, which your timer takes as your load plus the
pin's own capacitance, the wire inside the block. The models are written from sign-off's parasitics, and
``make handoff`` stops when those are missing or were extracted from
another database. The models are nominal. They carry none of sign-off's
derates (5% on cells and nets, 10% on the SRAMs), so derate their arcs in
your chip timing as you derate your own cells.

``scripts/check_views.py`` reads the LEF, both models and the netlist back
after every run and checks their ports against the RTL top, the LEF against
the die and the pin plan, and the model arcs against the block's own timing.
It times the block without a driver at input transitions of 8 and 130 ps
and evaluates each table at the same transition, within 1% or 1 ps.
``scripts/check_handoff_sdc.tcl`` checks that the stand-alone SDC gives the
same port-path slacks as the sign-off constraints.

Placement and pins
------------------

The die is 198.342 x 133.650 um. Every signal pin sits on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Neighbour
   * - north
     - M5
     - ``ref_*``
     - the reference fetch engine, across the die
   * - west
     - M4
     - ``cur_*``, ``cmd_*``
     - the current-pixel source and the command stream
   * - east
     - M4
     - ``result_*``
     - mode decision
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - clock, reset and test controller

The block routes its signals on M1 to M7. Keep chip-level signal routing off
M8 and M9 above the block, where the supply straps and the SRAM straps lie.

Clock
-----

Every budget counts from the mean clock arrival at the block's registers, so
balance the chip clock to that point and not to the ``clk`` pin. The clock
enters at ``clk`` on the south edge and drives 43 clock gates and a tree of
BUFx12 cells. The mean comes from sign-off, and the earliest and latest
register from the flow's extraction of the same routed block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Earliest and latest register
   * - slow
     - 283.0 ps
     - 261.2 and 325.9 ps
   * - typical
     - 208.6 ps
     - 193.5 and 243.7 ps
   * - fast
     - 166.1 ps
     - 154.0 and 196.6 ps

The seven SRAMs are clocked from the same tree. Each has a BUFx12 of its own
beside its clock pin, fed from the level of the tree whose arrival is nearest
the registers' mean. With sign-off's parasitics, four of them are clocked
13.9 to 18.3 ps before that mean at the fast corner and 18.2 to 22.7 ps
before it at the typical one, which adds hold margin at their inputs;
``u_line``, ``u_ref_oe`` and ``u_ref_oo`` are clocked 2.2 to 4.5 ps after it
at either corner, and the block's least hold slack, +0.5 ps at the fast
corner, is at a write-data input of ``u_ref_oe``. Every port budget in the stand-alone SDC refers to the
clock pin of one register. Sign-off picks the register nearest the mean at
each corner on its own, so each corner has its own SDC file, which names that
corner's register in its comments. Use the slow file in your slow analysis
views and the fast one in your fast views. One register for both corners
missed the other corner's arrivals by 1.3 ps on the block of release 1.1.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``ref_*``
     - 650 ps input and output
     - 350 ps
   * - ``cur_*``, ``cmd_*``
     - 450 ps
     - 550 ps
   * - ``result_*``
     - 400 ps
     - 600 ps
   * - ``scan_in``, ``scan_out`` in shift
     - 4.0 ns
     - 6.0 ns
   * - ``scan_en`` in shift
     - 4.0 ns
     - 6.0 ns

Sign-off models every input as driven by BUFx2_ASAP7_75t_L and every output
as loaded with 5 fF. The timing models leave that driver out, as described
under hand-off views. ``result_ready`` is not registered in the block. It
enables the output register through about 65 loads, which is why its budget
is the tightest one that the block takes on an input. ``rst_n`` is
asynchronous and has a maximum delay of one period to the reset synchronizer
and, in test mode, to the registers, with no hold check.

Power grid
----------

The standard cells have rails on M1 and M2. The block's supply pins are its
M9 straps, which run north to south from y = 2.12 um to 131.50 um. Each
strap is 0.4 um wide, and the straps of each net repeat every 5.4 um. The
first ``VSS`` strap starts at x = 3.16 um and the first ``VDD`` strap at
x = 5.86 um, so the two nets alternate every 2.7 um, 36 straps each. M8
straps run only over the SRAMs, inside the block.

Join the chip grid to the M9 straps with your own straps or vias above them,
over the whole length of the block where you can. The static drop inside the
block was analysed with the supply fed over the whole of the M9 pins, so the
drop in your grid adds to the block's figure.

Power
-----

Sign-off gives 58.6 mW for the block at the typical corner, on the
bench's sustained workload at 1.0 GHz. Of that, 45.9 mW is the SRAMs',
and it counts two things. The kit's typical Liberty views give each SRAM
about 2.8 mW at the workload's activity, most of it internal power at the
clock pin and 0.13 mW leakage, 19.9 mW for all seven. The specification
then budgets 4 mW for each 256 x 128 SRAM and 2 mW for the 256 x 64, 26 mW in
all, and sign-off adds that budget to each instance on top of its Liberty
power. The SRAM share is therefore larger than the specification's 26 mW, and
it overlaps the Liberty figure. The logic, clock tree and leakage of the
standard cells make up the other 12.7 mW. Every figure here is an
estimate, because the SRAM views are typical-only and have no layout behind
them. Budget the chip's grid from the specification's figures and your own
memory views.

Spare cells and decap
---------------------

The block carries 31 groups of spare cells for a fix on metal only. Each
group holds three NAND2x1, three NOR2x1, two INVx2, an AOI22x1, an OAI22x1,
an XOR2x1, an XNOR2x1, a BUFx4f and two SDFHx1 scan flops, with three
TIELOx1 cells that tie their inputs low. The groups stand on a lattice at
most 30 um apart: 14 in the south half of the block, three in each channel
between two SRAMs and two under the line buffer SRAM at the east end, so
every cell of the block has a whole group within 30 um. Their instances are
named ``spare_NN_`` and a part and number, and their tie nets ``spare_NN_lo``
and the part. Their outputs are open, and they are marked do-not-touch in
the database.

To use a spare in a metal-only change, disconnect the inputs you need from
the group's tie net and connect them, and its output, to the nets of the
fix; only the wires and vias change. A spare flop's clock, data, scan input
and scan enable are tied low as well, so a fix that uses it connects its
clock pin to the nearest leaf net of the clock tree and its data to the new
logic. The spare flops are outside the scan chains, and ``ime_top_scan.txt``
does not list them, so a new state bit is not scanned unless the change also
links it into a chain. Time the changed block again with both hand-off SDC
files, since a spare has no hold repair of its own.

The block also carries decap cells (DECAPx1 to DECAPx10, named ``decap_``),
placed before detailed routing: one within 5 um of every clock buffer and
clock gate, a band along each SRAM, and the rest where the static drop map
was worst, 30% of the whitespace in all and never in the 8 um band along
the block's edge except beside a clock cell. The kit gives decap no
capacitance, so the block's decap is known only as an area (see the physical
design document); budget the chip's decap from your own figures. Decap and
fillers have no Liberty view and no power.

SRAMs
-----

The block holds six ``fakeram_256x128`` and one ``fakeram_256x64`` from the
kit's example memories. The kit has LEF and typical Liberty views of them but
no layout, so they are empty cells in ``ime_top.gds``, named after their
masters. Replace each with the memory's own layout at chip assembly, and run
DRC and LVS of the assembled chip, because the block's DRC and LVS treat the
SRAMs as black boxes. Their timing and power figures rest on the typical view
at every corner, with a 10% derate on their delays, so they are estimates.

Reset and test
--------------

``clk`` runs at 1.0 GHz in function and at 100 MHz in scan shift. ``rst_n``
may be asserted at any time, with the clock running for at least three edges
while it is low. The block synchronizes both of its edges with two flops, so
its readies fall two edges after ``rst_n`` falls and never change between
clock edges. After the reset each ready rises only once its port has read the
markers of the word offered. Words that a port accepted before its ready fell
are lost.
After a reset the block drops words on each stream until all three reach the
start of one superblock row, which the row tags identify, so you need not
stop or restart the senders when you reset the block alone, however often
the resets come. Send a configuration word before every row-start header if
you do.

Scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, four of 387
flops and twelve of 388, which hold the 6,204 scan flops. Shift with
``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low and
``test_mode`` high. In test mode the reset synchronizer
is bypassed and ``rst_n`` drives the internal reset directly. In function
both controls must be low. ``ime_top_scan.txt`` lists each chain's flops in
shift order and which of them hold an inverted copy of the scan data. Reset
the block after a scan test and before functional traffic.

The 1.25 GHz grade
------------------

The block also comes in a 1.25 GHz grade, built with ``GRADE=1250``: the
same RTL, die, pins, macros, power grid and floorplan, closed at 0.8 ns at
the slow corner. Its views are in ``build/ime_1250/handoff/``, with the same
names as those of the 1.0 GHz grade, and everything above holds for it
except what this section says. The 1.0 GHz grade stays the released design.
Its figures below come from run ``signoff-2f3b604``, the grade's closing
run, which signed it off at 0.8 ns with every project check passing.

Every port budget keeps its share of the period, so every budget is tighter
than at 1.0 GHz. Against the 1.0 GHz grade the block's budgets change as
follows, in both directions (outside is what your chip may take before or
after the port, inside is what the block takes):

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, 1.0 GHz
     - Outside, 1.25 GHz
     - Change outside
     - Inside, 1.25 GHz
     - Change inside
   * - ``ref_*`` inputs, ``ref_valid`` and ``ref_ready``
     - 650 ps
     - 520 ps
     - -130 ps
     - 280 ps
     - -70 ps
   * - ``cur_*``, ``cmd_*`` inputs, ``cur_ready`` and ``cmd_ready``
     - 450 ps
     - 360 ps
     - -90 ps
     - 440 ps
     - -110 ps
   * - ``result_*`` outputs and ``result_ready``
     - 400 ps
     - 320 ps
     - -80 ps
     - 480 ps
     - -120 ps
   * - ``scan_in``, ``scan_out`` in function
     - 400 ps
     - 320 ps
     - -80 ps
     - 480 ps
     - -120 ps
   * - ``scan_in``, ``scan_out`` in shift
     - 4.0 ns
     - 4.0 ns
     - none
     - 6.0 ns
     - none
   * - ``scan_en`` in shift
     - 4.0 ns
     - 4.0 ns
     - none
     - 6.0 ns
     - none

The refill budget of 650 ps at 1.0 GHz is mostly the wire across the die
from the refill source, and that wire does not shrink with the period. At
1.25 GHz the block assumes that the chip puts a register slice on the refill
route, so that the route is split into two cycles. That slice must be a full
two-entry valid/ready relay (a skid buffer): it registers ``ref_valid``, the
data and ``ref_ready``, and holds a second word while the ready that it
received is low. Plain flops on the data and on ``ref_ready`` do not work,
because the sender would then see a ready that is one cycle old: it would
send a word against a ready that has already fallen, and that word is lost
or, if the sender holds it, sent twice. The same holds for a slice on any
other stream whose route needs one.

``clk`` runs at 1.25 GHz in function and at 100 MHz in scan shift. The mean
clock arrival at the registers is 281.9 ps at the slow corner, 208.4 ps at
the typical one and 166.5 ps at the fast one, and every port register lies
within 24.1 ps of it (sign-off's limit at this period is 40 ps). Balance the
chip clock to that mean, as at 1.0 GHz. The worst setup path at the slow
corner is a refill input, +15.0 ps, and the least hold slack, +3.6 ps at the
fast corner, is inside the block, on a scan link. The timing models are
written at 0.8 ns.

Sign-off gives 73.1 mW for the block at the typical corner on the bench's
sustained workload at 1.25 GHz, the same workload run with the bench's clock
at 0.8 ns. Of that, 57.2 mW is the SRAMs': 24.7 mW from the kit's typical
views at the workload's activity and the specification's 5.0 mW for each
256 x 128 SRAM and 2.5 mW for the 256 x 64, scaled with the access rate,
which sign-off adds on top. The standard cells take 15.93 mW, of which
0.05 mW is leakage at the typical corner, against 12.70 mW at 1.0 GHz. The
static drop is 0.93% (6.5 mV) on VSS and 0.79% on VDD, on the same grid. As
at 1.0 GHz, these are estimates.

Step limit ECO
--------------

Each grade has a metal-only ECO that adds the configuration field
``step_limit`` (bits 18 to 16 of the configuration word, see
:doc:`interface`). Its builds are ``build/ime_step_limit/`` for the 1.0 GHz
grade and ``build/ime_1250_step_limit/`` for the 1.25 GHz grade, each with its
own ``handoff/`` folder of the same views. For the chip it changes this:

* Function. A stream that sends 0 in bits 18 to 16 gets the released results,
  and the released builds ignore the field, so one driver serves every
  build. With the ECO, a preset that sends 1 to 7 ends each block's diamond
  refinement after at most that many steps.
* Masks. The base layers, M6 to M9 and V5 to V9 stay as released. The ECO
  routes its nets on M2 to M5 with the vias V1 to V4 and touches M1 only
  where a wire reaches a pin, so only M1 to M5 and V1 to V4 are remade.
* Pins and outline are unchanged, so the abstract LEF holds the same lines
  as the released one, with the supply pins listed first, and the block
  drops into the same place in the chip floorplan.
* Timing. The ports' budgets and arcs stay within the released ones, and the
  step loop gains one XOR2. Use the ECO build's Liberty views for the ECO's
  masks.
* Scan. Six spare flops join six chains: the four chains of 387 flops and
  two of 388, so the chains hold 388 or 389. Take the ECO build's
  ``ime_top_scan.txt`` for the test program.
  The chains' polarity follows their length, as before.
* Spares. The ECO used spare cells of a few groups near the command decoder
  and the step control. The whole groups that remain are listed by
  ``make check_spares ECO=step_limit``, with the reach that they still
  give.

Not analysed
------------

These were not analysed for the block, and your chip flow must cover them:

* dynamic voltage drop, since only the static drop was computed,
* electromigration, since current density was not judged,
* antennas, because the kit has no antenna rules,
* ATPG and fault coverage, since only the scan shift was simulated,
* the SRAMs' own layout, timing and power beyond the kit's typical views.
