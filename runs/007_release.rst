==================
007: release 1.0
==================

Run 007 is the release run of commit 6d5792f, which differs from run 006's
commit only by the recorded figures (``runs/signoff.csv``) and the records of
run 006. From a clean checkout with an empty build folder it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-negative
   make phy-timing-doc RUN="run 007"
   make cell-breakdown

and every command ended with exit status 0. The layout is the same as run
006's, stage for stage, since the flow repeats exactly at its fixed thread
count.

Sign-off
========

With ``--release`` the sign-off command compares the figures with those that
run 006 recorded and applies the release bars. It passed in 33 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      4 of 4 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tsn_bridge: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal run 006's: setup slack +0.114 ns (func, slow), hold slack
+0.072 ns (shift, fast), 91,942 placed cells, 57.0% utilization, a die of
4,707,170 um2, 87.08 mW at the workload, 0.84 mV (0.07%) of static drop,
97.2% of lines and 96.6% of branches covered, 28 of 30 and 17 of 20 mutants
caught. The eleven bench runs pass on the final netlist from four start
states each. The project's own checks on the routed design passed as in run
006, the clock report with 1.931 ns of clk_core insertion and 0.290 ns of skew
at slow.

The testbench logs give the figures of each direction:

.. code-block:: text

   workload   frame interval of the bursts leaving port A: 84.00 cycles
              frame interval of the bursts leaving port B: 84.00 cycles
              cut-through latency B to A over 54 frames: 35.69 to 35.69 cycles, jitter 0.00
              cut-through latency A to B over 54 frames: 36.23 to 36.23 cycles, jitter 0.00
   ppm_plus   cut-through latency B to A over 1000 frames: 35.50 to 36.50 cycles, jitter 1.00
              cut-through latency A to B over 1000 frames: 35.50 to 36.50 cycles, jitter 1.00
   ppm_minus  cut-through latency B to A over 1000 frames: 35.51 to 36.50 cycles, jitter 0.99
              cut-through latency A to B over 1000 frames: 35.51 to 36.50 cycles, jitter 0.99

Hand-off
========

``make handoff`` wrote every view into ``build/handoff/`` and checked them,
and ``make handoff-negative`` saw each check fail on its bad input. The
hand-off GDS is the one that DRC and LVS passed on (both files have the
SHA-256 that begins 5af340f1b0916c56).

The hand-off SDC names these reference registers, each the one nearest the
mean clock arrival at both corners among the 200 nearest at slow:

.. code-block:: text

   func   pclk      u_apb.cross_wdata[27]$_DFFE_PP_/CLK, 1.0 ps at slow and 2.4 ps at fast
   func   clk_core  u_gate_b.admin_base_high[29]$_DFF_PP0_/CLK, 0.3 ps at slow and 0.4 ps at fast
   shift  clk_core  u_time.ns_high[17]$_DFFE_PP0P_/CLK, 0.0 ps at slow and 0.1 ps at fast

Each SDC read back in OpenSTA with only the kit's Liberty files, the hand-off
netlist and one corner's SPEF, with no warning, parasitics on every loaded
net, and every clock present:

.. code-block:: text

   func mode, slow corner: setup WNS 0.111 TNS 0.00, hold WNS 0.328 TNS 0.00 ns
   func mode, slow corner: routed run 0.120 setup and 0.307 hold, read-back -0.009 and +0.021 from it
   func mode, fast corner: setup WNS 0.265 TNS 0.00, hold WNS 0.088 TNS 0.00 ns
   func mode, fast corner: routed run 0.261 setup and 0.092 hold, read-back +0.004 and -0.004 from it
   shift mode, slow corner: setup WNS 17.327 TNS 0.00, hold WNS 0.281 TNS 0.00 ns
   shift mode, fast corner: setup WNS 18.889 TNS 0.00, hold WNS 0.071 TNS 0.00 ns

The 33 drivers without a load are the unused read data outputs of the LDI in
SRAM's port A and one repair inverter (``rebuffer130``) whose output was left
open; they are listed and carry no parasitics.

