Netlist and placement across checkouts
======================================

Run ``signoff-b618a63`` recorded 32,992 cells at synthesis, while the CI
clone of the same commit printed 32,999. The two figures were taken for two
different netlists of one RTL, so the flow was suspected of depending on the
checkout path, for example through source attributes that carry the path and
change the order in which ABC sees the logic. The runs below, on commit
``edd41af``, looked for that dependence.

Synthesis ran from five checkouts at paths of 10 to 44 characters, in
``/work``, ``/var/cache`` and ``/tmp``, one of them at the same path as the
clone of run ``signoff-b618a63``. The flow's placement then ran twice, in two
of those checkouts, at the pinned count of 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Runs
     - Result
   * - synthesis (``make synth``)
     - 5 checkouts
     - byte-identical ``1_synth.v`` (MD5 ``798f3ec5``), 32,999 cells in every
       Yosys report
   * - floorplan, power grid, scan flops
     - 2 checkouts
     - byte-identical ``2_floorplan.odb``, ``3_pdn.odb`` and ``4_scan.odb``
   * - placement (``make place``, 8 threads)
     - 2 checkouts
     - byte-identical ``5_place.odb`` (MD5 ``b822c9e1``), -10.7 ps setup at
       the slow corner and -7.3 ps hold at the fast one

The netlist does not depend on the checkout. The flow reads the RTL by
relative paths, and the only absolute path in the synthesis log is ABC's
constraint file, which holds no logic. No setting was changed.

The two figures count different things in that one netlist. The Yosys
report that ``make synth`` printed counts the seven SRAM instances among its
32,999 cells, and the sign-off figure ``synth_cells`` in
``runs/signoff.csv`` counts the 32,992 standard cells. ``make synth`` now
prints both::

   Synthesis: 32999 cells, 7 of them SRAMs, so 32992 standard cells; area 13388.198780 um2

The closing run ``signoff-08040e0`` later built the block again from a fresh
clone in ``/work``, with the same flow up to detailed route. Its
``1_synth.v``, ``5_place.odb`` and ``8_droute.odb`` were byte-identical to
those of the trial run in ``/var/cache`` (``8_droute.odb`` MD5 ``6dbde454``),
so the clock tree and both routes repeat as well at 8 threads.
