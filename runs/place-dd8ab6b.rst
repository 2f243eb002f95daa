place-dd8ab6b: shift-mode timing behind the clock gates
=======================================================

The shift mode held the port ``scan_en`` at 1 by case analysis. ``scan_en``
is also the test enable of all 43 ``ICGx1_ASAP7_75t_L`` clock gates, and
OpenSTA passes no clock edge through a gate whose test enable is constant, so
every register behind a gate went untimed in a plain OpenSTA session of mode
shift. A netlist of one gate clocking one ``SDFHx1_ASAP7_75t_L`` shows it.
With case analysis 1 on the shared enable, the flop's D and SI and its
clock-to-output path have no path, and ``check_setup`` reports the output as
unconstrained. With case analysis 1 on the flop's SE pin alone, all three are
timed. On the placed block the old shift constraints gave this:

.. code-block:: text

   Warning: There are 62 unclocked register/latch pins.
   Warning: There are 8907 unconstrained endpoints.

The shift mode now holds the SE pins of the scan flops and ``test_mode`` at
1, and ``scan_en`` stays a timed input to the gates' test enables. The first
version also held the spare flops' enable pins, whose tie cells drive 0
(``STA-1521 propagated logic value 0 differs from constraint value of 1 on
pin spare_18_2_1/SE``), so the spares are left out by name. ``signoff run
--early`` then failed the ``sdc`` check on ``input_delay/shift: scan_en: no
[[timing.port]] gives input_ns``, because ``scan_en`` had lost its case
analysis in shift. It now takes the scan ports' 4.0 ns budget in shift, and
each sign-off configuration states it.

The figures below come from one OpenSTA session of mode shift on
``build/ime/5_place.odb`` of commit dd8ab6b, with both corners, ideal clocks
and parasitics estimated from placement. Endpoints are counted once each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scan_en`` held
     - Scan flop enables held
   * - unconstrained endpoints (``check_setup``)
     - 8,907
     - 0
   * - timed setup endpoints
     - 2,803
     - 13,452
   * - scan flop SI, D
     - 1,340, 1,327 of 6,201
     - 6,201, 6,201
   * - SRAM inputs
     - 86
     - 878
   * - clock gate ENA, SE
     - 43, 0
     - 43, 43
   * - output ports
     - 5
     - 84
   * - worst setup, slow
     - +5,824.2 ps (``scan_out[14]``)
     - +5,207.8 ps (a clock gate's SE, from ``scan_en``)
   * - worst hold, fast
     - -4.5 ps (``u_ref_oe.u_macro/we_in``)
     - -6.3 ps (``u_ref_oo.u_macro/wd_in[112]``)

Hold is not yet repaired at placement, and the flow's own placed report has
the same -6.3 ps at the fast corner. The 1.25 GHz grade's placed block gave
8,907 and 0 unconstrained endpoints in the same way. Its worst shift setup is
+5,260.1 ps and its worst placed hold -10.2 ps.

The sign-off command's own timing already passed clocks through the gates.
Its early run counted 26,819 timed endpoints with the old constraints and
26,862 with the new ones, the 43 gates' test enables added, and ``constrained``
passed on both. What changes is every project session that reads the shift
constraints. The hand-off SDC check, run on this database with placement
parasitics, compared 25 shift-mode port slacks before and 859 after, all
equal between the two files.

What was not run: no routed database existed, so shift-mode hold with a
propagated clock, the hand-off with sign-off's parasitics and a whole
sign-off run are still to come. The ECO database, whose six used spare flops
keep a free enable in shift, was not timed.
