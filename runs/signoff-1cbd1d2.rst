signoff-1cbd1d2: first run to a sign-off verdict
=================================================

This run took the RTL of commit 1cbd1d2 through the whole flow to GDS and ran
the sign-off command on it. The flow scripts were those of the working tree
at the time, with the clock tree of ``runs/clock_tree.rst``. The RTL did not
change during the run, and the synthesized netlist, the routed database and
the GDS all come from it.

``make signoff`` stopped twice on faults of the new stages, which were fixed
and the run continued from its checkpoints.

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   [ERROR DPL-0050] No fillers found for SLVTN.
   RuntimeError: Cannot determine format from filename in Layout.write

The detailed router now takes its layers from ``set_routing_layers`` alone,
the fill names the SLVT fillers beside the LVT ones, and the GDS is written as
GDS2 whatever its file name. Between the second stop and the restart, another
commit fixed the floorplan's outline and added a constraints file, which would
have made ``make`` place and route the block again. The outline is the one
that this run had computed, so the rest (fill, GDS, reports, sign-off and the
own checks) was run by hand on the routed database at hand. The Makefile's
stamps now name only the flow's own constraints.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis
     - 39 s
     - 32,930 cells
   * - Floorplan, power grid, scan
     - 11 s, 33 s, 8 s
     - 194.022 by 129.330 um core, 6,184 scan flops in 16 chains
   * - Placement
     - 67 s
     - 33,303 cells, 4,925 um2
   * - Clock tree and repair
     - 90 s
     - 65 far-leaf buffers, 4,621 hold buffers, 7 SLVT swaps
   * - Global route and repair
     - 98 s
     - no overflow, 227 hold buffers, 4 SLVT swaps
   * - Detailed route
     - 1,692 s
     - 0 violations after five passes
   * - Fill, GDS
     - 12 s, 5 s
     - ``final.odb``, ``final.def``, ``final.gds``
   * - Sign-off command
     - 561 s
     - SIGNOFF FAIL
   * - Own checks
     - 7 minutes
     - 6 of 8 and ``check_floorplan`` pass

Timing by stage, from the flow's reports, in ps. Setup is at the slow corner
and hold at the fast one unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slow hold
     - Fast setup
     - Cells
     - Area (um2)
     - SLVT
   * - Placement, ideal clock
     - 7.9
     - 0
     - -8.5
     - 9.1
     - 146.5
     - 33,303
     - 4,925
     - 0
   * - Clock tree
     - -18.3
     - -18.3
     - -7.2
     - 10.6
     - 121.3
     - 39,388
     - 5,672
     - 5
   * - Global route
     - 10.5
     - 0
     - 14.7
     - 19.3
     - 131.0
     - 39,615
     - 5,695
     - 8
   * - Detailed route
     - 38.2
     - 0
     - 4.5
     - 22.2
     - 158.4
     - 39,615
     - 5,695
     - 8
   * - Sign-off
     - 9.4
     - 0
     - 3.5
     - 22.2
     - 157.2
     - 39,615
     - 5,695
     - 8

SLVT holds 8 of 39,615 cells (0.02%), against 28%. The clock tree's setup
miss lies on the synchronized reset into ``ref_ready``. It appears only in a
fresh session, whose constraints count the port budget from another reference
register than repair had used, and repair from the global routes mends it.

The first report after detailed route read -25.8 ps of hold with a clock
latency of 199 ps. OpenRCX had annotated its parasitics for one corner only,
so most nets were timed without wires. The report now writes the extraction
to ``8_droute.spef`` and reads it back for both corners, and its clock
figures then equal sign-off's.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure, after detailed route
     - Slow
     - Typical
     - Fast
   * - Register latency, mean
     - 298.5 ps
     - 220.0 ps
     - 175.9 ps
   * - Register latency, spread
     - 98.5 ps
     - 74.7 ps
     - 62.4 ps
   * - Port registers, farthest from the mean
     - 45.1 ps
     - 38.6 ps
     - 34.4 ps
   * - Clock pin slew, most
     - 50.1 ps
     - 46.0 ps
     - 45.5 ps
   * - SRAMs against the mean
     - -33 to -3 ps
     -
     -

Sign-off read the same latency, spread, port skew and slew. The farthest port
register, ``u_stream_cmd.port_valid_q``, is 5 ps inside the 50 ps that
sign-off allows, so this is the clock figure to watch.

Verdict
-------

::

   SIGNOFF FAIL ime (not signed off): 26 passed; failed: rtl, structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, deck and timing check passed: slack in both modes at every
corner, clocks, electrical limits, placement, routing, grid, static drop
(0.75%, 5.3 mV), LVS and DRC (on 56 of the die's 280 windows, no marker
outside the 16 rules that stock blocks break). The three failures are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``structure``
     - 4 unread inputs, ``cmd_data[56]`` to ``cmd_data[59]``
     - The design reads none of these command bits, and the configuration
       listed no exception for them. It has listed them under ``[[allow]]``,
       with a reason, since this run started.
   * - ``rtl``
     - 656 of 6,581 registers' next states differ from the RTL
     - In the synthesized netlist the registers of the lanes' unpacked
       arrays of 13-bit vectors carry bit indices past 12
       (``u_lane_down.s5_tree1_carry[0][13]`` to ``[0][22]``) and no second
       pair, so 116 RTL registers and 84 netlist registers find no partner.
       The names, not the logic, look to be at fault, since ``equiv`` and
       ``gatesim`` pass on the same netlist. Not yet traced in synthesis.
   * - ``record``
     - no row for ``ime`` in ``runs/signoff.csv``
     - The figures had never been recorded with ``--record``. A recording
       run on this database has written ``runs/signoff.csv`` since.

Own checks
----------

``check_floorplan`` passed on the placement. Of ``own_checks`` on
``final.odb``, six passed (scan shift through 16 chains, reset with no unknown
control output on the RTL and the netlist, loop of 9 cycles, SLVT 0.0%,
utilization 54.06% at the start and 59.08% at the end). Two failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``fanout``
     - ``u_cmd_decoder.header_row_start`` drives 25 sinks, against 24
   * - ``stage_slack``
     - could not run: sign-off's ``SS.spef`` leaves 540 of 40,299 nets
       without parasitics, though sign-off's own check finds every loaded net
       annotated

Not checked in this run: the flow's own static drop estimate on the final
block (``make ir_final``), since sign-off measured the drop at the workload's
power.
