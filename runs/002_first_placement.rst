=====================
002: first placement
=====================

The netlist of f32846f (eight stream entries, 71,749 cells) went through the
floorplan, scan swap, power grid, global placement, chain stitching, design
repair and detailed placement in 71 seconds with 8 threads. The outline at 53%
came out at 3053.76 x 1527.12 um (4.66 mm2), and the floorplan check passed:
macros in their corners and edge centres, no cell in a halo, pins on their
sides, 8 chains of 1,760 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed instances (with repair buffers and ties)
     - 88,460 with the 8 macros
   * - utilization of the core
     - 56.6%
   * - global placement overflow
     - 0.098
   * - setup WNS / TNS, clk_core
     - -2.59 ns / -30.9 ns
   * - tx window, ideal clocks
     - -0.17 ns (the forwarded clock structure is built with the trees)

Worst endpoints by unit:

.. code-block:: text

   -2.59   8 endpoints  u_egress_b.u_tx_select
   -1.14   8 endpoints  u_egress_a.u_tx_select
   -0.44   5 endpoints  u_egress_a.u_queue_manager (SRAM read capture)
   -0.39   2 endpoints  u_egress_b.u_queue_manager (SRAM read capture)
   -0.05  20 endpoints  u_gate_a

The worst path starts at the queue manager's ``late_queue``, selects that
queue's ``time_left`` and gate through an indexed multiplexer, compares, and
runs through the strict-priority pick into ``sel_queue``: 25 gate levels with
two long wires across egress B. The fix is in the RTL: one comparator per
queue, registered a cycle ahead with the one byte time that ``time_left``
loses per cycle, so that the cycle holds only the gate mask and the pick.

The SRAM read paths miss because the capture flops sit 100 um and more from
``A_DOUT`` behind two buffers (6.77 ns clock-to-output, 0.36 ns of wire and
buffers). The placement stage now puts those flops beside their pins.

A scan hop from ``rx_clk_b`` into a pclk flop's scan input is timed in
functional mode (-2.31 ns) until the crossings between the asynchronous
clocks carry their bound in the constraints.
