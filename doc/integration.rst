Integration notes
=================

Rankweil-IME is delivered as one hard block with its own power grid up to M9.
You connect four streaming ports, the clock, the reset and the scan ports. The
behaviour at the ports is defined in :doc:`interface`. This page gives what
you need to place, time and power the block at the chip level.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - north
     - ``ref_*``
     - the reference fetch engine, across the die
   * - west
     - ``cur_*``, ``cmd_*``
     - the current-pixel source and the command stream
   * - east
     - ``result_*``
     - mode decision
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - clock, reset and test controller

Signal pins are on M4 (west and east) and M5 (north and south). The block uses
M1 to M7 for signals, and its supply pins are the M9 straps of ``VDD`` and
``VSS``. Keep chip-level signal routing off M8 and M9 above the block.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the block's registers, so
you should balance the chip clock to that point, not to the ``clk`` pin. The
block's own insertion delay is reported with each run in ``runs/``.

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

Inputs are modelled as driven by BUFx2_ASAP7_75t_L and outputs as loaded with
5 fF. ``result_ready`` is not registered in the block. It enables the output
register through about 65 loads, which is why its budget is the tightest one
that the block takes on an input.

Clock, reset and test
---------------------

``clk`` runs at 1.0 GHz in function and at 100 MHz in scan shift. ``rst_n``
is asynchronous and may be asserted at any time, with the clock running for
at least three edges while it is low. The block synchronizes both of its
edges with two flops, so its readies fall and rise two edges after ``rst_n``
and never change between clock edges. Words that a port accepted before its
ready fell are lost. After a reset the block drops words on each stream until
all three reach the start of one superblock row, which the row tags identify.
You therefore need not stop or restart the senders when you reset the block
alone. In test mode the synchronizer is bypassed and the tester owns the
reset.

Scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift with
``test_mode`` and ``scan_en`` high. In function both must be low.

Power
-----

The specification budgets 4 mW for each 256 x 128 SRAM and 2 mW for the
256 x 64, and a static drop of 2% on each rail inside the block. Your grid's
own drop adds to that, so the chip budget must leave room for it.

Hand-off views
--------------

``make`` builds the views under ``build/ime/``. The GDS, the scan-inserted
netlist and the SPEF come from the routed database. The abstract LEF, the
Liberty timing model and the SDC for the chip level are written from the same
database.
