====================================
004: first whole sign-off run
====================================

The sign-off command ran in full on the routed design of commit 6d9c916 (the
run 003 flow with the receive front end's byte lanes rewritten), in 44
minutes with 8 cores. Layout, DRC and LVS passed at the first attempt. The
misses had five causes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2637 s
   PASS  lvs          12 of 12 items passed, 2457 s
   PASS  routing      6 of 6 items passed, 1293 s
   ERROR rtl          ... Cannot add cell `\rx_clk_a_tree_leaf_0' because a signal
                      with the same name was already created
   FAIL  slack        setup/func/slow_1p08V_125C: -0.32007 ns, u_egress_b.u_queue_manager.
                      late_need[2] to u_egress_b.u_tx_select.late_fit[0]
                      removal/shift/slow_1p08V_125C: -0.57746 ns, presetn to u_host_reset.meta
                      hold/shift/slow_1p08V_125C: -0.47779 ns, pwdata[2] to u_apb.cross_wdata[2]
   FAIL  electrical   port_buffers: 124 ports meet logic with no buffer or pad between
   FAIL  clocks       slew/func/typ_1p20V_25C: 175.59 ps (at most 150), u_ldi.g_capture[1].value[15]/CLK

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - The clock tree script named each hand-built clock cell and its net
       alike, so the written netlist could not be read (rtl, equiv, structure,
       crossings, gatesim, power, ir, parasitics).
     - Nets take a ``_net`` suffix. On that layout rtl, equiv, gatesim,
       power and ir passed, and the crossings check listed what it needs.
   * - The flow timed the slow corner with nominal capacitance and the
       platform's 2 ohm vias. Sign-off uses 1.12 times the capacitance and
       the LEF's 20 ohm vias, which cost 0.35 ns on the egress selection.
     - The flow uses sign-off's figures at both corners, and the routed
       repair keeps 0.35 ns of setup margin on its nominal extraction.
   * - Shift mode was never repaired. Its APB inputs miss hold against
       clk_core, and the host reset's removal is timed though the resets are
       held off while shifting.
     - The shift constraints hold both resets deasserted, and a shift-mode
       hold repair follows the functional repair.
   * - No buffer at the ports.
     - A buffer at every switching port, and one of the same kind after each
       forwarded clock's inverter.
   * - Read-capture skew cells of drive strength 1 left a 176 ps clock slew.
     - The skew cells start at buf_2.

Figures of this run (report.json): 90,226 placed cells, 14,325 registers,
die 3067.2 x 1534.7 um (4.71 mm2), utilization 56.6%, wire 6.04 m, 0 router
violations, 0 DRC markers, coverage 97.2% of lines and 96.5% of branches,
bench frame interval 84.0 cycles, cut-through latency at most 36.5 cycles and
jitter at most 1.0 cycle. Mutants were 23 of 30 here; the bench caught 26 of 30
after the next round of tests.

The kit's extra DRC rules and the density rules were not run.
