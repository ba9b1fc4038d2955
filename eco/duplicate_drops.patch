diff -ru a/rtl/kvx_admission.sv b/rtl/kvx_admission.sv
--- a/rtl/kvx_admission.sv
+++ b/rtl/kvx_admission.sv
@@ -227,7 +227,7 @@
       stat_duplicate <= 1'b0;
     end else begin
       stat_accepted <= result_valid && result_accept;
-      stat_duplicate <= result_valid && result_duplicate;
+      stat_duplicate <= result_valid && !result_accept && !result_report;
     end
   end
 
diff -ru a/rtl/kvx_apb.sv b/rtl/kvx_apb.sv
--- a/rtl/kvx_apb.sv
+++ b/rtl/kvx_apb.sv
@@ -152,7 +152,7 @@
             end else if (select_id) begin
               apb_prdata <= BLOCK_ID;
             end else begin
-              apb_prdata <= {31'b0, core_in_reset};
+              apb_prdata <= {24'b0, STATUS_REVISION, 3'b0, core_in_reset};
             end
           end else if (access_pending && core_in_reset) begin
             apb_prdata <= '0;
diff -ru a/rtl/kvx_pkg.sv b/rtl/kvx_pkg.sv
--- a/rtl/kvx_pkg.sv
+++ b/rtl/kvx_pkg.sv
@@ -59,6 +59,9 @@
   localparam logic [11:0] REG_CNT_EVENTS = 12'h05C;
   localparam logic [11:0] REG_CNT_NOC_ERRORS = 12'h060;
 
+  // STATUS[7:4], the definition of CNT_DUPLICATE in force
+  localparam logic [3:0] STATUS_REVISION = 4'd1;
+
   localparam logic [31:0] BLOCK_ID = 32'h4B56_5831;
 
 endpackage
diff -ru a/rtl/kvx_tracker.sv b/rtl/kvx_tracker.sv
--- a/rtl/kvx_tracker.sv
+++ b/rtl/kvx_tracker.sv
@@ -720,4 +720,12 @@
     writeback |-> (row_next & ~window_bits(base_next[6:0])) == '0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) c3_valid && c3_advance |-> 7'(c3_run_length) < 7'd64);
 
+`ifndef SYNTHESIS
+  // a chunk in stage c3 whose layer completes in the same cycle
+  c3_meets_completion: cover property (
+    @(posedge clk) disable iff (rst !== 1'b0)
+    c3_valid && c3_completed
+  );
+`endif
+
 endmodule
