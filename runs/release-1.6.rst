Release 1.6
===========

Release 1.6 mends the last case of the alignment after a reset of the block
alone: a row-start word taken in the first cycle after a reset. The RTL
change needs new base layers, so both grades are laid out again from the
same outline, floorplan, flow and limits, and the step limit ECO runs on the
new databases.

Row starts taken in the first cycle after reset
-----------------------------------------------

The ready flop of each input port reset to 1, so in the first cycle after a
reset every port took the offered word without reading its markers. A
row-start word taken there was held for the alignment, and a further reset
during the alignment lost it: that stream went on to its next row start,
one row further, while a stream whose sender lagged kept its place. A sender
that waits at its row start through a reset offers that word again in the
first cycle after it, so every second reset moved each waiting stream one
row further from a lagging one. Nothing bounded the number of moves, so the
bounds on which the reading of the 2-bit tags rests stopped holding.

The ready flop now resets to 0 (``ime_stream_in``). A port reads the markers
of the first word as of any other, a word without a row-start marker is
taken in the third cycle, and a row start stays with its sender until the
aligner takes or drops it, so a reset during the alignment moves no stream.
What then served nothing is removed: the held row start and its tag in the
reference cache, the current buffer and the command decoder, the port's hold
input and skid-buffer flush, the drop terms of the cache and the buffer, and
the row-start and tag bits of the reference and current port flops, which
go from 132 to 129 bits. The aligner reads the row starts waiting at the
pins alone.

The locked bench now requires that a word without a row-start marker,
offered in the first cycle after reset, be taken within three cycles, in
place of every ready being high in that cycle. ``realign3`` and ``realign4``
expected the first-cycle take in their alignment positions and were written
again. Three new runs, written from the interface specification, fail on
the RTL of release 1.5 (commit ``3d8da4c``) and pass on the new RTL (commit
``acdb304``), as do the two rewritten ones. Simulated with Verilator on the
locked bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5 RTL
     - Release 1.6 RTL
   * - ``narrow_resets``
     - ``BENCH FAIL: result mismatch (test narrow_resets, period 2, cycle
       16131)``: superblock (0,5) in place of (0,6), rows 5, 5 and 9 paired
     - pass; row 6 after both resets, the reference and command streams
       dropping rows 4 and 5, then row 5
   * - ``reference_stops``
     - ``BENCH FAIL: result mismatch (test reference_stops, period 5, cycle
       13534)``: row 6's commands and current pixels with row 2's stripes
     - pass; row 2 after each of the five resets, no row dropped
   * - ``current_stops``
     - ``BENCH FAIL: reference word 16 of the first stripe after reset
       refused (test current_stops, period 3, cycle 8336)``
     - pass; row 1 after each of the five resets, no row dropped
   * - ``realign3``
     - ``BENCH FAIL: reference word 16 of the first stripe after reset
       refused (test realign3, period 3, cycle 21933)``
     - pass; row 2 after each reset
   * - ``realign4``
     - ``BENCH FAIL: reference word 16 of the first stripe after reset
       refused (test realign4, period 3, cycle 22151)``
     - pass; row 2, then row 3 after the fourth reset

``reference_stops`` begins where a first reset in row 1 leaves the senders,
because the bench's plan holds six periods: the interface's example needs
seven resets from the start of the stream. ``current_stops`` stops at the
bench's refill check on the old RTL, before the wrong pairing, which the
generator's model shows (rows 1, 5 and 1). The bench starts a reset only when
it accepts a reference or command word, so in ``narrow_resets`` the second
reset comes at once on the old RTL, after it took header 4, and 50 cycles
later on the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - the twelve released runs, ``narrow``
     - pass
     - pass
   * - workload, cycles a block
     - 135.48
     - 135.50 (two cycles later out of reset)
   * - standard cells at synthesis
     - 33,111
     - 32,910
   * - ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
     - pass; survivors 7 and 97
     - pass; 99.8% lines, 99.1% branches; survivors 7 and 97

First builds
------------

``trial-acdb304-1000`` and ``trial-acdb304-1250`` are ``make signoff`` (with
``GRADE=1250`` for the second) from fresh clones of commit ``acdb304`` with
empty build folders, on 8 threads each, side by side. Synthesis gave 32,910
standard cells, and each grade reached its sign-off verdict in about an
hour, 31 minutes of it in detailed route. ``coverage`` and ``mutants`` failed
as expected, since ``realign3`` and ``realign4`` were not yet written again,
and ``record`` on the wire length and the excepted endpoints of the new
layout. Beyond those, one check failed on each grade:

.. code-block:: text

   1.0 GHz   FAIL  electrical   11 of 13 items passed
             fail slew/func/SS: 2 pins over; worst u_cur_buffer.g_two_rows.u_select_gate.u_icg/ENA 0.3254 ns (at most 0.32), u_aligner_odd.u_row_gate.u_icg/ENA 0.3212 ns (at most 0.32)
   1.25 GHz  FAIL  slack        34 of 36 items passed
             fail hold/func/FF: -0.000304 ns (at least 0), u_step_control.s9_center_sad[5]$_DFF_P_/QN to u_step_control.s5_tree1_slot[0]$_DFF_P_/SI; 1 of 13330 endpoints miss

