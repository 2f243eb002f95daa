Release 1.7
===========

Release 1.7 keeps the RTL, outline, floorplan, limits and targets of release
1.6 and changes synthesis and the 1.0 GHz clock tree, for two misses that
release 1.6 left: the four-state reset simulation of the netlist, and the
1.0 GHz standard-cell power. Both grades are laid out again, and the step
limit ECO runs on the new databases.

Reset gates in synthesis
------------------------

``reset_x_netlist`` failed on release 1.6's netlist with ``ref_ready`` and
``cur_ready`` unknown from edge 392. ABC had folded the synchronous reset of
``u_ref_cache.written[1][9]`` into the register's own feedback, an AOI21 of
the output and of a second AOI21 of it, which is constant only in two-valued
logic, so the register stayed unknown through the reset. Yosys gives that
register a combined clear (``reset_n`` low or the slot freed), and the
mapper may build any such term in a way that four-state simulation cannot
resolve.

Synthesis now legalizes every register to a plain flop before mapping, and
``flow/reset_gates.py`` evaluates the generic netlist with ``reset_n`` low
and every register, input and SRAM output unknown. Each register whose next
state comes out known gets a kit AND2 with ``reset_n`` at its data pin, or
an OR2 with the inverted reset for a reset value of 1. ABC never sees these
gates, so the reset decides the register whatever logic stands in front of
them. 241 registers reset to 0 and 13 to 1. The 103 other registers that
Yosys gave a synchronous clear are cleared by data conditions alone.

.. code-block:: text

   release 1.6 netlist   RESET_X FAIL at checked edge 392: ref_ready x cur_ready x cmd_ready 0 result_valid 0
   5b1051d synthesis      RESET_X PASS: no control output unknown in 7006 cycles
   record-c5df4c6-1000    reset_x_netlist: PASS, no control output unknown in 7006 cycles (final.v)
   record-5b1051d-1250    reset_x_netlist: PASS, no control output unknown in 7006 cycles (final.v)

Synthesis went from 32,910 to 32,826 standard cells, the 255 gates
included, since ABC maps the legalized registers' logic differently.

Clock tree power at 1.0 GHz
---------------------------

Release 1.6's 1.0 GHz tree had 1,015 BUFx12 drawing 4.61 mW of the block's
12.94 mW, because the tree builder puts its one buffer at every level. About
600 leaves drove nine register clock pins each (8.5 fF with the wire), 75
leaves kept switching their dummy loads after the far-leaf buffers took
their registers, and 30 clock-gate buffers drove one pin each.

At 1.0 GHz a leaf that drives registers alone and loads at most 12 fF is now
a BUFx4f, which switches that load as fast at a third of the internal power,
and so are the clock gates' own buffers. A leaf left with its dummy loads
alone is removed with them. The far-leaf and SRAM buffers stay BUFx12. The
trials ran at the clock-tree stage on release 1.6's placed 1.0 GHz database
(4 threads, placement parasitics; tree and register clock pins at TT with
the workload's activity):

.. list-table::
   :header-rows: 1

   * - Trial
     - Power
     - Skew, slow
     - Clock-pin slew, TT
     - Hold buffers
   * - BUFx12 everywhere (release 1.6)
     - 7.955 mW
     - 66.9 ps
     - 30.4 ps
     - 1,576
   * - all leaves and far-leaf buffers BUFx4f
     - 6.553 mW
     - 65.0 ps
     - 45.9 ps
     - 1,681
   * - far-leaf buffers BUFx12
     - 6.646 mW
     - 65.1 ps
     - 44.3 ps
     - 1,658
   * - and leaves over 12 fF BUFx12
     - 6.719 mW
     - 66.7 ps
     - 34.4 ps
     - 1,655
   * - and emptied leaves removed (taken)
     - 6.592 mW
     - 66.5 ps
     - 34.4 ps
     - 1,669

Legalizing the tree before the clock-gate passes gave 83.9 ps of skew and
was not taken. The 1.25 GHz grade meets its power target with BUFx12 leaves
and keeps its tree. In the record build the tree's buffers draw 3.23 mW (311
BUFx12 and 601 BUFx4f), against 4.61 mW.

Record builds
-------------

``record-5b1051d-1250`` is ``make signoff GRADE=1250`` in a fresh clone of
commit ``5b1051d`` with an empty ``build/``, on 8 threads. The grade gave
SIGNOFF PASS with 29 checks passed, ``record`` among them with 16 of 16
items, and every own and hand-off check passed. ``signoff run
signoff/ime_1250.toml --record`` on the same build wrote its rows to
``runs/signoff.csv``. Its ECO half stopped in ``eco/anchors.py`` (below).

``record-c5df4c6-1000`` is ``make signoff`` in a fresh clone of commit
``c5df4c6`` with an empty ``build/``, on 8 threads, beside the first. The
checkout moved to ``3425d9f`` while the grade's sign-off ran, which changed
only the ECO's scripts and documents. The verdict was SIGNOFF FAIL with 28
checks passed and ``record`` failed on two items, both moved by the new tree:

.. code-block:: text

   fail power_mw: 57.44, recorded as 58.863 (within 1.18)
   fail wire_length_um: 2.743e+05, recorded as 2.8418e+05 (within 5.68e+03)

