Clock tree and the SRAM clock pins
==================================

These runs built ``flow/cts.tcl`` and ``flow/groute.tcl``. Each started from
the placement of the RTL of its day, which changed between runs (38,500 to
39,800 cells after the tree), so compare the clock figures, which follow from
the tree, more than the slack. Latency is midway between early and late
arrival at the slow corner, and slew is at the typical corner, where the
specification's limit of 60 ps applies.

SRAM pins on the nearest leaf
-----------------------------

The SRAM clock pins were taken off the clock net before the tree was built
and hung on the nearest leaf net of the ungated tree after it. The tree was
built of BUFx12 with clusters of 20 sinks within 50 um.

::

   Hang u_ref_ee.u_macro/clk on clknet_leaf_7_clk_regs, 48.8 um from its driver
   SRAM u_ref_ee.u_macro/clk latency 421.6 ps, +104.3 ps from the mean
   clock pin slew max 167.4 ps (u_ref_ee.u_macro/clk), 32 pins over 60 ps
   [INFO RSZ-0046] Found 4637 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9809 hold buffers.

The nearest leaf buffer stood up to 49 um from an SRAM pin. Its 20 registers
and the long wire to the SRAM, whose clock pin is large, made that pin slow
and late, and the SRAM inputs missed hold by up to 126 ps before repair.

Each SRAM was then given a BUFx12 of its own beside its clock pin, fed from
the input net of the nearest leaf buffer. The SRAM pins left the list of slow
clock pins, but the SRAMs were still 18 to 57 ps after the registers, because
that net is long and loaded, and 8,917 hold buffers went in.

Feeding each SRAM buffer from two levels above the leaf, letting the tree
builder pick its own clusters, and freeing the kit's HB delay cells for hold
repair gave SRAMs within 14 ps of the mean and 4,137 hold buffers. A trial of
the clustering alone, on one placement, read as follows.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Register latency spread, late
     - Worst hold before repair
     - Worst setup before repair
   * - 20 sinks within 50 um
     - 90.6 ps
     - -71.6 ps
     - -18.1 ps
   * - 12 sinks within 30 um
     - 74.5 ps
     - -60.7 ps
     - -13.3 ps
   * - chosen by the tree builder
     - 58.0 ps
     - -46.8 ps
     - 15.3 ps

``-balance_levels`` changed nothing.

Leaf wires after global route
-----------------------------

At global route five register clock pins rose to 90 ps of slew, against 47 ps
estimated after the tree. The guides of a leaf net and of a trunk net gave
these lengths by layer, in nm.

::

   clknet_4_13__leaf_u_ref_cache.data_clk CLOCK M1 5700 M2 39330 M3 39900 M4 7980
   clknet_0_clk_regs CLOCK M1 1710 M2 1710 M3 1710 M4 19950 M5 25080 M6 33060

The router keeps only the tree's trunk nets on M4 to M7 and routes a leaf net
like a signal. A tree tap in one channel with its registers in the next went
around the SRAM between them on M2 and M3, through the margin above the core.
A BUFx12 at the registers' centre turns such a long wire into a trunk net.
Given only to leaves that reach over 40 um, it left 18 pins at up to 67 ps,
on leaves such as ``clknet_4_13__leaf_u_ref_cache.data_clk`` that cross an
SRAM within 40 um. In that run the new buffers also counted as leaves when
the SRAMs were hung, which fed ``u_ref_ee`` a level too low (+62 ps). Given
also to every leaf that crosses an SRAM, it took 53 buffers, and the largest
slew at global route fell to 37 ps. The SRAM feed by measurement, below, no
longer depends on which buffers count as leaves.

SRAM latency by measurement
---------------------------

An SRAM buffer's input wire loads the net that feeds it, so a fixed level, or
a level chosen by predicted arrival, left four SRAMs 41 to 88 ps late. The
flow now starts each SRAM buffer beside the nearest leaf and moves it one net
up the tree while the SRAM is more than 10 ps after the registers' mean,
measuring again after each pass.

.. list-table::
   :header-rows: 1

   * - SRAM feed
     - SRAMs against the mean
     - Slew, most
     - Port registers, farthest
     - Hold buffers
     - Setup, hold at global route
   * - nearest leaf net
     - +30 to +107 ps
     - 167 ps
     - 39 ps
     - 9,809
     -
   * - own buffer, leaf's input net
     - +18 to +57 ps
     - 82 ps
     - 55 ps
     - 8,917
     -
   * - own buffer, two levels up
     - -14 to +3 ps
     - 90 ps at global route
     - 25 ps
     - 4,137
     - 11.1 ps, 12.9 ps
   * - as above, leaves over 40 um buffered
     - +4 to +62 ps
     - 67 ps
     - 47 ps
     - 4,548 at the tree
     - 11.8 ps, 14.0 ps
   * - as above, leaves across an SRAM buffered too
     - -3 to +48 ps
     - 37 ps
     - 34 ps
     - 4,871
     - 9.0 ps, 15.0 ps
   * - level by predicted arrival
     - +50 to +88 ps
     - 37 ps
     - 44 ps
     - 5,468
     - 12.6 ps, 15.0 ps
   * - level by measurement, in passes
     - -15 to +4 ps
     - 49 ps
     - 43 ps
     - 4,841
     - 10.5 ps, 14.6 ps

The last row is the flow. The registers' own latency still spreads over about
110 ps at the slow corner, most of it between the gated groups and the
buffers added at the far leaves. The port registers stay within 43 ps of the
mean, against the 50 ps that sign-off allows, which leaves little margin.