Setup was +26.2 ps (1.0 GHz) and +14.3 ps (1.25 GHz), hold +1.2 ps at
1.0 GHz. The two enables hang on one net, ``u_aligner_odd.s1_addr_read``,
which an INVx1 drives over about 100 um to 24 fF; the global-route estimate
had read it under the limit, so ``repair_design`` left it. The hold miss is a
scan link that lost more than the 12 ps of its margin between global route
and sign-off. The flow's own extraction after detailed route showed both
kinds: hold -1.5 ps (1.0 GHz) and -0.7 ps (1.25 GHz).

The ECO stage after detailed route now repairs them on that extraction
(``flow/eco.tcl``): slew to 300 ps, hold to 3 ps, then the block is routed
again from the incremental global route's guides. On these builds it added
4 slew buffers in 2 nets and 9 hold buffers at 1.0 GHz, and 3 hold buffers at
1.25 GHz.

The own check ``reset_x_netlist`` failed on both grades, which share the
netlist: ``ref_ready`` and ``cur_ready`` turn unknown at edge 392 of the
four-state simulation of the final netlist, while the RTL simulation passes.
The unknown comes from ``u_ref_cache.written[1][9]``, which stays unknown
through the reset. Synthesis built its next state during reset as
``!(Q | !Q)``: an AOI21 whose inputs take the flop's output directly and
through a second AOI21, constant in two-valued logic and unknown in
four-valued simulation. The RTL of the counter did not change; the
structure is the mapper's choice for the new netlist. It stands as a listed
miss (below).

Record builds
-------------

``record-7116a72-1000`` and ``record-7116a72-1250`` are ``make signoff
SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`` (with ``GRADE=1250`` for
the second) in fresh clones of commit ``7116a72``, on 8 threads each, side by
side. Their ``build/`` held copies of the first builds' stages up to
detailed route and the port register plan, whose inputs are the same, so make
started at the ECO stage. The checkout moved to ``926cfc2`` and then
``741f0d4`` while the grades' sign-off ran; those commits change only the
step limit ECO's scripts and configurations and documents. The ECO stage
added 4 slew buffers in 2 nets and 9 hold buffers at 1.0 GHz and 3 hold
buffers at 1.25 GHz, and routed each block again in about 30 minutes with no
violation. The flow's own extraction then read setup +24.4 ps and hold
+1.9 ps (1.0 GHz), +5.0 and +4.9 ps (1.25 GHz).

.. code-block:: text

   SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5, 1.0 GHz
     - 1.6, 1.0 GHz
     - 1.5, 1.25 GHz
     - 1.6, 1.25 GHz
   * - Setup, slow, func
     - +33.0 ps
     - +28.6 ps
     - +9.6 ps
     - +13.7 ps
   * - Setup, slow, shift
     - +5,117 ps
     - +5,080 ps
     - +5,254 ps
     - +5,255 ps
   * - Hold, fast
     - +4.0 ps
     - +2.8 ps
     - +5.6 ps
     - +4.0 ps
   * - Register skew, slow (flow, after detailed route)
     - 82.0 ps
     - 67.7 ps
     - 79.6 ps
     - 58.0 ps
   * - Port registers from the mean, slow (sign-off)
     - 46.1 ps
     - 24.7 ps
     - 28.8 ps
     - 19.1 ps
   * - Worst slew, slow (sign-off, limit 320 ps)
     - n/a
     - 318.3 ps
     - n/a
     - 292.2 ps
   * - Stage spread
     - 140.7 ps
     - 92.1 ps
     - 102.8 ps
     - 124.8 ps
   * - Hold buffers
     - 1,727
     - 1,672
     - 1,855
     - 1,826
   * - Standard-cell power
     - 12.7134 mW
     - 12.9385 mW
     - 16.1195 mW
     - 16.1645 mW
   * - Functional cells
     - 36,765
     - 36,539
     - 37,031
     - 36,732
   * - Cell area (sign-off)
     - 5,480.2 um2
     - 5,459.6 um2
     - 5,495.1 um2
     - 5,466.4 um2

The worst slew at 1.0 GHz is the scan enable of a clock gate's test input,
``u_lane_left.u_align_gate.u_icg/SE``, which the ECO stage's repair did not
reach: the flow's extraction read it under 300 ps. Every own check passed
but ``reset_x_netlist`` (below), and ``check_views`` and the hand-off SDC
checks passed at both corners. ``make signoff`` stops its own checks at the
first failure, so the hand-off reports, the read-back checks, the picture
and the hold reports ran afterwards as ``make -k handoff_reports
handoff_checks final_image hold_skew hold_shift`` on the same builds.

The standard cells draw 0.24 mW more at 1.0 GHz than release 1.2's bar
allows. The clock tree's 1,000 BUFx12 draw 4.48 mW of it (985 draw 5.53 mW
at 1.25 GHz); release 1.5's table gave 4.32 mW for the tree's buffers. The
register skew meets its 70 ps target again on both grades. The tree
builder's choices were not traced further.

