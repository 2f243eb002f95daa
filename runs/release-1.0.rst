Release run 1.0
===============

The release run judged the build of the closing run ``signoff-08040e0``
(``make signoff`` from a fresh clone of commit ``08040e0`` with an empty
``build/``, beside the locked limits) with the release bars, after the
closing run's records were committed::

   signoff run signoff/ime.toml --release --out build/signoff/release -j 8

It gave the same verdict as the closing run, with nothing open and the lock
compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``release`` true and no check left unrun.
``runs/release-1.0-verdict.txt`` holds every verdict line. The figures equal
those of the closing run: +22.4 ps setup, +10.5 ps hold, 58.7 mW, 0.72%
static drop, 39,470 placed cells, 26,508 um2 of die.

The build holds every hand-off view that ``make signoff`` writes, in
``build/ime/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Check in the closing run
   * - ``ime_top.gds``
     - sign-off drc, lvs and routing
   * - ``ime_top.lef``
     - ``check_views``: ports against the RTL top, size against the die, 436
       pins on their planned edges and layers
   * - ``ime_top_slow.lib``, ``ime_top_fast.lib``
     - ``check_views``: ports, and every arc within 1% or 1 ps of the block
       timed with sign-off's parasitics
   * - ``ime_top.v``, ``ime_top_power.v``
     - ``check_views``: ports against the RTL top
   * - ``ime_top_SS.spef``, ``ime_top_FF.spef``
     - copies of sign-off's own extraction
   * - ``ime_top_func.sdc``, ``ime_top_shift.sdc``
     - ``check_handoff_sdc``: port-path slacks within 0.46 ps of the sign-off
       constraints at slow and fast
   * - ``ime_top_scan.txt``
     - written from the final database, 16 chains and 6,201 flops, as the
       scan shift check found them
   * - ``ime_top_stage_slack.txt``, ``ime_top_fanout.txt``
     - the own checks ``stage_slack`` and ``fanout`` with sign-off's SPEF

``runs/signoff-08040e0-reports.txt`` has excerpts of the stage slack, fan-out
and scan reports.

The release run did not rebuild anything: it judged the closing run's build
in place, and the closing run's own checks stand for the views. The items
that remain open are listed in the README.
