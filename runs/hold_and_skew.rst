Hold buffers and clock skew
===========================

The routed block holds about 4,600 hold buffers, over a tenth of its cells,
and the clock arrival at its registers spreads over 77.6 ps at the typical
corner after global route (sign-off gave 97.0 ps on the routed database of run
signoff-b618a63, with its own extraction). This record says which endpoints
the buffers protect, what sets the spread, and what to change. Its figures
come from the base run of commit edd41af, read at global route with parasitics
from the global routes. Hold is read at the fast corner, where it binds, and
skew at the typical corner. The figures will be read again on the signed-off
database with the sign-off SPEF.

``scripts/hold_skew.tcl`` gives every figure below. It reads one corner a
session. ``SPEF`` names a SPEF file, or ``placement`` or ``global_route`` for
estimated wires.

::

   DATABASE=build/ime/7_groute.odb SPEF=global_route CORNER=fast \
     openroad -exit -no_splash scripts/hold_skew.tcl

What the hold buffers protect
-----------------------------

``repair_timing -hold`` names each cell it inserts ``hold`` and a number. The
script takes the cells of that name as hold buffers and checks the rule on the
placed database before repair (``REFERENCE``, ``5_place.odb`` beside the
database by default). No cell there has such a name, and every delay cell
added since has. The repairer's own count cannot be used, because the tree
stage logs 797 hold buffers while the netlist gained 4,435 cells named
``hold``. A later setup repair may size a hold buffer to another buffer, even
an SLVT one, so a buffer of that name counts too.

::

   hold_skew: hold buffers: 4582 of 39470 cells (11.6%), 467.1 um2, 4562 HB4xp67_ASAP7_75t_L, 20 BUFx2_ASAP7_75t_L
   hold_skew: hold buffer chains: 4389

Nearly every chain is a single buffer (4,205 of 4,389). Each buffer is counted
once, in the class of the worst hold path through it, and 567 buffers also lie
on a path that ends in another class. The clock term is what the required time
holds beyond the launch clock and the library hold time (skew, uncertainty and
CRPR), as a mean in ps.

.. list-table::
   :header-rows: 1

   * - Endpoint of the worst hold path
     - Hold buffers
     - Endpoints
     - Clock term
   * - scan input, launch under another clock gate
     - 2,322
     - 2,182
     - 31.7
   * - scan input, same gate and depth, other leaf net
     - 521
     - 521
     - 15.7
   * - scan input, same leaf net
     - 379
     - 379
     - 10.3
   * - scan input, same gate, other depth
     - 32
     - 32
     - 31.5
   * - register data input, launch under another clock gate
     - 414
     - 350
     - 43.2
   * - register data input, same gate
     - 4
     - 4
     - 10.3 to 22.1
   * - input port to register (``ref_data``, ``cur_data``, ``cmd_data``, ``scan_in`` and controls)
     - 590
     - 346
     - 14.4 to 59.5
   * - SRAM input (write data, one address and one write enable)
     - 320
     - 268
     - 23.6 on write data

The scan links take 71% of the hold buffers. A link runs from one flop's QN
straight to the next flop's SI, so its data path is the clock-to-QN delay of
about 29 ps at the fast corner. Against it stand the 10 ps hold uncertainty,
about 5 ps of SI hold time and the flow's 15 ps hold margin. A link therefore
needs a buffer as soon as its capture clock is not earlier than its launch
clock, even on one leaf net. The repairer then inserts an HB4xp67, which adds
about 37 ps. The link from ``u_aligner_even.s1_addr_shift2[10]`` to ``[12]``,
both on ``clknet_leaf_3_clk_regs``, has 13.8 ps without its buffer, 1.2 ps
short of the margin, and 50.7 ps with it.

