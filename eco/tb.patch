--- a/tb/tsn_bridge_tb.sv	2026-12-20 21:42:58.193279880 +0000
+++ b/tb/tsn_bridge_tb.sv	2026-12-20 21:42:58.485818123 +0000
@@ -45,6 +45,8 @@
   localparam bit [15:0] REG_LDI_IN        = 16'h8000;
   localparam bit [15:0] REG_LDI_OUT       = 16'h8800;
 
+  localparam bit [31:0] ID_VALUE = 32'h54534E02;
+
   localparam int IRQ_CYCLE_START = 0;
   localparam int IRQ_RX_CLK_LOST = 2;
   localparam int IRQ_SWAP_DONE   = 4;
@@ -1906,7 +1908,7 @@
     longint interval[$];
 
     // reset values
-    reg_expect(REG_ID, 32'h54534E01, '1, "ID");
+    reg_expect(REG_ID, ID_VALUE, '1, "ID");
     reg_expect(REG_CTRL, 0, '1, "CTRL");
     reg_expect(REG_STATUS, 0, 32'h1F, "STATUS");
     reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS");
@@ -1964,7 +1966,7 @@
 
     // read-only registers keep their value
     reg_write(REG_ID, 0);
-    reg_expect(REG_ID, 32'h54534E01, '1, "ID after a write");
+    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
     reg_write(REG_LDI_IN_FRONT, 32'hFFFF);
     reg_expect(REG_LDI_IN_FRONT, 0, '1, "LDI_IN_FRONT_A after a write");
     reg_write(REG_FRAMES_OUT, 32'h55);
@@ -2276,11 +2278,11 @@
     #1;
     rst_core_n = 1;
     apb_wait(apb_queue_request(0, REG_ID, 0), rdata, err, waits);
-    if (err ? rdata != 0 : rdata != 32'h54534E01)
+    if (err ? rdata != 0 : rdata != ID_VALUE)
       bench_error($sformatf("ID read in the first cycle after core reset: pslverr %0d, data %08h", err, rdata));
     for (int i = 0; i < 10 && err; i++)
       apb_access(0, REG_ID, 0, rdata, err, waits);
-    if (err || rdata != 32'h54534E01)
+    if (err || rdata != ID_VALUE)
       bench_error("core registers still refused 10 accesses after core reset");
 
     // core registers are back at reset, the LDI state is not
--- a/tb/plan.rst	2026-12-20 21:42:58.193210447 +0000
+++ b/tb/plan.rst	2026-12-20 21:51:49.647084157 +0000
@@ -171,7 +171,7 @@
        inside the ranges and addresses outside every range end with PSLVERR within eight wait states,
        read 0 and change nothing. Unused words of the stream table window (words +16 to +28 of an
        entry, and entries 8 to 31) read 0 and ignore writes with a normal response, and no write to
-       them reaches entries 0 to 7.
+       them reaches entries 0 to 7. ID reads 0x54534E02 (revision 2) at reset and after a write.
    * - classify
      - With a reversed PCP map, frames of every PCP, a VID mismatch and two overlapping stream entries
        wait behind closed gates and must leave in strict priority when all gates open at once. Then PCP
@@ -184,6 +184,38 @@
        a cyclic stream, tagged and untagged, cut through in both directions within 40 cycles with their
        correctionField updated.
 
+Counter limits
+--------------
+
+DROPS and FCS_ERRORS of both ports stop at 0xFFFFFFFF until a core reset, and FRAMES_OUT wraps.
+No run of the bench counts that far, so the test ``counter_limits_tb`` (``tests/counter_limits_tb.sv``)
+loads the six counters just below their limit by assignment to ``u_regs.g_counter[i].value``. In each
+of four steps it then sends one good frame and one with a bad FCS into each port, with CUT_THROUGH
+clear. The good frame counts FRAMES_OUT of the other port, and the bad one FCS_ERRORS of its own port
+and, once stored and dropped, DROPS of the other, so every counter sees one event a step.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 18 48
+
+   * - Counters
+     - Loaded
+     - After steps 1 to 4
+   * - FRAMES_OUT_A, FRAMES_OUT_B
+     - 0xFFFFFFFE
+     - 0xFFFFFFFF, 0, 1, 2
+   * - DROPS_A, DROPS_B, FCS_ERRORS_A, FCS_ERRORS_B
+     - 0xFFFFFFFD
+     - 0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF
+
+A core reset then brings all six to 0, and one more step to 1. The test reaches inside the design, so
+it runs on the RTL only, with ``make eco-counter-test`` on the patched copy. It is not an extra bench
+of the sign-off command either, because the mutant runs there simulate a flattened design, in which
+``u_regs`` is not a scope. The equivalence checks carry its result to the netlists. ``make
+eco-counter-test-negative`` runs it on two broken copies of ``reg_bank.sv``, which it must fail: with
+the saturation taken off all six counters (``tests/cases/counters_wrap.sed``, as in release 1.1) and
+with all six saturating (``tests/cases/frames_out_saturate.sed``).
+
 Figures
 -------
 
