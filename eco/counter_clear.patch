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
--- a/tb/kvx_model_pkg.sv
+++ b/tb/kvx_model_pkg.sv
@@ -19,6 +19,7 @@
       logic          accepted;
       logic          written;
       logic          optional;
+      logic [31:0]   duplicates;
       logic [2047:0] payload;
     } landed_t;
 
@@ -100,13 +101,18 @@
     rtx_t report_log[$];
     evt_t event_log[$];
 
-    // counters since the last core reset, as the registers keep them
+    // counts since the last core reset
     int count_accepted;
     int count_duplicate;
     int count_reported;
     int count_events;
     int count_noc_errors;
 
+    // each counter's count at its last clear, in register order
+    int count_cleared [5];
+    // duplicates that landed ahead of the last chunk whose write began
+    int duplicates_reached;
+
     // run totals
     int total_written;
     int total_events;
@@ -178,6 +184,8 @@
       count_reported = 0;
       count_events = 0;
       count_noc_errors = 0;
+      for (int i = 0; i < 5; i++) count_cleared[i] = 0;
+      duplicates_reached = 0;
       last_b_cycle = -100;
       event_busy = 0;
       for (int t = 0; t < 4; t++) begin
@@ -316,6 +324,7 @@
       chunk.accepted = 0;
       chunk.written = 0;
       chunk.optional = 0;
+      chunk.duplicates = count_duplicate;
       chunk.address = '0;
       transfer = chunk.transfer;
       layer = chunk.layer;
@@ -465,7 +474,10 @@
         return;
       end
       chunk = w_queue[0];
-      if (w_beat == 0) bursts_started++;
+      if (w_beat == 0) begin
+        bursts_started++;
+        duplicates_reached = chunk.duplicates;
+      end
       if (data !== chunk.payload[512*w_beat +: 512]) begin
         fail($sformatf("write data of beat %0d differs (transfer %0d layer %0d sequence %0d)", w_beat,
                        chunk.transfer, chunk.layer, chunk.seq));
@@ -605,6 +617,32 @@
       for (int s = 0; s < 32; s++) slot_valid[transfer][s] = 0;
     endfunction
 
+    // counter registers in address order
+    function int counter(int index);
+      case (index)
+        0: return count_accepted - count_cleared[0];
+        1: return count_duplicate - count_cleared[1];
+        2: return count_reported - count_cleared[2];
+        3: return count_events - count_cleared[3];
+        default: return count_noc_errors - count_cleared[4];
+      endcase
+    endfunction
+
+    // The model counts a chunk when it lands and the block when it decides it. Only chunks whose
+    // write has begun, and duplicates that landed ahead of them, are surely in the block's count.
+    function int counter_reached(int index);
+      case (index)
+        0: return bursts_started - count_cleared[0];
+        1: return duplicates_reached - count_cleared[1];
+        default: return counter(index);
+      endcase
+    endfunction
+
+    // a clear whose counter was read back with no traffic in flight
+    function void counter_cleared(int index, int value);
+      count_cleared[index] += counter(index) - value;
+    endfunction
+
     function logic [18:0] window_status(logic [1:0] transfer, logic [6:0] layer);
       logic [4:0] slot;
       bit holds;
--- a/tb/kvx_rx_bench.svh
+++ b/tb/kvx_rx_bench.svh
@@ -565,11 +565,11 @@
   endtask
 
   task automatic check_counters();
-    apb_check(REG_CNT_ACCEPTED, '1, 32'(model.count_accepted));
-    apb_check(REG_CNT_DUPLICATE, '1, 32'(model.count_duplicate));
-    apb_check(REG_CNT_REPORTED, '1, 32'(model.count_reported));
-    apb_check(REG_CNT_EVENTS, '1, 32'(model.count_events));
-    apb_check(REG_CNT_NOC_ERRORS, '1, 32'(model.count_noc_errors));
+    apb_check(REG_CNT_ACCEPTED, '1, 32'(model.counter(0)));
+    apb_check(REG_CNT_DUPLICATE, '1, 32'(model.counter(1)));
+    apb_check(REG_CNT_REPORTED, '1, 32'(model.counter(2)));
+    apb_check(REG_CNT_EVENTS, '1, 32'(model.counter(3)));
+    apb_check(REG_CNT_NOC_ERRORS, '1, 32'(model.counter(4)));
   endtask
 
   task automatic wait_credits(int count, int limit);
