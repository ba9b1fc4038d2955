--- a/rtl/kvx_regs.sv
+++ b/rtl/kvx_regs.sv
@@ -95,6 +95,7 @@
   logic                 drained;
   logic [1:0]           drain_count;
   logic [COUNTERS-1:0]  stat_pulse;
+  logic [COUNTERS-1:0]  stat_clear;
   // each counter is written on its own gated clock
   /* verilator lint_off MULTIDRIVEN */
   logic [31:0]          stat_count [COUNTERS];
@@ -171,23 +172,23 @@
       WORD_WINDOW_STATUS: decode_error = access_write;
       WORD_CNT_ACCEPTED: begin
         read_data = stat_count[0];
-        decode_error = access_write;
+        decode_error = access_write && !stat_clear[0];
       end
       WORD_CNT_DUPLICATE: begin
         read_data = stat_count[1];
-        decode_error = access_write;
+        decode_error = access_write && !stat_clear[1];
       end
       WORD_CNT_REPORTED: begin
         read_data = stat_count[2];
-        decode_error = access_write;
+        decode_error = access_write && !stat_clear[2];
       end
       WORD_CNT_EVENTS: begin
         read_data = stat_count[3];
-        decode_error = access_write;
+        decode_error = access_write && !stat_clear[3];
       end
       WORD_CNT_NOC_ERRORS: begin
         read_data = stat_count[4];
-        decode_error = access_write;
+        decode_error = access_write && !stat_clear[4];
       end
       default: decode_error = 1'b1;
     endcase
@@ -429,7 +430,15 @@
   assign expect_layer = access_data[22:16];
   assign expect_transfer = access_data[25:24];
 
-  // statistics counters, cleared by the core reset only
+  // A write to a counter clears it in the decode cycle. A count pulse in the
+  // same cycle is counted after the clear, so no event is lost.
+  assign stat_clear[0] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_ACCEPTED;
+  assign stat_clear[1] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_DUPLICATE;
+  assign stat_clear[2] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_REPORTED;
+  assign stat_clear[3] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_EVENTS;
+  assign stat_clear[4] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_NOC_ERRORS;
+
+  // statistics counters
   always_ff @(posedge clk) begin
     if (rst) begin
       stat_pulse <= '0;
@@ -442,7 +451,7 @@
     logic count_enable;
     logic count_clk;
 
-    assign count_enable = rst || stat_pulse[i];
+    assign count_enable = rst || stat_pulse[i] || stat_clear[i];
 
     kvx_clk_gate u_gate (
       .clk         (clk),
@@ -455,10 +464,25 @@
     always_ff @(posedge count_clk) begin
       if (rst) begin
         {stat_count[i]} <= '0;
+      end else if (stat_clear[i]) begin
+        {stat_count[i]} <= {31'd0, stat_pulse[i]};
       end else begin
         {stat_count[i]} <= stat_count[i] + 32'd1;
       end
     end
+
+`ifndef SYNTHESIS
+    // the same-cycle rule, which the ports cannot show
+    clear_counts_pulse: assert property (
+      @(posedge clk) disable iff (rst !== 1'b0)
+      stat_clear[i] |=> stat_count[i] == {31'd0, $past(stat_pulse[i])}
+    );
+
+    clear_meets_pulse: cover property (
+      @(posedge clk) disable iff (rst !== 1'b0)
+      stat_clear[i] && stat_pulse[i]
+    );
+`endif
   end
 
 `ifndef SYNTHESIS
@@ -494,6 +518,11 @@
     start_clear |-> start_hold
   );
 
+  clear_single_cycle: assert property (
+    @(posedge clk) disable iff (rst !== 1'b0)
+    |stat_clear |=> !stat_clear
+  );
+
   strobes_single_cycle: assert property (
     @(posedge clk) disable iff (rst !== 1'b0)
     xlat_write_valid || window_request || start_clear |=> !xlat_write_valid && !window_request && !start_clear
