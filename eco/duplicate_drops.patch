diff --git a/rtl/kvx_admission.sv b/rtl/kvx_admission.sv
index 70a4933..ad7c041 100644
--- a/rtl/kvx_admission.sv
+++ b/rtl/kvx_admission.sv
@@ -227,7 +227,7 @@ module kvx_admission
       stat_duplicate <= 1'b0;
     end else begin
       stat_accepted <= result_valid && result_accept;
-      stat_duplicate <= result_valid && result_duplicate;
+      stat_duplicate <= result_valid && !result_accept && !result_report;
     end
   end
 
diff --git a/rtl/kvx_apb.sv b/rtl/kvx_apb.sv
index 0a8763a..bcf446c 100644
--- a/rtl/kvx_apb.sv
+++ b/rtl/kvx_apb.sv
@@ -152,7 +152,7 @@ module kvx_apb
             end else if (select_id) begin
               apb_prdata <= BLOCK_ID;
             end else begin
-              apb_prdata <= {31'b0, core_in_reset};
+              apb_prdata <= {24'b0, STATUS_REVISION, 3'b0, core_in_reset};
             end
           end else if (access_pending && core_in_reset) begin
             apb_prdata <= '0;
diff --git a/rtl/kvx_pkg.sv b/rtl/kvx_pkg.sv
index 0b959fa..3b56461 100644
--- a/rtl/kvx_pkg.sv
+++ b/rtl/kvx_pkg.sv
@@ -59,6 +59,9 @@ package kvx_pkg;
   localparam logic [11:0] REG_CNT_EVENTS = 12'h05C;
   localparam logic [11:0] REG_CNT_NOC_ERRORS = 12'h060;
 
+  // STATUS[7:4], the definition of CNT_DUPLICATE in force
+  localparam logic [3:0] STATUS_REVISION = 4'd1;
+
   localparam logic [31:0] BLOCK_ID = 32'h4B56_5831;
 
 endpackage
diff --git a/rtl/kvx_tracker.sv b/rtl/kvx_tracker.sv
index d082461..2e7fab8 100644
--- a/rtl/kvx_tracker.sv
+++ b/rtl/kvx_tracker.sv
@@ -720,4 +720,12 @@ module kvx_tracker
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
diff --git a/tb/kvx_model_pkg.sv b/tb/kvx_model_pkg.sv
index 9bec87d..5da366e 100644
--- a/tb/kvx_model_pkg.sv
+++ b/tb/kvx_model_pkg.sv
@@ -39,6 +39,9 @@ package kvx_model_pkg;
     // so the window is 24 cycles counted without the cycles in which evt_valid is high.
     localparam int MERGE_WINDOW = 24;
 
+    // STATUS[7:4], the definition of CNT_DUPLICATE in force
+    localparam logic [3:0] REVISION = 4'd1;
+
     int outstanding_limit;
 
     // parser
@@ -81,7 +84,8 @@ package kvx_model_pkg;
     event_t pending_events[$];
 
     // Chunks of a layer whose completion races them may be written or dropped, and only the
-    // NoC and the credits tell which. Once one is dropped, every later one must be as well.
+    // NoC and the credits tell which. Once one is dropped, every later one must be as well, and
+    // each dropped one moves from the accepted count to the duplicate count.
     bit     race [4][128];
     bit     race_dropped;
     int     event_pending_slot [4][32];
@@ -331,7 +335,7 @@ package kvx_model_pkg;
       slot = layer[4:0];
 
       if (chunk.generation != generation[transfer] || done[transfer][layer]) begin
-        // stale copy, dropped silently
+        count_duplicate++;
       end else if (!xlat_valid[chunk.block]) begin
         push_core_report(RTX_LOOKUP, transfer, layer, chunk.seq, 0);
       end else if (slot_valid[transfer][slot] && slot_tag[transfer][slot] != layer[6:5]) begin
@@ -399,6 +403,7 @@ package kvx_model_pkg;
         end
       end
       count_accepted--;
+      count_duplicate++;
       accepted_landed--;
       race_dropped = 1;
       release_slots();
@@ -643,6 +648,10 @@ package kvx_model_pkg;
       count_cleared[index] += counter(index) - value;
     endfunction
 
+    function logic [31:0] status(bit core_in_reset);
+      return {24'h0, REVISION, 3'b000, core_in_reset};
+    endfunction
+
     function logic [18:0] window_status(logic [1:0] transfer, logic [6:0] layer);
       logic [4:0] slot;
       bit holds;
diff --git a/tb/kvx_rx_tb.sv b/tb/kvx_rx_tb.sv
index ff95c1d..62c5c56 100644
--- a/tb/kvx_rx_tb.sv
+++ b/tb/kvx_rx_tb.sv
@@ -364,7 +364,7 @@ module kvx_rx_tb;
     logic [31:0] data;
     bit error;
     repeat (6) @(negedge pclk);
-    apb_check(REG_STATUS, 32'h1, 32'h1);
+    apb_check(REG_STATUS, '1, model.status(1));
     apb_raw(0, REG_CNT_ACCEPTED, 0, data, error);
     if (!error) fail("core register read during a core reset completed without PSLVERR");
     apb_raw(1, REG_CNT_EVENTS, 32'h0, data, error);
@@ -474,7 +474,7 @@ module kvx_rx_tb;
     core_reset_release();
     set_noc(100, 100, 20, 80);
     core_cycles(300);
-    apb_check(REG_STATUS, 32'h1, 32'h0);
+    apb_check(REG_STATUS, '1, model.status(0));
     check_counters();
     u_mac.saw_init = 0;
     mac_clocks_run = 1;
@@ -753,7 +753,7 @@ module kvx_rx_tb;
     apb_stalled(REG_ID, 50, "APB");
     release_apb_reset();
     apb_check(REG_ID, '1, BLOCK_ID);
-    apb_check(REG_STATUS, 32'h1, 32'h0);
+    apb_check(REG_STATUS, '1, model.status(0));
 
     // core root, the read ended by a second APB reset
     apb_stalled(REG_WINDOW_SELECT, 50, "core");
@@ -1239,22 +1239,108 @@ module kvx_rx_tb;
 
     hold_during_start();
     all_slots();
+    drops_counted();
     late_chunks_at_completion();
     finish_test();
   endtask
 
+  // counter values at the last check of a drop
+  int counts_seen [5];
+
+  task automatic read_counts(output int counts [5]);
+    logic [31:0] data;
+    for (int index = 0; index < 5; index++) begin
+      apb_read(REG_CNT_ACCEPTED + 12'(4 * index), data);
+      counts[index] = int'(data);
+    end
+  endtask
+
+  // what one chunk added to the accepted, duplicate and reported counts, once traffic has drained
+  task automatic check_drop(string what, int accepted, int duplicates, int reported);
+    int counts [5];
+    wait_idle();
+    read_counts(counts);
+    if (counts[0] - counts_seen[0] != accepted || counts[1] - counts_seen[1] != duplicates ||
+        counts[2] - counts_seen[2] != reported) begin
+      fail($sformatf("%s added %0d accepted, %0d duplicate and %0d reported, expected %0d, %0d and %0d", what,
+                     counts[0] - counts_seen[0], counts[1] - counts_seen[1], counts[2] - counts_seen[2], accepted,
+                     duplicates, reported));
+    end
+    counts_seen = counts;
+    check_counters();
+  endtask
+
+  // Every chunk that the core side drops without a report counts in CNT_DUPLICATE, and nothing
+  // else does. Reports are not answered here, so each chunk is seen alone.
+  task automatic drops_counted();
+    wait_idle();
+    first_block(1008);
+    open_layer(1, 80, 4);
+    ensure_translator();
+    write_expect(1, 80, 4);
+    set_noc(100, 100, 16, 40);
+    resend_on_report = 0;
+    read_counts(counts_seen);
+
+    // accepted, then a copy of it
+    send_chunk(1, 80, 0);
+    check_drop("an accepted chunk", 1, 0, 0);
+    send_chunk(1, 80, 0);
+    check_drop("a duplicate", 0, 1, 0);
+    send_from_block(1, 80, 16'h8001, 1008);
+    check_drop("a chunk half the sequence space from the base", 0, 1, 0);
+
+    // reported drops, one of each reason
+    send_chunk(1, 80, 1 + 64);
+    check_drop("a chunk beyond the window", 0, 0, 1);
+    send_from_block(1, 112, 0, 1008);
+    check_drop("a chunk on a slot held by another layer", 0, 0, 1);
+    send_from_block(1, 80, 1, 1022);
+    check_drop("a chunk whose translator entry is not valid", 0, 0, 1);
+    send_faulty(1, 80, 1, FAULT_PAYLOAD, 77);
+    check_drop("a chunk with a payload CRC failure", 0, 0, 1);
+    send_faulty(1, 80, 1, FAULT_HEADER, 12);
+    check_drop("a chunk with a header CRC failure", 0, 0, 1);
+
+    // a copy from the earlier use of the transfer ID
+    sender_generation[1] = !sender_generation[1];
+    send_chunk(1, 80, 1);
+    sender_generation[1] = !sender_generation[1];
+    check_drop("a chunk of the other generation", 0, 1, 0);
+    check_window(1, 80);
+
+    // the layer finishes, then a late copy of it and a late new sequence
+    for (int seq = 1; seq < 4; seq++) send_chunk(1, 80, seq);
+    check_drop("the rest of the layer", 3, 0, 0);
+    if (!model.event_seen[1][80]) fail("layer 80 of transfer 1 did not complete");
+    send_chunk(1, 80, 2);
+    check_drop("a copy of a finished layer", 0, 1, 0);
+    send_chunk(1, 80, 4);
+    check_drop("a new sequence of a finished layer", 0, 1, 0);
+    check_window(1, 80);
+    resend_on_report = 1;
+  endtask
+
   // Chunks of a layer wait behind held reports and then enter the tracker every four cycles,
   // while the layer's last response is released a cycle later on each pass. Each pass puts the
   // completion beside a different stage, and no chunk behind a dropped one may be written.
+  // Every late chunk is either written or counted as a duplicate.
   task automatic late_chunks_at_completion();
+    int passes_dropping;
+    int passes_writing;
+    passes_dropping = 0;
+    passes_writing = 0;
     for (int pass = 0; pass < 8; pass++) open_layer(0, 64 + pass, 11);
     ensure_translator();
     open_layer_at(0, 100, 8, 1020 * 256);
     for (int pass = 0; pass < 8; pass++) write_expect(0, 64 + pass, 1);
     set_noc(100, 100, 16, 16);
+    wait_idle();
+    read_counts(counts_seen);
 
     for (int pass = 0; pass < 8; pass++) begin
       int layer;
+      int counts [5];
       layer = 64 + pass;
       @(posedge core_clk);
       u_noc.b_hold = 1;
@@ -1282,8 +1368,24 @@ module kvx_rx_tb;
       model.race[0][layer] = 0;
       wait_idle();
       check_window(0, layer);
+
+      // the eight lookup failures are reported, and the late chunks split between the two counts
+      check_counters();
+      read_counts(counts);
+      $display("pass %0d: %0d late chunks written, %0d dropped", pass, counts[0] - counts_seen[0] - 1,
+               counts[1] - counts_seen[1]);
+      if (counts[0] - counts_seen[0] + counts[1] - counts_seen[1] != 11 || counts[0] - counts_seen[0] < 1 ||
+          counts[2] - counts_seen[2] != 8) begin
+        fail($sformatf("pass %0d added %0d accepted, %0d duplicate and %0d reported for 11 chunks and 8 lookup failures",
+                       pass, counts[0] - counts_seen[0], counts[1] - counts_seen[1], counts[2] - counts_seen[2]));
+      end
+      if (counts[1] != counts_seen[1]) passes_dropping++;
+      if (counts[0] - counts_seen[0] > 1) passes_writing++;
+      counts_seen = counts;
     end
     close_layer(0, 100);
+    $display("late chunks: %0d passes with drops, %0d with late writes", passes_dropping, passes_writing);
+    if (passes_dropping == 0) fail("no pass dropped a late chunk, so the duplicate count of a completion went untested");
   endtask
 
   // Admission stands still while a start waits for a response of its own transfer, so chunks
@@ -1825,9 +1927,9 @@ module kvx_rx_tb;
     watchdog_ns = 80000;
     bring_up();
 
-    // access rights
+    // access rights, and the revision that names the duplicate count in force
     apb_check(REG_ID, '1, BLOCK_ID);
-    apb_check(REG_STATUS, 32'h1, 32'h0);
+    apb_check(REG_STATUS, '1, model.status(0));
     apb_refused(1, REG_ID, 32'h0);
     apb_refused(1, REG_STATUS, 32'h1);
     apb_refused(1, REG_WINDOW_STATUS, 32'hFFFF);
