Port register ECO with moves
============================

The ECO stage after detailed route moves a port register that lies more than
40 ps from the registers' mean clock arrival to a nearer leaf net, and routes
the block anew. No signed-off run had needed a move, so the branch that moves
registers had never had a sign-off verdict. These runs took it on purpose, by
lowering the threshold to 20 ps for the run alone
(``make signoff ECO_MOVE_THRESHOLD=20``). The default stays at 40 ps.

Every run started from one routed database, ``8_droute.odb`` of the flow at
commit ``820a5e2`` (from synthesis to detailed route the same flow files as
``edd41af``), built on 8 threads. The ECO plan saw 420 registers on port paths
and a mean arrival of 304.6 ps at the slow corner, with its worst port
register 30.0 ps early::

   eco: before, registers' mean 304.6 ps, worst port register -30.0 ps (u_stream_ref.port_q[86]$_DFF_P_)

Moves without a hold check
--------------------------

Run ``ecotrial-820a5e2`` moved 32 registers, most of them early
``u_stream_ref.port_q`` bits hung on later ``clknet_reach`` leaves, and
routed the block again in 36 minutes with no violation. Sign-off then failed
on hold::

   FAIL  slack ... hold/func/FF: -0.011111 ns (at least 0), u_stream_ref.port_q[1]$_DFF_P_/QN to
         u_stream_ref.port_q[18]$_DFF_P_/SI; 6 of 13324 endpoints miss
   SIGNOFF FAIL ime (not signed off): 26 passed; failed: slack, record

A register hung on a later leaf loses as much hold slack on the paths into
it. Here those are the scan links from the flop before it in the chain, which
hold repair had left with about 15 ps. The port registers' spread did not
improve either (28.3 ps at sign-off against 28.4 ps), because the register
that sets sign-off's figure, ``u_stream_cmd.port_valid_q``, had no leaf in
reach.

A hold repair inside the ECO, after the moves and the incremental global
route, was tried next (commit not kept). In a fresh session the global route
is restored from the guides, which miss the moved pins, and the parasitics
estimated from it showed 1,820 endpoints under the hold margin, down to
-23.4 ps on SRAM write data. The repair ended with
``RSZ-0064 Unable to repair all hold checks within margin`` and -5.3 ps left
on ``u_stream_ref.port_q[18]/SI``, and the run was stopped during routing.

Moves checked for hold
----------------------

The plan now reads the extracted hold slack of the paths into and out of each
register, adds the shifts of registers that it has already planned, and moves
a register only where every path keeps 5 ps (``flow/eco_plan.tcl``). A leaf
must also bring the register at least halfway to the mean. Run
``ecotrial-527e776`` moved 21 registers on that basis (62 were held back for
hold slack) and routed the block again in 32 minutes with no violation. Its
own extraction read +29.0 ps setup and +7.9 ps hold, and sign-off passed::

   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 32 moves, no hold check (``ecotrial-820a5e2``)
     - 21 moves, hold checked (``ecotrial-527e776``)
   * - Verdict
     - FAIL (slack, record)
     - PASS
   * - Setup slack, slow
     - +25.7 ps
     - +27.4 ps
   * - Hold slack, fast
     - -11.1 ps
     - +9.7 ps
   * - Port registers, farthest from the mean (slow)
     - 28.3 ps
     - 28.2 ps
   * - Register skew
     - 98.2 ps
     - 98.0 ps
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The block without moves is the closing run ``signoff-08040e0``, whose routed
database is byte-identical to the one these trials started from. It reads
+22.4 ps setup, +10.5 ps hold, 28.4 ps on the port registers and 97.0 ps of
register skew. The moves neither helped nor harmed the
sign-off figures much, because at 20 ps they act on registers that sign-off
already counts as well within its 50 ps, and the plan measures late arrival
at the slow corner with its derate, while sign-off measures the midpoint of
early and late.

The trial run's lock check was not applicable, because its checkout did not
stand beside the locked limits. Its own checks were not run after the ECO
with hold checks. In the run without the check they all passed, with a stage
spread of 102.4 ps.