``signoff run signoff/ime.toml --record`` on the same build gave SIGNOFF
PASS with 28 checks passed and wrote its rows. Every own and hand-off check
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6, 1.0 GHz
     - 1.7, 1.0 GHz
     - 1.6, 1.25 GHz
     - 1.7, 1.25 GHz
   * - Setup, slow, func (sign-off)
     - +28.6 ps
     - +40.2 ps
     - +13.7 ps
     - +1.8 ps
   * - Setup, slow, shift
     - +5,080 ps
     - +5,249 ps
     - +5,255 ps
     - +5,291 ps
   * - Hold, fast
     - +2.8 ps
     - +4.0 ps
     - +4.0 ps
     - +4.1 ps
   * - Register skew, slow (flow, after detailed route)
     - 67.7 ps
     - 47.7 ps
     - 58.0 ps
     - 60.3 ps
   * - Port registers from the mean, slow (sign-off)
     - 24.7 ps
     - 24.6 ps
     - 19.1 ps
     - 36.0 ps
   * - Clock-pin slew, TT (flow)
     - 39.8 ps
     - 38.3 ps
     - 34.5 ps
     - 39.8 ps
   * - Worst slew, slow (sign-off, limit 320 ps)
     - 318.3 ps
     - 258.2 ps
     - n/a
     - 265.5 ps
   * - Hold buffers
     - 1,672
     - 1,406
     - 1,826
     - 1,998
   * - Standard-cell power
     - 12.9385 mW
     - 11.4974 mW
     - 16.1645 mW
     - 15.9902 mW
   * - Stage spread
     - 92.1 ps
     - 55.8 ps
     - 124.8 ps
     - 74.5 ps
   * - ``reset_x_netlist``
     - fail
     - pass
     - fail
     - pass

The 1.25 GHz grade's worst setup path is now the reset synchronizer's output
to ``cur_ready``, which meets the output budget by 1.8 ps. The reset net now
also drives the 255 reset gates, and its buffers on the way to
``cur_ready`` (a BUFx2 at 19 fF and a BUFx3 at 25 fF) take 151 ps of the
path. Its hold buffers stand at 1,998 against the 1.1 target of 2,000.

Step limit ECO on the new databases
-----------------------------------

The ECO needed four changes for the new netlist and layouts, each found by a
failing build on the record databases (8 threads each, side by side):

.. list-table::
   :header-rows: 1

   * - Build
     - Result
     - Cause and change
   * - ECO half of ``record-5b1051d-1250``
     - stopped: ``anchors: FAIL no gate drives eight_steps_n``
     - the compare with eight steps is now an AND4 of the count bits under
       an inverter; the ECO feeds the AND4 the bits' equalities
       (``3425d9f``)
   * - ``eco-3425d9f-1000``
     - stopped: ``no spare inverter repeats shadow bit 2 data``
     - the nearest-first walk ended in a channel; the leg takes the
       shortest chain of groups instead (``2c48669``)
   * - ``eco-3425d9f-1250``
     - ``electrical`` (4 pins, 0.354 ns at ``spare_13_0_7/A``) and
       ``slack`` (hold -1.9 ps at FF) failed; the run was stopped there
     - the far-end tap of command bit 18 had its 110 um copy routed again
       27% longer in wire capacitance (20.3 to 27.4 fF), taking its loads
       from 0.155 to 0.347 ns; command bits are now tapped beside a copy's
       driver. The hold miss was a 10 um scan link from a new flop's QN;
       every link out of a new flop now starts with a spare buffer
       (``2c48669``)
   * - ``record-2c48669-1000``
     - 27 passed; ``slack`` failed, -45.5 ps into ``spare_26_2_1/D``, and
       ``electrical`` only on its pending row, under which nothing failed
       any more, and ``record``
     - five NAND2 repeaters, 57 to 85 ps a step; the shortest chain now
       counts a step to a group without an INVx2 2.5 times (``276c3c6``)
   * - ``record-2c48669-1250``
     - 28 passed; ``slack`` failed, -22.5 ps into ``spare_13_2_2/D``, and
       ``record`` on that slack
     - a leg of 27 um steps; at 1.25 GHz the command bits' legs reach
       60 um (``a21ade8``)

A further build of ``a21ade8`` stopped in routing round 6, because a
blocking net wired above M5 was handed to the next round; ``b5a9da8`` keeps
such a net held. The signed-off builds:

.. code-block:: text

   record-276c3c6-1000  SIGNOFF PASS ime_step_limit: 29 passed (with --record; 29 passed and record
                        failed for want of a row before it)
   record-b5a9da8-1250  SIGNOFF PASS ime_1250_step_limit: 30 passed

The 1.0 GHz ECO took 6 routing rounds, 62 spares and 125 nets, with setup
+42.1 ps, hold +4.0 ps and 0.258 ns of worst slew. The 1.25 GHz ECO took 7
rounds, 56 spares and 116 nets, with setup +2.0 ps (a command port flop into
the shadow flop ``spare_26_2_1``), hold +4.0 ps and 0.285 ns. Every own
check passed on both, ``reset_x_netlist`` among them; the hand-off checks
passed on the 1.0 GHz ECO, and those of the 1.25 GHz ECO had not finished
when this record was written. The 1.0 GHz ECO netlist is the same byte for
byte under the scripts of ``276c3c6``, ``a21ade8`` and ``b5a9da8``, and no
routing round of it named a blocker above M5.

Release runs of ``record-c5df4c6-1000``, ``record-5b1051d-1250`` and
``record-276c3c6-1000``: SIGNOFF PASS with 29, 29 and 30 checks passed. The
1.25 GHz ECO has no release run.