::

    29.3  222.3 v u_aligner_even.s1_addr_shift2[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    36.8  259.1 v hold7084/Y (HB4xp67_ASAP7_75t_L)
   -26.6  203.3   clock reconvergence pessimism
     5.2  208.5   library hold time
          50.7   slack (MET)

The links that cross clock gates come from chains that pass back and forth
between neighbouring gated groups, such as the align registers of the left and
right lanes (168 buffers) and the two skid entries of the reference port
(170).

Before repair
-------------

The flow keeps no database between setup and hold repair. The script therefore
takes the hold buffers out of the design in memory, joins their nets and times
hold again, with wires estimated from placement as the repair after the tree
saw them. On the global-routed database it reads as follows.

::

   hold_skew: without hold buffers: worst hold slack -66.0 ps, 4724 endpoints under the 15 ps hold margin

A copy of the tree stage that saved its database just before hold repair gave
-66.2 ps and 4,736 endpoints, and taking the buffers out of ``6_cts.odb`` gave
-66.0 ps and 4,726, so the method stands in for the missing checkpoint. Of the
4,724 endpoints, 1,886 miss hold outright, and 618, 819 and 1,401 lie within 0
to 5, 5 to 10 and 10 to 15 ps. Eighteen of the worst twenty are scan links.
The worst eleven run from the current port's skid entries, the earliest gated
group, into its read pointers on ungated leaves.

::

       -66.0   150.3   229.7   89.3   28.7  u_stream_cur.read_pointer[4]$_SDFFE_PN0P_/SI u_stream_cur.entry1[56]$_DFF_P_/QN       register to register, scan, other clock-gate branch
       -50.7   187.9   234.0   56.1   10.0  u_stream_cmd.port_valid_q$_SDFF_PN0_/D       cmd_valid                                input port to register, cmd_valid to D
       -49.8   163.0   225.7   72.7   28.1  u_cur_buffer.port_open$_SDFF_PN0_/SI         u_cur_buffer.g_two_rows.s2_read_row_odd[127]$_DFF_P_/QN register to register, scan, other clock-gate branch

The columns are slack, launch and capture arrival, clock term and data path,
in ps.

What sets the skew
------------------

At the typical corner the registers' clock arrives between 204.7 and 282.3 ps.
Almost all of the spread lies between leaf nets, and 60% of its variance
between the groups of the clock gates.

::

   hold_skew: register clock arrival at the typical corner, midway between early and late (ps)
     all      6203  min  204.7  mean  237.5  max  282.3  spread   77.6
   hold_skew: arrival standard deviation 10.5 ps: between clock gates 8.1 ps (60%), between leaf nets of a gate 6.6 ps (40%), within a leaf net 0.4 ps (0%)
   hold_skew: arrival against the leaf wire: 0.12 ps per um, correlation 0.05

The arrival follows the number of cells between ``clk`` and the register.
Registers six cells down arrive at 212.6 ps on average, and those seven, eight
and nine cells down at 233.9, 242.3 and 248.1 ps. The tree builder gives each
gated clock a tree of its own, and these trees differ in depth and delay,
which its latency balancing does not make up. The group means run from 26.7 ps
early (``u_stream_cur.u_entry1_gate``, 129 registers) to 13.1 ps late
(``u_lane_up.u_tree1_gate``). The buffers that the flow adds at far leaves put
one more level in front of 484 registers, which arrive at 250.6 ps on average
against 236.4 ps for the rest and include the latest register of the block.
The length of the leaf wire hardly matters. The SRAM clock pins stand 8.3 to
18.6 ps before the registers' mean, which helps hold at their inputs, so their
buffers serve the 50 ps hold time of the SRAM model.

What to change
--------------

Two changes were tried, each on a copy of the base run's ``5_place.odb``
through the tree and global route stages on 4 threads, and read with the
flow's own reports and the script. The unchanged stages on such a copy gave
the base run's figures exactly.

.. list-table::
   :header-rows: 1

   * - At global route
     - Base
     - Hold margin 10 ps
     - Far-leaf buffer one level up
   * - Hold buffers
     - 4,582
     - 3,271
     - 4,573
   * - Cells, area
     - 39,470, 5,690 um2
     - 38,159, 5,557 um2
     - 39,461, 5,690 um2
   * - Setup slack, slow
     - 11.6 ps
     - 15.0 ps
     - 10.2 ps
   * - Hold slack, fast
     - 15.0 ps
     - 9.0 ps
     - 14.7 ps
   * - Register skew, typical
     - 77.6 ps
     - 77.0 ps
     - 68.1 ps
   * - Register skew, slow
     - 99.5 ps
     - 98.9 ps
     - 83.0 ps
   * - Clock pin slew, typical, most
     - 41.7 ps
     - 40.8 ps
     - 42.4 ps

A hold margin of 10 ps (``hold_margin`` in ``flow/settings.tcl``) takes out
1,311 hold buffers, 29% of them and 134 um2. The scan links on one leaf net
lose all their buffers, and those under one gate most of theirs (521 to 128).
The cost is 5 ps less hold margin after route. In the base run, the endpoints
between 15 and 20 ps at global route lost 0.5 ps on average and 5.7 ps at most
by detailed route, in the flow's extraction. With this margin the block would
then end near +3 ps instead of +10.5 ps. That is an estimate, and only a full
run with sign-off can confirm it.

Feeding each far-leaf buffer from the input net of its leaf driver, instead of
from the leaf net (``flow/cts.tcl``, Buffer the far ends of leaf nets), takes
the extra level off those 484 registers. The skew falls by 9.5 ps at the
typical corner and by 16.5 ps at the slow corner, the clock pin slew stays
under 60 ps, and the hold buffers stay as they were.

Chains stitched by clock gate within each stripe would turn most cross-gate
scan links into links under one gate, which pass at a 10 ps margin. That
change was not tried.

Both changes through sign-off
-----------------------------

Both changes together then ran as a full ``make signoff`` from a fresh clone
of commit ``08040e0`` with the two edits applied (run
``trial-hold10-08040e0``), beside the closing run ``signoff-08040e0`` of the
unchanged flow, both on 8 threads. Sign-off passed every check but the
comparison with the recorded figures, which the smaller cell area moved by
more than 2%::

   fail cell_area_um2: 5548.2, recorded as 5690.4 (within 114)
   SIGNOFF FAIL ime (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``signoff-08040e0``
     - ``trial-hold10-08040e0``
   * - Placed cells, cell area
     - 39,470, 5,690 um2
     - 38,074, 5,548 um2
   * - Hold buffers (script, fast corner)
     - 4,582
     - 3,186
   * - Setup slack, slow
     - +22.4 ps
     - +41.0 ps
   * - Hold slack, fast
     - +10.5 ps
     - +5.4 ps
   * - Register skew, slow
     - 97.0 ps
     - 82.8 ps
   * - Port registers, farthest from the mean
     - 28.4 ps
     - 29.6 ps
   * - Clock pin slew, typical
     - 49.5 ps
     - 46.6 ps
   * - Stage spread
     - 93.2 ps
     - 107.6 ps
   * - Power
     - 58.7 mW
     - 58.6 mW

Every own check and hand-off check of the trial passed as well. The hold
slack fell by the 5 ps of margin, as estimated above. Setup gained 18.6 ps,
which was not traced to its paths. The changes
are not in the flow yet. Adopting them needs the recorded figures renewed and
a fresh closing run, which did not fit in the session that made these runs.
The hold slack of +5.4 ps is also thin for a flow whose hold figure moved by
up to 5.7 ps between global and detailed route.

On the signed-off database
--------------------------

``make signoff`` now runs the script at the fast and typical corners with
sign-off's parasitics. On the database of run ``signoff-08040e0`` it gives
the same hold buffer count as at global route, since no stage after global
route repairs hold. The buffer classes below are read at the fast corner and
the clock arrivals at the typical corner.

::

   hold_skew: hold buffers: 4582 of 39470 cells (11.6%), 467.1 um2, 4562 HB4xp67_ASAP7_75t_L, 20 BUFx2_ASAP7_75t_L
   hold_skew: without hold buffers: worst hold slack -66.0 ps, 4724 endpoints under the 15 ps hold margin
     SRAM input, all                                                     321   7.0%
     input port to register, all                                         590  12.9%
     register to register, data, all                                     409   8.9%
     register to register, scan, all                                    3262  71.2%
   hold_skew: register clock arrival at the typical corner, midway between early and late (ps)
     all      6203  min  180.3  mean  208.9  max  256.6  spread   76.3
   hold_skew: arrival standard deviation 9.9 ps: between clock gates 7.7 ps (60%), between leaf nets of a gate 6.2 ps (40%), within a leaf net 0.4 ps (0%)
   hold_skew: SRAM clock pins against the registers' mean of 208.9 ps
     u_cur_even.u_macro      190.7 ps   -18.1   7 cells from clk, fed by clkbuf_sram_u_cur_even,  114 hold buffers on its inputs
     u_cur_odd.u_macro       189.8 ps   -19.1   7 cells from clk, fed by clkbuf_sram_u_cur_odd,    1 hold buffers on its inputs
     u_line.u_macro          196.8 ps   -12.1   7 cells from clk, fed by clkbuf_sram_u_line,    8 hold buffers on its inputs
     u_ref_ee.u_macro        186.8 ps   -22.1   7 cells from clk, fed by clkbuf_sram_u_ref_ee,   17 hold buffers on its inputs
     u_ref_eo.u_macro        186.2 ps   -22.6   7 cells from clk, fed by clkbuf_sram_u_ref_eo,   32 hold buffers on its inputs
     u_ref_oe.u_macro        193.1 ps   -15.8   7 cells from clk, fed by clkbuf_sram_u_ref_oe,   54 hold buffers on its inputs
     u_ref_oo.u_macro        194.6 ps   -14.3   7 cells from clk, fed by clkbuf_sram_u_ref_oo,   72 hold buffers on its inputs
