--- a/rtl/reg_bank.sv	2026-12-20 21:39:17.695256904 +0000
+++ b/rtl/reg_bank.sv	2026-12-20 21:39:17.921301149 +0000
@@ -60,11 +60,16 @@
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'h54534E01;
+  // bits [7:0] number the design revision: 2 from release 1.2, whose error
+  // counters stop at their maximum
+  localparam logic [31:0] ID_VALUE      = 32'h54534E02;
   localparam logic [23:0] PCP_MAP_RESET = 24'hFAC688;
   localparam int          UNITS         = 6;
   localparam int          COUNTERS      = 6;
   localparam int          IRQ_BITS      = 9;
+  // DROPS_A, DROPS_B, FCS_ERRORS_A and FCS_ERRORS_B stop at 0xFFFFFFFF;
+  // FRAMES_OUT_A and FRAMES_OUT_B wrap, since the host takes rates from them
+  localparam logic [COUNTERS-1:0] SATURATE = 6'b111100;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -257,14 +262,17 @@
     .irq          (irq)
   );
 
-  // event counters
+  // event counters; a saturating one takes no event at its maximum
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        count_clk;
     logic [31:0] value;
+    logic        full;
+
+    assign full = SATURATE[i] && (&value);
 
     clock_gate u_gate (
       .clk     (clk),
-      .enable  (count_event[i]),
+      .enable  (count_event[i] && !full),
       .scan_en (scan_en),
       .gclk    (count_clk)
     );
