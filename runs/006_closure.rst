=====================================================
006: test clock feeds, and the outline in the limits
=====================================================

Run 006 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 505cc64 in a clean
clone with an empty build folder. It ended **SIGNOFF PASS** with the die area
goal of the locked limits met (4,707,170 um2 against at most 4,710,000), and
the project's own checks on the routed design passed. The RTL is as frozen at
6d9c916. The figures for run 005 come from that run's record and, where it has
none, from its layout rebuilt here from the same inputs, which gives the same
sign-off slacks to the picosecond.

Receive margin
==============

In run 005 port A had 0.233 ns of receive setup slack at slow against 0.721 ns
on port B. The cause was in the clocks. In shift mode clk_core reaches the
receive registers through the clock mux's test input and the receive tree,
and the flow had joined each test input to the nearest clk_core tree net with
a free load. On port A that was a leaf net (``clknet_leaf_93``), on port B a
net one level up. The receive registers then got clk_core 0.62 ns (A) and
0.42 ns (B) after the mean arrival that the shift constraints count the input
budgets from, and the APB registers 0.85 ns after it. The shift-mode hold
repair put 237 cells on those paths, the receive inputs among them, and these
cells cost the functional receive setup. The worst hold path before repair, at
the fast corner of run 005's layout:

.. code-block:: text

   0.000    0.836 v input external delay
   0.042    0.880 v port_buffer_rx_data_a_5/X (sg13g2_buf_4)
   0.065    0.791 ^ clkbuf_leaf_93_clk_core/X (sg13g2_buf_8)
   0.109    0.900 ^ u_rx_clock_mux_a.u_cell/X (sg13g2_mux2_1)
   0.225    1.195 ^ rx_clk_a_tree_middle_0/X (sg13g2_buf_16)
   0.037    1.329 ^ u_rx_a.pin_data[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
           -0.414   slack (VIOLATED)

The tree step now feeds each mux's test input through a chain of clock
buffers, one every 650 um, from the tree net that lets the chain land nearest
its target, and sizes the last stage so that the domain's registers arrive
0.2 ns ahead of the clk_core mean at slow. The repair step sizes that last
stage again against the shift-mode mean. From ``build/cts/repair.log``:

.. code-block:: text

   Test clock at slow under u_host_clock_mux.u_cell: 1.895 ns, clk_core mean 1.931, -0.037 ns
   Test clock at slow under u_rx_clock_mux_a.u_cell: 1.767 ns, clk_core mean 1.931, -0.164 ns
   Test clock at slow under u_rx_clock_mux_b.u_cell: 2.056 ns, clk_core mean 1.931, +0.124 ns
   Test clock at fast under u_host_clock_mux.u_cell: 0.901 ns, clk_core mean 0.954, -0.053 ns
   Test clock at fast under u_rx_clock_mux_a.u_cell: 0.887 ns, clk_core mean 0.954, -0.067 ns
   Test clock at fast under u_rx_clock_mux_b.u_cell: 1.075 ns, clk_core mean 0.954, +0.121 ns
   Shift mode hold cells kept as they are: 35

Port B stays 0.12 ns late, so the halves are not mirror images here. The
clk_core pin and the root of its tree sit west of the centre (x = 982 um,
beside the LDI in SRAM), so the earliest tree net that can reach port B's mux
in time is 1,880 um of wire away, against 1,530 um for port A, and the fastest
chain from it arrives 0.2 ns after its target. Port B's receive inputs still
take 10 small hold cells in shift mode, and port A's take two (buf_1). The
receive setup at slow rose to 1.559 ns on port A and 1.194 ns on port B.

The receive tree's insertion also differs between the ports. The tree groups
the 396 registers of each domain by location, and the placer does not place
the two halves as mirror images. Port A's capture flops hang below a middle
buffer 0.27 ns from them, port B's below one 0.17 ns away, which puts port A's
capture clock at slow 0.1 to 0.15 ns later.

Before and after
================

Receive and transmit at the pins, from the PHY timing reports (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Run 005, A / B
     - Run 006, A / B
   * - rx setup slack, worst
     - slow
     - 0.233 / 0.721
     - 1.559 / 1.194
   * - rx hold slack, worst
     - slow
     - 2.006 / 1.607
     - 0.881 / 1.149
   * - rx setup slack, worst
     - fast
     - 0.873 / 1.036
     - 1.414 / 1.246
   * - rx hold slack, worst
     - fast
     - 1.655 / 1.525
     - 1.174 / 1.324
   * - tx transitions around the falling tx_clk edge
     - slow
     - +0.056..+0.233 / +0.051..+0.232
     - +0.060..+0.249 / +0.049..+0.232
   * - tx transitions around the falling tx_clk edge
     - fast
     - +0.022..+0.090 / +0.019..+0.090
     - +0.023..+0.095 / +0.019..+0.090

Worst slack by mode and corner, from sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 005
     - Setup, 006
     - Hold, 005
     - Hold, 006
   * - func, slow
     - 0.128
     - 0.114
     - 0.327
     - 0.324
   * - func, typical
     - 0.220
     - 0.212
     - 0.179
     - 0.182
   * - func, fast
     - 0.270
     - 0.266
     - 0.087
     - 0.088
   * - shift, slow
     - 16.938
     - 17.329
     - 0.327
     - 0.278
   * - shift, typical
     - 18.041
     - 18.313
     - 0.174
     - 0.156
   * - shift, fast
     - 18.686
     - 18.890
     - 0.075
     - 0.072

Cells, area and power (sign-off and ``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - placed cells, fill aside
     - 92,142
     - 91,942
   * - hold cells, functional / shift mode
     - 482 / 237
     - 473 / 35
   * - test clock feed cells
     - 0
     - 8
   * - cell area (um2)
     - 1,629,520
     - 1,626,659
   * - power at the workload, typical (mW)
     - 86.90
     - 87.08

The functional setup slack at slow fell by 14 ps, on a path inside clk_core
that the receive change does not touch, and stays positive.

Cells added after synthesis
===========================

``make cell-breakdown`` counts the cells of each stage's DEF by kind. Of the
72,543 synthesized cells, 6,141 are buffers that the placement's repair
removes or replaces, and the layout adds 25,548 of its own. Timing-driven
placement adds most of them, 16,494 repair buffers. The tie cells hold the
SRAMs' unused and fixed pins, and the antenna diodes sit at the SRAM pins. The
shift-mode hold cells were 237 cells (3,462 um2) and are now 35 (327 um2). Their
share of the added cells was small, so the count changes little, but they sat
on the receive inputs, where they cost the most.

.. code-block:: text

   kind                      floorplan     global   stitched   repaired     placed    clocked        cts    grouted      final
   synthesized                   72543      68696      68696      68696      66732      66732      66402      66402      66402
   port buffers                      0          0          0        145        145        147        147        147        147
   scan lockup latches               0          0          6          6          6          6          6          6          6
   tie cells                         0          0          6       1278       1278       1278       1278       1278       2540
   placement repair buffers          0      15775      15775      20658      16772      16772      16494      16494      16494
   clock tree                        0          0          0          0          0       2399       2399       2399       2399
   read capture delay                0          0          0          0          0        100        100        100        100
   setup and slew repair             0          0          0          0          0          0        809        809        857
   hold cells, functional            0          0          0          0         10         10        322        322        473
   hold cells, shift                 0          0          0          0          0          0         35         35         35
   antenna diodes                    0          0          0          0          0          0          0       2496       2497
   total without fill            72543      84471      84483      90783      84943      87444      87992      90488      91950

Sign-off
========

The whole sign-off passed in 37 minutes, after 9 minutes of layout and own
checks (47 minutes in all, ``-j`` left at its default):

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      4 of 4 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsn_bridge: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (``report.json``, and ``runs/signoff.csv``): setup slack +0.114 ns
(func, slow), hold slack +0.072 ns (shift, fast), 91,942 placed cells, 57.0%
utilization, a die of 4,707,170 um2, 6.01 m of wire, 87.08 mW at the
workload, a static drop of 0.84 mV (0.07%), 97.2% of lines and 96.6% of
branches covered, 28 of 30 and 17 of 20 mutants caught. The same eleven bench
runs pass on the synthesized and on the final netlist from four start states
each (gatesim). The project's own checks before the sign-off passed: the
floorplan and scan check (57.0% utilization, chains of 1,642 to 1,939 flops),
the clock report with its bad-input run, the scan shift through all eight
chains and the four-state reset check on the final netlist.

Not checked in this run: the kit's extra DRC rules and the density rules
(left out by the sign-off command for a design of this size), the inside of
the SRAM macros (black boxes in DRC and LVS), glitch power, and the stricter
antenna deck.