The slow and fast timing models, each read under a wrapper with the LEFs and
the chip-side view of the interfaces, against flat timing of the same block
(``build/handoff/tsn_bridge.model_check.rpt``, in ns):

.. code-block:: text

   Interface      Corner  Setup model   Setup flat     Diff   Hold model    Hold flat     Diff
   receive A      slow          1.559        1.559   +0.000        0.882        0.877   +0.005
   receive B      slow          1.192        1.194   -0.002        1.150        1.143   +0.006
   transmit A     slow          1.382        1.539   -0.157        3.322        3.479   -0.157
   transmit B     slow          1.405        1.561   -0.156        3.309        3.465   -0.155
   APB inputs     slow          6.661        6.671   -0.010        0.480        0.478   +0.002
   APB outputs    slow          9.345        9.338   +0.008        0.726        0.723   +0.002
   host outputs   slow          2.902        2.904   -0.002        0.861        0.858   +0.003
   receive A      fast          1.414        1.413   +0.001        1.174        1.172   +0.002
   receive B      fast          1.244        1.246   -0.002        1.324        1.323   +0.002
   transmit A     fast          1.613        1.684   -0.071        3.380        3.451   -0.071
   transmit B     fast          1.620        1.691   -0.071        3.377        3.447   -0.070
   APB inputs     fast          9.133        9.139   -0.006        0.154        0.154   +0.000
   APB outputs    fast         10.250       10.249   +0.001        0.243        0.241   +0.002
   host outputs   fast          3.707        3.708   -0.001        0.300        0.298   +0.001

The transmit rows differ by the pessimism removal of the shared clk_core
tree, which the model cannot show, and the report tells the chip that the
flat figures hold. Every other difference is within the 0.025 ns that the
check allows, the largest +0.012 ns. The transmit side here is as the PHY
sees it, with the 0.4 ns of wire on clock and data alike, so its setup slack
is 0.19 ns above the margin in ``doc/phy_timing.rst``, which counts the wire
as skew. The model has no arcs for penable and paddr[1:0], which no logic
reads.

The LEF check passed:

.. code-block:: text

   PASS size: LEF 3067.200 x 1534.680 um, routed die 3067.200 x 1534.680 um
   PASS pin names: 154 signal pins, 0 of the DEF missing [], 0 not in the DEF []
   PASS pin edges: 154 signal pins, 0 misplaced []
   PASS supply pins: VDD and VSS on TopMetal1
   PASS free layer: pins on ['Metal2', 'Metal3', 'TopMetal1'], obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']

and each check failed on its bad input in ``make handoff-negative``:

.. code-block:: text

   FAIL pin edges: 154 signal pins, 1 misplaced ['rx_clk_a on the east edge at (3066.2, 590.42), not on the west edge']
   FAIL supply pins: VDD on ['Metal5']
   [ERROR FLW-0085] pclk: the reference pin u_apb.cross_wdata[27]$_DFFE_PP_/CLK lies 50.0 ps from the mean arrival at one corner, over 5.0 ps
   FAIL .../negative/tsn_bridge.func.sdc at the slow corner: constraints: Warning 366: tsn_bridge.func.sdc line 81, port 'irq_out' not found.
   FAIL tsn_bridge.slow.lib: rx_dv_a has no setup arc in the model
   * rx_dv_a setup at the slow corner: model 9.000, flat 1.612 ns

``doc/phy_timing.rst`` was written from this run's PHY timing reports by
``make phy-timing-doc RUN="run 007"``, and the README picture by
``make doc-picture``.

Not checked in this run: the kit's extra DRC rules and the density rules
(left out by the sign-off command for a design of this size, also in a
release), the inside of the SRAM macros (black boxes in DRC and LVS), the
stricter antenna deck, glitch power, a timing model of shift mode, the
typical corner's model and SPEF in the hand-off checks, and the views at a
real chip level. ``doc/integration.rst`` lists what the chip must cover.