``reset_x_netlist`` printed its first failing edges, as in the first builds,
and was then stopped by hand at about cycle 18,000, since the simulation
otherwise runs to its 100,000-cycle limit when the block stalls; its verdict
therefore reads "could not run". ``reset_x`` on the RTL passed.

Step limit ECO on the new databases
-----------------------------------

The ECO's netlist stage stopped on both first builds, each on a way in which
the new netlist and layout differ:

.. code-block:: text

   anchors: FAIL no gate drives data16 (0 buffers do)
   Error: netlist.tcl, 7 eco: no spare inverter serves a copy of data18_n
   Error: netlist.tcl, 7 eco: the chains of 387 flops cannot take 6 new flops

- Synthesis gives command bit 16 only as its complement now.
  ``eco/anchors.py`` tries the other polarity of a data bit where no gate
  drives the one sought, and the inverters at the tap make up the polarity.
- On the 1.0 GHz layout every copy of bit 18 runs over M6 or M7, from the
  AO32 beside the command port at x = 17 um to a buffer at x = 69 um and on
  to the decoder, so no tap can reach it without changing those masks. The
  ECO repeats that AO32's function in complement from spares beside it (a
  NAND2 and an inverter for A1 and A2, an AOI22 for the rest), whose inputs
  are wired on M2 to M4, and the tap starts there. The 1.25 GHz layout wires
  the same nets on M3 to M5 and needs no such rebuild.
- The chains now hold 387 flops (four) or 388 (twelve), where release 1.5
  had eight of 388. Every chain of the shortest length takes a flop and the
  nearest chains one longer take the rest, so the lengths still differ by
  one. One chain of 387 holds no ungated flop at all, so a flop may go
  between the flops of two different clock gates in such a chain, which
  adds no link beyond the one its own clock needs (``check_floorplan``
  counts links against the chain's gates).

The netlist stage then used 57 spares for 117 nets at 1.0 GHz and 55 for
109 at 1.25 GHz. The [frozen] except lists name each grade's six flops on
the new layout.

Step limit ECO builds
---------------------

``record-741f0d4-1000`` and ``record-741f0d4-1250`` are the ECO halves of
the record builds' ``make signoff``, whose checkout had reached ``741f0d4``
when the ECO began, with ``--record``.

.. code-block:: text

   SIGNOFF FAIL ime_step_limit (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
        fail slew/func/SS: 2 pins over; worst spare_26_0_1/B 0.324 ns (at most 0.32), spare_26_0_1/A 0.3239 ns (at most 0.32)
   SIGNOFF PASS ime_1250_step_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz ECO
     - 1.25 GHz ECO
   * - Spares, nets, routing rounds
     - 57, 117, 6
     - 55, 109, 7
   * - Setup at SS, func (sign-off)
     - +28.6 ps, the grade's path
     - +11.4 ps, ``ref_data[118]`` to a port flop (the grade's +13.7)
   * - Hold at FF, both modes (sign-off)
     - +2.8 ps
     - +4.8 ps, a scan input
   * - Worst slew at SS
     - 0.324 ns, the tap of bit 17 (fail)
     - 0.292 ns, a released scan enable pin
   * - ``frozen``
     - passed
     - 0 changes; the six flops' clock pins listed
   * - Masks changed
     - not compared
     - M1 to M5 and V1 to V4 (``runs/record-741f0d4-masks.txt``)

At 1.0 GHz the tap of command bit 17 hangs a spare NAND2 with joined inputs
20.2 um off the far end of ``net2102``, a BUFx3 copy of the bit that runs
from x = 69 um to the decoder at x = 170 um, 26 fF of wire. Its released
loads stood at 0.315 to 0.318 ns in the ECO build, and the tap's two inputs
at 0.324 ns. Commit ``196ea75`` made a data bit's tap pay for its distance
from the copy's driver, so that it would sit where the net is fast. Its
1.0 GHz build, on the same database, moved the tap to the BUFx3's end at
group 05 and passed slew, but missed setup:

.. code-block:: text

   SIGNOFF FAIL ime_step_limit (not signed off): 28 passed; failed: slack
        fail setup/func/SS: -0.007428 ns (at least 0), u_stream_cmd.count[1]$_SDFF_PN0_/QN to spare_26_2_1/D; 1 of 13344 endpoints miss

The path ran from the command port's count through the select buffers, the
AO32 and the BUFx3 (arrival 0.918 ns, clock latency included), then through the tap and four repeaters over
about 110 um (0.267 ns) into the shadow register's gates. The change also
moved the taps of the 1.25 GHz ECO, which had passed, so commit ``a1ec134``
took it back, and the 1.25 GHz ECO build above matches the committed
script (its netlist stage's inputs hash the same). The 1.0 GHz ECO stays
open: a tap part way along the copy, or a spare buffer at its far end, are
the next candidates, and neither was tried.

The 1.25 GHz ECO's reset simulation of the netlist was stopped after its
first failing edges, as for the grades. The ECO's hand-off reports, hold
report, picture and workload figures ran afterwards with ``make -k``.
