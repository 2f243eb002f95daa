Placement repeatability
=======================

The placed timing had been seen to move by up to 43 ps between two runs that
were taken to be of one netlist, so the placer was suspected of depending on
its thread count or on a seed. This record gives the runs made to find the
cause.

Each trial started from one checkpoint and compared the placed location of
every instance, written out by odb, and the worst slow-corner setup slack.

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Result
   * - ``global_placement`` alone, twice on 8 threads
     - one ``4_scan.odb``
     - identical locations, 54.8 ps both times (59 s and 63 s)
   * - ``global_placement`` alone, twice on 1 thread
     - the same ``4_scan.odb``
     - identical to each other and to the 8-thread runs (76 s)
   * - ``flow/place.tcl``, twice on 8 threads
     - one ``4_scan.odb``
     - identical locations and nets, 20.1 ps setup and -11.7 ps hold both times
   * - ``flow/place.tcl`` on 3 threads
     - a second ``4_scan.odb``
     - identical to the 8-thread run of that checkpoint
   * - synthesis, twice
     - one copy of the RTL
     - identical netlists
   * - floorplan to placement, twice
     - one netlist
     - identical locations, -27.0 ps setup and -12.2 ps hold both times

The placer, the repair after it and the legalizer gave the same result on
every run and at every thread count, and synthesis did too. No run of one
netlist differed.

What did move the slack was the RTL itself. It was being edited while these
runs went on, and ``make`` synthesizes again whenever the content of
``rtl/`` changes. Two placements ten minutes apart, of netlists with 30,217
and 30,252 cells, gave a worst setup slack of 20.1 ps and -27.0 ps. A
difference of that size between two placements therefore comes from the
netlist, not from the placer.

No change to the flow followed. The thread count stays pinned at 8 by
``NUM_THREADS`` in the Makefile and ``flow/settings.tcl``, and the placer has
no seed to pin. When you compare two placements, compare the hash of
``1_synth.v`` in ``build/ime/stamps/floorplan`` first.