--- a/tb/kvx_rx_tb.sv
+++ b/tb/kvx_rx_tb.sv
@@ -367,6 +367,8 @@
     apb_check(REG_STATUS, 32'h1, 32'h1);
     apb_raw(0, REG_CNT_ACCEPTED, 0, data, error);
     if (!error) fail("core register read during a core reset completed without PSLVERR");
+    apb_raw(1, REG_CNT_EVENTS, 32'h0, data, error);
+    if (!error) fail("counter write during a core reset completed without PSLVERR");
     repeat (4) @(negedge net400_clk);
     if (rx_tready !== 1'b0 || rx_credit_init !== 1'b1) fail("stream not held during a core reset");
   endtask
@@ -536,6 +538,23 @@
     restart_layers();
     finish_test();
 
+    // A counter write in the first cycle after a core reset, after odd and even numbers of
+    // crossings, may be refused or may clear. The counters are zero either way, so only its
+    // completion and the counts after it can be checked.
+    for (int odd = 0; odd < 2; odd++) begin
+      make_parity(odd);
+      core_reset_assert();
+      #40;
+      @(negedge pclk);
+      core_reset_release();
+      crossing_accesses = 0;
+      apb_raw(1, REG_CNT_ACCEPTED, 32'h0, data, error, 400, 1);
+      if (error) $display("counter write in the first cycle after a core reset refused");
+      else $display("counter write in the first cycle after a core reset completed");
+      wait_core_running();
+      check_counters();
+    end
+
     start_after_reset();
     finish_test();
   endtask
@@ -1706,12 +1725,104 @@
     end
   endtask
 
+  // The model at each counter's last clear. The clear takes effect between PSEL and PREADY, so the
+  // part of the count that the block has surely reached is taken at PSEL and the whole count
+  // after PREADY.
+  int clear_reached [5];
+  int clear_count [5];
+
+  // called at a falling edge of pclk
+  task automatic clear_counter(int index);
+    logic [11:0] address;
+    logic [31:0] unused;
+    bit error;
+    address = REG_CNT_ACCEPTED + 12'(4 * index);
+    clear_reached[index] = model.counter_reached(index);
+    apb_raw(1, address, 32'hFFFF_FFFF, unused, error, 400, 1);
+    clear_count[index] = model.counter(index);
+    if (error) fail($sformatf("clear of counter %h completed with PSLVERR", address));
+  endtask
+
+  task automatic check_cleared(input int index, output logic [31:0] data);
+    logic [11:0] address;
+    int low;
+    int high;
+    address = REG_CNT_ACCEPTED + 12'(4 * index);
+    low = model.counter_reached(index) - clear_count[index];
+    if (low < 0) low = 0;
+    apb_read(address, data);
+    high = model.counter(index) - clear_reached[index];
+    if (int'(data) < low || int'(data) > high) begin
+      fail($sformatf("counter %h reads %0d after its clear, expected %0d to %0d", address, data, low, high));
+    end
+  endtask
+
+  // the port where the events of a counter can be held back
+  function automatic void hold_count(int index, bit hold);
+    case (index)
+      0, 1: begin
+        u_noc.aw_ready_percent = hold ? 0 : 100;
+        u_noc.w_ready_percent = hold ? 0 : 100;
+      end
+      2: u_sink.rtx_ready_percent = hold ? 0 : 100;
+      3: u_sink.evt_ready_percent = hold ? 0 : 100;
+      default: u_noc.b_hold = hold;
+    endcase
+  endfunction
+
+  // A few chunks whose events reach one counter. A duplicate is decided at once unless a chunk
+  // ahead of it waits for the held NoC, so the copies follow new chunks of their layer. A new
+  // chunk also ends the batch, and its write shows that the copies before it were decided.
+  function automatic void send_counted(int index, int step);
+    case (index)
+      0: for (int seq = 12 * step; seq < 12 * step + 12; seq++) send_chunk(2, 0, seq);
+      1: begin
+        for (int seq = 8 * step; seq < 8 * step + 7; seq++) send_chunk(2, 32, seq);
+        for (int seq = 8 * step; seq < 8 * step + 7; seq++) send_chunk(2, 32, seq);
+        send_chunk(2, 32, 8 * step + 7);
+      end
+      2: for (int seq = 4 * step; seq < 4 * step + 4; seq++) send_chunk(2, 100, seq);
+      3: for (int l = 3 * step; l < 3 * step + 3; l++) send_chunk(3, l, 0);
+      default: for (int seq = 4 * step; seq < 4 * step + 4; seq++) send_chunk(2, 101, seq);
+    endcase
+  endfunction
+
+  // Each clear is made while the counter's events wait at a port. The port is opened from about
+  // 13 core cycles before PSEL to 13 after it, one cycle later at each clear, so that some count
+  // pulse falls in the core cycle of the clear.
+  task automatic clears_meeting_counts(int index);
+    logic [31:0] data;
+    for (int step = 0; step < 28; step++) begin
+      hold_count(index, 1);
+      send_counted(index, step);
+      while (u_mac.busy()) @(negedge core_clk);
+      core_cycles(100);
+      @(negedge pclk);
+      fork
+        begin
+          repeat (3) @(negedge pclk);
+          clear_counter(index);
+        end
+        begin
+          core_cycles(step);
+          hold_count(index, 0);
+        end
+      join
+      check_cleared(index, data);
+    end
+
+    // exact once the traffic has drained
+    wait_idle();
+    check_cleared(index, data);
+    model.counter_cleared(index, int'(data));
+  endtask
+
   task automatic test_apb();
     logic [11:0] unlisted [12];
     logic [31:0] entry0;
     logic [31:0] entry1;
     longint start_done;
-    watchdog_ns = 30000;
+    watchdog_ns = 80000;
     bring_up();
 
     // access rights
@@ -1720,11 +1831,11 @@
     apb_refused(1, REG_ID, 32'h0);
     apb_refused(1, REG_STATUS, 32'h1);
     apb_refused(1, REG_WINDOW_STATUS, 32'hFFFF);
-    apb_refused(1, REG_CNT_ACCEPTED, 32'h1234);
-    apb_refused(1, REG_CNT_DUPLICATE, 32'h1234);
-    apb_refused(1, REG_CNT_REPORTED, 32'h1234);
-    apb_refused(1, REG_CNT_EVENTS, 32'h1234);
-    apb_refused(1, REG_CNT_NOC_ERRORS, 32'h1234);
+    apb_write(REG_CNT_ACCEPTED, 32'h1234);
+    apb_write(REG_CNT_DUPLICATE, 32'h1234);
+    apb_write(REG_CNT_REPORTED, 32'h1234);
+    apb_write(REG_CNT_EVENTS, 32'h1234);
+    apb_write(REG_CNT_NOC_ERRORS, 32'h1234);
     apb_refused(0, REG_XFER_START, 32'h0);
     apb_refused(0, REG_XLAT_COMMIT, 32'h0);
     apb_refused(0, REG_EXPECT, 32'h0);
@@ -1823,6 +1934,20 @@
     send_layer(1, 7);
     wait_idle();
     check_window(1, 7);
+
+    // counters cleared under traffic
+    set_noc(100, 100, 16, 24);
+    first_block(600);
+    open_layer(2, 0, 336);
+    open_layer(2, 32, 224);
+    open_layer(2, 101, 112);
+    for (int l = 0; l < 84; l++) open_layer(3, l, 1);
+    for (int seq = 0; seq < 112; seq++) u_noc.error_response[{2'd2, 7'd101, 16'(seq)}] = 2'b10;
+    ensure_translator();
+    expect_all();
+    open_layer_at(2, 100, 112, 700 * 256);
+    for (int index = 0; index < 5; index++) clears_meeting_counts(index);
+    close_layer(2, 100);
     finish_test();
   endtask
 
