===========================================
005: the full pass after the sign-off fixes
===========================================

Commit 0cca1ba (layout inputs as in 138deb6) was rebuilt from an empty build
folder with ``make``: RTL to GDS in about 11 minutes with 8 threads, then the
own checks on the routed design and the whole sign-off with ``--record``.

The flow now times the slow corner as sign-off does, so the repairs aim where
sign-off looks. Compared with run 004:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - setup, func, slow, sign-off (ns)
     - -0.320
     - +0.128
   * - hold, shift, slow, sign-off (ns)
     - -0.577
     - +0.327 (worst hold anywhere +0.075, shift fast)
   * - ports without a buffer
     - 124
     - 0
   * - clock slew at typical (ps)
     - 175.6
     - within 150
   * - flow's own routed slack, slow / fast hold (ns)
     - +0.203 / +0.085
     - +0.135 / +0.091
   * - placed cells
     - 90,226
     - 92,142

The routed setup slack that the flow reports (+0.135 ns) is taken on nominal
extraction. The routed repair asked for 0.35 ns of margin and reached 0.135
ns, which sign-off's 1.12 times capacitance still left positive.

Own checks on the routed design (``make routed-checks``):

.. code-block:: text

   clk_core insertion   1.307 ns  skew 0.307 ns   (slow; limits 2.7 and 0.6)
   rx_clk_a/b insertion 0.656 ns  capture skew 0.000 / 0.007 ns   (limits 1.0 and 0.15)
   tx skew, slow        +0.030 to +0.159 ns;  fast +0.013 to +0.067 ns
   floorplan check      all checks passed, utilization 57.1%, 8 chains
   scan shift           8 passed, 0 failed
   reset x-check        11 passed, 0 failed

Timing views of the PHY interfaces (``make handoff``, extracted with sign-off's
capacitance scaling):

.. list-table::
   :header-rows: 1

   * - Corner
     - rx setup, worst (ns)
     - rx hold, worst (ns)
     - tx transitions around tx_clk's falling edge (ns)
   * - slow
     - 0.233 (port A), 0.721 (port B)
     - 1.607
     - +0.051 to +0.233
   * - fast
     - 0.873
     - 1.525
     - +0.019 to +0.090

Port A's receive setup slack is lower than port B's because the shift-mode
hold repair put delay cells on its rx inputs. The PHY view also lists each
rx clock's insertion range at the capture flops from early to late with the
5% derate, 0.654 to 0.813 ns on port B at the slow corner. The clock report's
0.007 ns is the spread of the nominal arrivals.

The whole sign-off passed, 29 checks, in 44 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      4 of 4 items passed
   SIGNOFF PASS tsn_bridge: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json, and runs/signoff.csv written by ``--record``): setup
slack +0.128 ns (func, slow), hold slack +0.075 ns (shift, fast), 92,142
placed cells, 57.1% utilization, 6.01 m of wire, 86.9 mW at the workload, a
static drop of 0.79 mV (0.07%) with ideal supplies at the TopMetal1 pins, 97.2%
of lines and 96.5% of branches covered, 26 of 30 and 16 of 20 mutants caught.

Not checked in this run: the kit's extra DRC rules (off for a design of this
size outside a release run), the density rules, the inside of the SRAM
macros (black boxes), glitch power, and shift-mode timing inside the flow,
which only sign-off times.
