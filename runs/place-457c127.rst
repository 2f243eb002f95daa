place-457c127: first placement of the full design
=================================================

The first full-size netlist went through synthesis, floorplan, power grid,
scan flops and timing-driven global placement. It was run while the RTL still
changed, on the RTL committed just before it plus the changes then in the
working tree, so its figures are only a guide to the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis, two rows a cycle
     - 30,159 (4,114 um2)
   * - cells at synthesis, one row a cycle
     - 23,353 (3,128 um2)
   * - core
     - 191.97 x 127.98 um, 53.9% starting, 56.3% placed
   * - slow setup
     - +16.5 ps, TNS 0
   * - fast hold
     - -11.8 ps, TNS -1,734 ps
   * - static drop estimate
     - VDD 0.52%, VSS 0.88%
   * - loop stage slack
     - 193 ps (``s1_addr``) to 415 ps (``s9_center``), spread 222 ps

Synthesis run time
------------------

Yosys's default ABC script spent 25 minutes fraiging a 35,000-gate trial
netlist. A short script for delay mapping (``strash``, ``dch``, ``map -D 1000``,
then buffering and sizing) maps the full design in about 10 s, so
``flow/synth.tcl`` uses it.

Power grid
----------

The first grid put horizontal M8 straps over the rows. M8 lies parallel to the
M1 and M2 rails, and a strap over a rail of the other net cuts that rail off
from the M9 vias, so pdngen stopped on unconnected rails. M8 now runs only
over the SRAMs, and the rows are fed by M9 straps with via stacks down to the
rails. The static drop estimate stays under half the 2% limit.

What it decided
---------------

* The placed setup slack is met with ideal clocks, so the netlist is close
  enough to go on to the clock tree.
* 416 of the 470 hold misses are SRAM inputs, whose 50 ps hold time needs
  buffers after the clock tree, in the channels left for them.
* The stage spread of 222 ps breaks the 150 ps rule, so the RTL moved logic
  between loop stages before the next run.
