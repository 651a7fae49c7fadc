========================================
003: first full pass from RTL to GDS
========================================

Commit 7a298e0 went from the RTL to a merged GDS in 6 minutes 47 seconds with
8 threads: synthesis, floorplan, scan swap, power grid, global placement,
chain stitching, repair and detailed placement, the scripted clock trees,
repair at both corners, global and detailed routing, fill and the GDS merge.
Every figure below is from the flow's own timing, with parasitics estimated
before routing and extracted by the router after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Note
   * - placement, before timing repair
     - -0.69
     - not timed
     - TNS -109.5 ns, ideal clocks
   * - placement, after timing repair
     - -0.04
     - not timed
     - TNS -0.54 ns, 4,244 buffers added
   * - after the trees, before repair
     - -0.241
     - -0.721
     - slow hold -1.399 ns (SRAM read skew)
   * - after repair at both corners
     - +0.193
     - +0.033
     - 2,090 buffers, 273 hold buffers
   * - global route
     - +0.216
     - 0.000
     - no overflow, 7.92 m of wire
   * - detailed route, extracted
     - +0.203
     - +0.085
     - 0 violations after 7 passes, 6.02 m

Three changes made this pass possible. The transmission selection now holds
only the gate mask and the priority pick in its start cycle (run 002's
-2.59 ns). The SRAM read capture flops are placed beside their pins with no
buffers in between and are clocked 0.20 to 0.31 ns after their macro. The
scan chains now hop only to or from clk_core, because in run 002's flow a hop
from a rx_clk_b lockup latch into a pclk flop's scan input was an unbounded
crossing in functional mode (-0.94 ns after routing).

The receive trees are built by script with three buffer levels after the
test clock multiplexer. The tree builder's own trees were five and six levels
deep and slower.

Not checked in this run: the whole sign-off (started, then stopped because a
rebuild overwrote its inputs), the strict antenna deck, and shift-mode timing.
