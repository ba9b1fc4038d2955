  import kvx_pkg::*;
  import kvx_tb_pkg::*;
  import kvx_model_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic net400_clk = 0;
  logic net200_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic net_rst_n = 0;
  logic preset_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  real    core_period_ns = 0.0;
  real    net400_high_ns = 0.615;
  real    net400_low_ns = 0.616;
  real    net200_high_ns = 1.176;
  real    net200_low_ns = 1.177;
  real    pclk_period_ns = 4.0;
  bit     mac_clocks_run = 1;
  bit     scan_clock_runs = 1;
  real    watchdog_ns = 40000.0;
  longint watchdog_cycles = 50000;

  // port stream
  logic         net_rate_sel;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [511:0] rx_tdata;
  logic         rx_tlast;
  logic         rx_credit;
  logic         rx_credit_init;
  logic         rx_rate_ack;

  // NoC
  logic         noc_awvalid;
  logic         noc_awready;
  logic [7:0]   noc_awid;
  logic [46:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic [2:0]   noc_awsize;
  logic [1:0]   noc_awburst;
  logic         noc_wvalid;
  logic         noc_wready;
  logic [511:0] noc_wdata;
  logic [63:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bvalid;
  logic         noc_bready;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;

  // events and reports
  logic        evt_valid;
  logic        evt_ready;
  logic [1:0]  evt_transfer;
  logic [6:0]  evt_layer;
  logic        evt_error;
  logic        rtx_valid;
  logic        rtx_ready;
  logic [2:0]  rtx_reason;
  logic [1:0]  rtx_transfer;
  logic [6:0]  rtx_layer;
  logic [15:0] rtx_sequence;
  logic [15:0] rtx_base;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  kvx_rx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .net400_clk     (net400_clk),
    .net200_clk     (net200_clk),
    .net_rst_n      (net_rst_n),
    .net_rate_sel   (net_rate_sel),
    .pclk           (pclk),
    .preset_n       (preset_n),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tlast       (rx_tlast),
    .rx_credit      (rx_credit),
    .rx_credit_init (rx_credit_init),
    .rx_rate_ack    (rx_rate_ack),
    .noc_awvalid    (noc_awvalid),
    .noc_awready    (noc_awready),
    .noc_awid       (noc_awid),
    .noc_awaddr     (noc_awaddr),
    .noc_awlen      (noc_awlen),
    .noc_awsize     (noc_awsize),
    .noc_awburst    (noc_awburst),
    .noc_wvalid     (noc_wvalid),
    .noc_wready     (noc_wready),
    .noc_wdata      (noc_wdata),
    .noc_wstrb      (noc_wstrb),
    .noc_wlast      (noc_wlast),
    .noc_bvalid     (noc_bvalid),
    .noc_bready     (noc_bready),
    .noc_bid        (noc_bid),
    .noc_bresp      (noc_bresp),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_transfer   (evt_transfer),
    .evt_layer      (evt_layer),
    .evt_error      (evt_error),
    .rtx_valid      (rtx_valid),
    .rtx_ready      (rtx_ready),
    .rtx_reason     (rtx_reason),
    .rtx_transfer   (rtx_transfer),
    .rtx_layer      (rtx_layer),
    .rtx_sequence   (rtx_sequence),
    .rtx_base       (rtx_base),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kvx_mac_driver u_mac (
    .net400_clk     (net400_clk),
    .net200_clk     (net200_clk),
    .net_rate_sel   (net_rate_sel),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tlast       (rx_tlast),
    .rx_credit      (rx_credit),
    .rx_credit_init (rx_credit_init),
    .rx_rate_ack    (rx_rate_ack)
  );

  kvx_noc_slave u_noc (
    .core_clk    (core_clk),
    .noc_awvalid (noc_awvalid),
    .noc_awready (noc_awready),
    .noc_awid    (noc_awid),
    .noc_awaddr  (noc_awaddr),
    .noc_awlen   (noc_awlen),
    .noc_awsize  (noc_awsize),
    .noc_awburst (noc_awburst),
    .noc_wvalid  (noc_wvalid),
    .noc_wready  (noc_wready),
    .noc_wdata   (noc_wdata),
    .noc_wstrb   (noc_wstrb),
    .noc_wlast   (noc_wlast),
    .noc_bvalid  (noc_bvalid),
    .noc_bready  (noc_bready),
    .noc_bid     (noc_bid),
    .noc_bresp   (noc_bresp)
  );

  kvx_report_sink u_sink (
    .core_clk     (core_clk),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_transfer (evt_transfer),
    .evt_layer    (evt_layer),
    .evt_error    (evt_error),
    .rtx_valid    (rtx_valid),
    .rtx_ready    (rtx_ready),
    .rtx_reason   (rtx_reason),
    .rtx_transfer (rtx_transfer),
    .rtx_layer    (rtx_layer),
    .rtx_sequence (rtx_sequence),
    .rtx_base     (rtx_base)
  );

  kvx_apb_master u_apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clocks, each at its own phase
  // The core period comes only from the command line, and a run without it fails once the model is built.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      fail("no core clock period given, +period_ns is required");
      #0.05;
      end_run();
    end
    $display("core period %0.4f ns", core_period_ns);

    // A chunk reaches the write master about 16 core cycles and two MAC cycles after its last beat.
    // The drain counts as run out once no more chunks are left than the port delivers in that time.
    u_noc.backlog_limit = int'($ceil((16 * core_period_ns + 2 * (net400_high_ns + net400_low_ns)) /
                                     port_chunk_ns()));
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      if (!mac_clocks_run) wait (mac_clocks_run);
      net400_clk = 1;
      #(net400_high_ns) net400_clk = 0;
      #(net400_low_ns);
    end
  end

  initial begin
    #0.7;
    forever begin
      if (!mac_clocks_run) wait (mac_clocks_run);
      net200_clk = 1;
      #(net200_high_ns) net200_clk = 0;
      #(net200_low_ns);
    end
  end

  initial begin
    #1.1;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // a stopped scan_clk finishes its high phase and parks low
  initial begin
    #1.9;
    forever begin
      #5.0;
      if (scan_clk || scan_clock_runs) scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) core_cycle++;

  // watchdog
  // A run is stopped only once it has used both its time and its core cycles. Its steps wait partly on the
  // core and partly on pclk and the port, so either budget alone would be too short at some core period.
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns && core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0.0f ns and %0d core cycles", watchdog_ns, watchdog_cycles));
        end_run();
      end
      if (errors >= 20) begin
        $display("stopping after %0d errors", errors);
        end_run();
      end
    end
  end

  task automatic end_run();
    $display("%0d chunks sent, %0d written, %0d events, %0d reports, %0.1f ns simulated", u_mac.chunks_sent,
             model.total_written, model.total_events, model.total_reports, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void set_watchdog(real budget_ns, longint budget_cycles);
    watchdog_ns = budget_ns;
    watchdog_cycles = budget_cycles;
  endfunction

  // core cycles in a time set by pclk or the port, nearest whole cycle
  function automatic int core_cycles_of(real time_ns);
    return int'(time_ns / core_period_ns);
  endfunction

  // one chunk of five beats at 400G
  function automatic real port_chunk_ns();
    return 5.0 * (net400_high_ns + net400_low_ns);
  endfunction

  // APB access helpers

  // core registers reached through the crossing, counted since the last reset of either side
  int crossing_accesses = 0;

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error, input int timeout = 400,
                         input bit immediate = 0);
    bit completed;
    u_apb.access(write, address, data, read_data, error, completed, timeout, immediate);
    if (!completed && !u_apb.abort) fail($sformatf("APB access to %h did not complete", address));
    if (completed && !error && address[11:2] >= 10'h004 && address[11:2] <= 10'h018) crossing_accesses++;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_raw(1, address, data, unused, error);
    if (error) fail($sformatf("APB write to %h failed", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_raw(0, address, 0, data, error);
    if (error) fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic apb_refused(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_raw(write, address, data, unused, error);
    if (!error) fail($sformatf("APB %s of %h completed without PSLVERR", write ? "write" : "read", address));
  endtask

  // sender with its layers, translator and chunks

  int         layer_count [4][128];
  int         layer_first [4][128];
  bit         layer_expected [4][128];
  bit         sender_generation [4];
  int         next_chunk = 0;
  bit         block_loaded [1024];
  logic [7:0] key_salt = 8'h5A;

  function automatic void open_layer(int transfer, int layer, int count);
    layer_count[transfer][layer] = count;
    layer_first[transfer][layer] = next_chunk;
    layer_expected[transfer][layer] = 0;
    next_chunk += count;
  endfunction

  function automatic void first_block(int block);
    next_chunk = 256 * block;
  endfunction

  function automatic void open_layer_at(int transfer, int layer, int count, int first);
    layer_count[transfer][layer] = count;
    layer_first[transfer][layer] = first;
    layer_expected[transfer][layer] = 0;
  endfunction

  function automatic void close_layer(int transfer, int layer);
    layer_count[transfer][layer] = 0;
  endfunction

  function automatic logic [30:0] frame_of(int block);
    logic [63:0] value;
    value = mix64(64'(block) ^ 64'h4652_414D_4500_0000);
    return value[30:0];
  endfunction

  function automatic chunk_t make_chunk(int transfer, int layer, int seq);
    chunk_t chunk;
    int number;
    number = layer_first[transfer][layer] + seq;
    chunk.transfer = 2'(transfer);
    chunk.generation = sender_generation[transfer];
    chunk.layer = 7'(layer);
    chunk.block = 10'(number >> 8);
    chunk.index = 8'(number);
    chunk.seq = 16'(seq);
    chunk.key = chunk_key(2'(transfer), sender_generation[transfer], 7'(layer), 16'(seq), key_salt);
    chunk.fault = FAULT_NONE;
    chunk.fault_arg = '0;
    return chunk;
  endfunction

  function automatic void send_chunk(int transfer, int layer, int seq);
    u_mac.send(make_chunk(transfer, layer, seq));
  endfunction

  function automatic void send_faulty(int transfer, int layer, int seq, logic [2:0] fault, int arg);
    chunk_t chunk;
    chunk = make_chunk(transfer, layer, seq);
    chunk.fault = fault;
    chunk.fault_arg = 12'(arg);
    u_mac.send(chunk);
  endfunction

  function automatic void send_layer(int transfer, int layer);
    for (int seq = 0; seq < layer_count[transfer][layer]; seq++) send_chunk(transfer, layer, seq);
  endfunction

  // every chunk stays inside the window, since each group of 32 is shuffled on its own
  function automatic void send_layer_shuffled(int transfer, int layer);
    int order[$];
    for (int group = 0; group < layer_count[transfer][layer]; group += 32) begin
      order.delete();
      for (int seq = group; seq < group + 32 && seq < layer_count[transfer][layer]; seq++) order.push_back(seq);
      order.shuffle();
      foreach (order[i]) send_chunk(transfer, layer, order[i]);
    end
  endfunction

  task automatic load_word(int word, logic [31:0] entry0, logic [31:0] entry1);
    apb_write(REG_XLAT_INDEX, 32'(word));
    apb_write(REG_XLAT_ENTRY0, entry0);
    apb_write(REG_XLAT_ENTRY1, entry1);
    apb_write(REG_XLAT_COMMIT, 32'h0);
    model.on_xlat_commit(word, entry0, entry1);
    block_loaded[2 * word] = entry0[31];
    block_loaded[2 * word + 1] = entry1[31];
  endtask

  // loads every translator word that an open layer needs
  task automatic ensure_translator();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        if (layer_count[t][l] > 0) begin
          for (int block = layer_first[t][l] / 256; block <= (layer_first[t][l] + layer_count[t][l] - 1) / 256;
               block++) begin
            if (!block_loaded[block]) begin
              int word;
              word = block / 2;
              load_word(word, {1'b1, frame_of(2 * word)}, {1'b1, frame_of(2 * word + 1)});
              block_loaded[2 * word] = 1;
              block_loaded[2 * word + 1] = 1;
            end
          end
        end
      end
    end
  endtask

  task automatic write_expect(int transfer, int layer, int count);
    logic [31:0] unused;
    bit error;
    model.on_expect(2'(transfer), 7'(layer), count, core_cycle);
    apb_raw(1, REG_EXPECT, {6'd0, 2'(transfer), 1'b0, 7'(layer), 1'b0, 15'(count)}, unused, error);
    model.on_expect_done(2'(transfer), 7'(layer), core_cycle);
    if (error) fail($sformatf("EXPECT write for transfer %0d layer %0d failed", transfer, layer));
    layer_expected[transfer][layer] = 1;
  endtask

  task automatic expect_all();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        if (layer_count[t][l] > 0 && !layer_expected[t][l] && !model.event_seen[t][l]) begin
          write_expect(t, l, layer_count[t][l]);
        end
      end
    end
  endtask

  task automatic xfer_start(int transfer, bit new_generation, output longint done_cycle);
    logic [31:0] unused;
    bit error;
    apb_raw(1, REG_XFER_START, {23'd0, new_generation, 6'd0, 2'(transfer)}, unused, error, 20000);
    done_cycle = core_cycle;
    if (error) fail($sformatf("XFER_START of transfer %0d failed", transfer));
    model.on_xfer_start(2'(transfer), new_generation);
    sender_generation[transfer] = new_generation;
    for (int l = 0; l < 128; l++) begin
      layer_count[transfer][l] = 0;
      layer_expected[transfer][l] = 0;
    end
  endtask

  task automatic read_window(input int transfer, input int layer, output logic [18:0] status);
    logic [31:0] value;
    apb_write(REG_WINDOW_SELECT, {22'd0, 2'(transfer), 1'b0, 7'(layer)});
    apb_read(REG_WINDOW_STATUS, value);
    status = value[18:0];
  endtask

  // exact while no chunk is in flight
  task automatic check_window(int transfer, int layer);
    logic [18:0] status;
    logic [18:0] expected;
    read_window(transfer, layer, status);
    expected = model.window_status(2'(transfer), 7'(layer));
    if (status[18:16] !== expected[18:16] || (expected[16] && status[15:0] !== expected[15:0])) begin
      fail($sformatf("WINDOW_STATUS of transfer %0d layer %0d is %h, expected %h", transfer, layer, status,
                     expected));
    end
  endtask

  // reactions to reports
  bit     resend_on_report = 1;
  chunk_t deferred[$];
  rtx_t   seen_reports[$];

  always @(negedge core_clk) begin
    while (model.report_log.size() > 0) begin
      rtx_t report;
      report = model.report_log.pop_front();
      seen_reports.push_back(report);
      if (resend_on_report) begin
        case (report.reason)
          RTX_PAYLOAD_CRC: send_chunk(report.transfer, report.layer, report.seq);
          RTX_WINDOW: begin
            if (int'(report.base) < layer_count[report.transfer][report.layer]) begin
              send_chunk(report.transfer, report.layer, report.base);
            end
            send_chunk(report.transfer, report.layer, report.seq);
          end
          RTX_BUSY: deferred.push_back(make_chunk(report.transfer, report.layer, report.seq));
          default: ;
        endcase
      end
    end
    for (int i = 0; i < deferred.size(); i++) begin
      logic [18:0] status;
      status = model.window_status(deferred[i].transfer, deferred[i].layer);
      if (!status[18] && model.may_send(deferred[i])) begin
        u_mac.send(deferred[i]);
        deferred.delete(i);
        break;
      end
    end
  end

  // planned reports
  function automatic rtx_t planned_report(logic [2:0] reason, int transfer, int layer, int seq, int base);
    rtx_t report;
    report.reason = reason;
    report.transfer = 2'(transfer);
    report.layer = 7'(layer);
    report.seq = 16'(seq);
    report.base = 16'(base);
    return report;
  endfunction

  function automatic void compare_reports(string side, rtx_t seen[$], rtx_t planned[$]);
    for (int i = 0; i < planned.size() || i < seen.size(); i++) begin
      if (errors >= 20) return;
      if (i >= seen.size()) begin
        fail($sformatf("%s report %0d missing: %s", side, i, report_text(planned[i])));
      end else if (i >= planned.size()) begin
        fail($sformatf("%s report %0d not planned: %s", side, i, report_text(seen[i])));
      end else if (seen[i] !== planned[i]) begin
        fail($sformatf("%s report %0d differs in %s, planned %s", side, i, report_difference(seen[i], planned[i]),
                       report_text(planned[i])));
      end
    end
  endfunction

  // The sources interleave freely at rtx_, so each keeps only its own order.
  function automatic void check_planned_reports(int first, rtx_t net_planned[$], rtx_t core_planned[$]);
    rtx_t net_seen[$];
    rtx_t core_seen[$];
    for (int i = first; i < seen_reports.size(); i++) begin
      if (seen_reports[i].reason inside {RTX_PAYLOAD_CRC, RTX_HEADER_CRC, RTX_LENGTH}) net_seen.push_back(seen_reports[i]);
      else core_seen.push_back(seen_reports[i]);
    end
    compare_reports("net-side", net_seen, net_planned);
    compare_reports("core-side", core_seen, core_planned);
  endfunction

  task automatic wait_idle(input int limit = 40000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 48) begin
      @(negedge core_clk);
      waited++;
      if (u_mac.busy() || !model.idle() || model.report_log.size() > 0) quiet = 0;
      else quiet++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %s, %0d chunks queued, %0d credits, %0d resends waiting",
                       model.state_text(), u_mac.queue.size(), model.credits, deferred.size()));
        return;
      end
    end
  endtask

  // software recovery, each unfinished layer resent from its window base
  task automatic recover_layers();
    for (int round = 0; round < 6; round++) begin
      int unfinished;
      wait_idle();
      unfinished = 0;
      for (int t = 0; t < 4; t++) begin
        for (int l = 0; l < 128; l++) begin
          if (layer_count[t][l] > 0 && !model.event_seen[t][l]) begin
            logic [18:0] status;
            int base;
            unfinished++;
            if (!layer_expected[t][l]) write_expect(t, l, layer_count[t][l]);
            read_window(t, l, status);
            if (status[17]) continue;
            base = status[16] ? int'(status[15:0]) : 0;
            for (int seq = base + 1; seq < layer_count[t][l]; seq++) send_chunk(t, l, seq);
            if (base < layer_count[t][l]) send_chunk(t, l, base);
          end
        end
      end
      if (unfinished == 0) return;
    end
    wait_idle();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        if (layer_count[t][l] > 0 && !model.event_seen[t][l]) begin
          fail($sformatf("transfer %0d layer %0d never completed", t, l));
        end
      end
    end
  endtask

  task automatic check_counters();
    apb_check(REG_CNT_ACCEPTED, '1, 32'(model.counter(0)));
    apb_check(REG_CNT_DUPLICATE, '1, 32'(model.counter(1)));
    apb_check(REG_CNT_REPORTED, '1, 32'(model.counter(2)));
    apb_check(REG_CNT_EVENTS, '1, 32'(model.counter(3)));
    apb_check(REG_CNT_NOC_ERRORS, '1, 32'(model.counter(4)));
  endtask

  task automatic wait_credits(int count, int limit);
    int waited;
    waited = 0;
    while (model.credits != count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.credits != count) begin
      fail($sformatf("transport holds %0d credits, expected %0d (%0d slots in use)", model.credits, count,
                     model.in_use));
    end
  endtask

  task automatic finish_test();
    recover_layers();
    wait_idle();
    check_counters();
    wait_credits(LANDING_SLOTS, 600);
    if (model.in_use != 0) fail($sformatf("%0d landing slots still in use", model.in_use));
    if (deferred.size() > 0) fail("resends still waiting for a slot");
  endtask

  // all three resets from their pins, then wait for the credits
  task automatic bring_up();
    if (crc32c_string("123456789") !== 32'hE3069283) fail("CRC-32C check value is wrong");
    checking = 0;
    core_rst_n = 0;
    net_rst_n = 0;
    preset_n = 0;
    u_noc.in_reset = 1;
    u_sink.in_reset = 1;
    #25;
    u_mac.armed = 1;
    #35;
    @(negedge pclk);
    preset_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    u_noc.in_reset = 0;
    u_sink.in_reset = 0;
    checking = 1;
    @(negedge net400_clk);
    net_rst_n = 1;
    wait_credits(LANDING_SLOTS, 3000);
    if (!u_mac.saw_init) fail("rx_credit_init was never high during reset");
    while (rx_rate_ack !== u_mac.rate_requested && core_cycle < 20000) @(negedge core_clk);
    if (rx_rate_ack !== u_mac.rate_requested) fail("rx_rate_ack never followed net_rate_sel after reset");
    apb_check(REG_ID, '1, BLOCK_ID);
    apb_check(REG_STATUS, 32'h1, 32'h0);
  endtask

  // The bench quiets its own core-side interfaces during a core reset, as the NoC shares it.
  task automatic core_reset_assert();
    u_noc.in_reset = 1;
    u_sink.in_reset = 1;
    checking = 0;
    core_rst_n = 0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    model.core_reset();
    u_mac.queue.delete();
    deferred.delete();
    for (int block = 0; block < 1024; block++) block_loaded[block] = 0;
    for (int t = 0; t < 4; t++) sender_generation[t] = 0;
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) layer_expected[t][l] = 0;
    end
    u_noc.in_reset = 0;
    u_sink.in_reset = 0;
    checking = 1;
  endtask

  // after a core reset every unfinished layer is sent again from its first chunk
  task automatic restart_layers();
    ensure_translator();
    expect_all();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        if (layer_count[t][l] > 0 && !model.event_seen[t][l]) send_layer(t, l);
      end
    end
  endtask

  // pause the stream in the middle of a chunk and wait until it stands
  task automatic pause_mid_chunk(int beats_into_chunk);
    int waited;
    u_mac.pause_inside = beats_into_chunk;
    waited = 0;
    while (!u_mac.pause && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    u_mac.pause_inside = -1;
    u_mac.pause = 1;
    core_cycles(8);
    if (!u_mac.in_chunk) fail("stream did not stop inside a chunk");
  endtask

  // 50 port-speed changes under traffic, between chunks and on each beat in turn
  task automatic rate_switch_run(int switch_count);
    int layers;
    int edge_headers [2];
    layers = 40;
    edge_headers = '{0, 0};
    first_block(1010);
    for (int l = 0; l < layers; l++) open_layer(0, l, 8);
    ensure_translator();
    expect_all();
    u_noc.latency_min = 24;
    u_noc.latency_max = 60;
    u_noc.b_random_order = 1;
    for (int l = 0; l < layers; l++) send_layer(0, l);
    for (int i = 0; i < switch_count; i++) begin
      longint sent;
      int switches_before;
      int waited;
      sent = u_mac.chunks_sent + longint'($urandom_range(3, 1));
      while (u_mac.chunks_sent < sent && u_mac.busy()) @(negedge core_clk);
      if (!u_mac.busy()) begin
        fail($sformatf("traffic ran out after %0d speed changes", i));
        break;
      end
      switches_before = u_mac.switches;
      if (i % 6 == 0) begin
        u_mac.switch_request = SWITCH_BETWEEN_CHUNKS;
      end else begin
        u_mac.switch_beat = i % 6 - 1;
        u_mac.switch_request = SWITCH_ON_BEAT;
      end
      waited = 0;
      while (u_mac.switches == switches_before && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      if (u_mac.switches == switches_before) begin
        fail($sformatf("speed change %0d was never acknowledged", i));
        break;
      end
      if (rx_rate_ack !== u_mac.rate_requested) fail("rx_rate_ack differs from the requested speed");
    end
    $display("FIGURE rate_switches %0d", u_mac.switches);
    finish_test();
    count_changing_edge_headers("changes under traffic", edge_headers);

    first_block(1012);
    change_at_waiting_header(0);
    change_at_waiting_header(1);
    count_changing_edge_headers("changes under a waiting header", edge_headers);
    changes_taken_back(24, 3);
    finish_test();
    count_changing_edge_headers("changes taken back", edge_headers);
    pulses_around_chunk_ends();
    finish_test();
    count_changing_edge_headers("pulses around a chunk's end", edge_headers);
    $display("rate changes meeting a waiting header: %0d", u_mac.waiting_header_changes);
    $display("rate changes taken back before rx_rate_ack: %0d", u_mac.taken_back_changes);
    $display("rate changes in pulses of net_rate_sel: %0d", u_mac.pulses);
    $display("rate changes at rx_rate_ack judged against the last beat before them: %0d, the nearest %0d edges after it",
             u_mac.ack_changes_judged, u_mac.ack_change_nearest);
    $display("headers raised with rx_tlast while a rate change was pending: %0d, %0d of them at the edge after another chunk's last beat",
             u_mac.pending_one_beat_chunks, u_mac.pending_one_beat_after_last);
    if (u_mac.waiting_header_changes == 0) fail("no rate change met a waiting header");
    if (u_mac.taken_back_changes == 0) fail("no rate change was taken back before rx_rate_ack followed");
    if (u_mac.changing_edge_headers[0] + u_mac.changing_edge_headers[1] == 0) begin
      fail("no header was raised at the edge where rx_rate_ack changed");
    end
    if (u_mac.ack_changes_judged == 0) fail("no change of rx_rate_ack was judged against a chunk's last beat");
    if (u_mac.pending_one_beat_chunks == 0) fail("no one-beat chunk was taken while a rate change was pending");
    if (u_mac.pending_one_beat_after_last == 0) begin
      fail("no one-beat chunk was taken while a rate change was pending at the edge after another chunk's last beat");
    end
  endtask

  // Such a header is the one that the block takes at the old rate after rx_rate_ack has changed.
  function automatic void count_changing_edge_headers(string step_name, ref int counted [2]);
    $display("headers raised at the edge where rx_rate_ack changed, %s: %0d at 400G, %0d at 200G", step_name,
             u_mac.changing_edge_headers[1] - counted[1], u_mac.changing_edge_headers[0] - counted[0]);
    counted = u_mac.changing_edge_headers;
  endfunction

  // until rx_rate_ack has equalled net_rate_sel for 32 net200_clk cycles
  task automatic wait_rate_settled(string what);
    int stable;
    int waited;
    stable = 0;
    waited = 0;
    while (stable < 32 && waited < 2000) begin
      @(negedge net200_clk);
      waited++;
      if (rx_rate_ack === u_mac.rate_requested) stable++;
      else stable = 0;
    end
    if (stable < 32) fail($sformatf("rx_rate_ack did not settle at net_rate_sel after %s", what));
  endtask

  // Payload failures fill the report path with rtx_ready low until a header waits, and the speed is
  // changed under that header. Its chunk must still be taken whole on its own clock and be reported with
  // its own fields.
  task automatic change_at_waiting_header(int layer);
    rtx_t planned[$];
    rtx_t none[$];
    chunk_t waiting;
    int first_report;
    int sent;
    int waited;

    open_layer(1, layer, 24);
    ensure_translator();
    expect_all();
    wait_idle();
    first_report = seen_reports.size();
    @(posedge core_clk);
    u_sink.rtx_ready_percent = 0;

    // failed chunks one at a time until a header waits
    sent = 0;
    while (u_mac.header_wait_steps < 8 && sent < 24) begin
      send_faulty(1, layer, sent, FAULT_PAYLOAD, 7 * sent + 600);
      planned.push_back(planned_report(RTX_PAYLOAD_CRC, 1, layer, sent, 0));
      sent++;
      waited = 0;
      while (u_mac.busy() && u_mac.header_wait_steps < 8 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (u_mac.header_wait_steps < 8) fail("no header waited behind the full report path");
    waiting = u_mac.current;

    u_mac.switch_request = SWITCH_WAITING_HEADER;
    waited = 0;
    while (u_mac.switch_request != 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_mac.switch_request != 0) fail("no speed change was made under the waiting header");

    // long enough for a switch, which must not take the waiting header on the new clock
    repeat (40) @(negedge net200_clk);
    $display("speed change to %0dG under the header of sequence %0d after %0d failed chunks, waited %0d cycles",
             u_mac.rate_requested ? 400 : 200, waiting.seq, sent - 1, u_mac.header_wait_steps);
    @(posedge core_clk);
    u_sink.rtx_ready_percent = 100;
    wait_rate_settled("a change under a waiting header");
    wait_idle();
    check_planned_reports(first_report, planned, none);
    for (int seq = sent; seq < 24; seq++) send_chunk(1, layer, seq);
    wait_idle();
    if (!model.event_seen[1][layer]) fail($sformatf("transfer 1 layer %0d did not complete", layer));
    wait_credits(LANDING_SLOTS, 600);
  endtask

  // Changes taken back, or made once more, one to six net200_clk cycles apart, while the MAC raises
  // headers whenever it may. Then pulses of net_rate_sel of one to four edges of the old clock from each
  // rate, each ending where the MAC has a header ready, so that some end at the edge where rx_rate_ack
  // changes.
  task automatic changes_taken_back(int trials, int pulse_rounds);
    int layer;
    int waited;
    layer = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int spacing[$];
      keep_traffic(layer);
      spacing.push_back(1 + (trial / 2) % 6);
      if (trial % 2 == 1) spacing.push_back($urandom_range(6, 1));
      repeat ($urandom_range(7)) @(negedge net400_clk);
      u_mac.change_repeatedly(spacing);
      waited = 0;
      while (u_mac.changes_pending && waited < 400) begin
        @(negedge net200_clk);
        waited++;
      end
      wait_rate_settled($sformatf("%0d changes", spacing.size() + 1));
    end

    for (int round = 0; round < pulse_rounds; round++) begin
      for (int rate = 1; rate >= 0; rate--) begin
        for (int width = 1; width <= 4; width++) begin
          keep_traffic(layer);
          settle_at_rate(rate);
          u_mac.pulse_rate(width);
          wait_pulse_end(width, rate);
          wait_rate_settled($sformatf("a pulse of %0d edges", width));
        end
      end
    end

    wait_idle();
    for (int l = 0; l < layer; l++) begin
      if (!model.event_seen[2][l]) fail($sformatf("transfer 2 layer %0d did not complete", l));
    end
    wait_credits(LANDING_SLOTS, 600);
  endtask

  task automatic settle_at_rate(int rate);
    int none[$];
    int waited;
    if (u_mac.rate_requested == rate) return;
    u_mac.change_repeatedly(none);
    waited = 0;
    while (u_mac.changes_pending && waited < 400) begin
      @(negedge net200_clk);
      waited++;
    end
    wait_rate_settled("a change ahead of a pulse");
  endtask

  task automatic wait_pulse_end(int width, int rate);
    int waited;
    waited = 0;
    while (u_mac.pulse_busy() && waited < 2000) begin
      @(negedge net200_clk);
      waited++;
    end
    if (u_mac.pulse_busy()) fail($sformatf("pulse of %0d edges at %0dG did not end", width, rate ? 400 : 200));
  endtask

  // A good chunk and a one-beat chunk right behind it, with a pulse of net_rate_sel of one to four edges
  // started on each beat of the good chunk in turn, from each rate. Where the pulse ends as the one-beat
  // chunk is raised, the parser's synchronized net_rate_sel still differs from rx_rate_ack at the edge
  // that takes it, the edge after the good chunk's last beat.
  task automatic pulses_around_chunk_ends();
    rtx_t planned[$];
    rtx_t none[$];
    int first_report;
    int seq;
    int waited;
    open_layer(3, 0, 40);
    ensure_translator();
    expect_all();
    wait_idle();
    first_report = seen_reports.size();
    seq = 0;
    for (int rate = 1; rate >= 0; rate--) begin
      settle_at_rate(rate);
      for (int width = 1; width <= 4; width++) begin
        for (int beat = 0; beat < 5; beat++) begin
          waited = 0;
          while ((u_mac.busy() || model.credits < 2) && waited < 2000) begin
            @(negedge core_clk);
            waited++;
          end
          if (u_mac.busy()) fail("the MAC did not go idle ahead of a pulse");
          u_mac.pulse_on_beat(beat, width);
          send_chunk(3, 0, seq);
          send_faulty(3, 0, seq, FAULT_SHORT, 1);
          planned.push_back(planned_report(RTX_LENGTH, 0, 0, 0, 0));
          seq++;
          wait_pulse_end(width, rate);
          wait_rate_settled($sformatf("a pulse of %0d edges from beat %0d", width, beat));
        end
      end
    end
    wait_idle();
    check_planned_reports(first_report, planned, none);
    if (!model.event_seen[3][0]) fail("transfer 3 layer 0 did not complete");
    wait_credits(LANDING_SLOTS, 600);
  endtask

  // at least one more layer queued
  task automatic keep_traffic(inout int layer, input int transfer = 2);
    if (u_mac.queue.size() < 32) begin
      open_layer(transfer, layer, 32);
      ensure_translator();
      expect_all();
      send_layer(transfer, layer);
      layer++;
    end
  endtask

`ifdef NET_CLOCK_ROOT
  // Every high and low phase at the outputs of the rate mux (0) and the net scan mux (1), from the first
  // rise of net_rst_n. A glitch in a simulation without delays shows as a phase of zero width.
  logic    mux_clock [2];
  string   mux_clock_name [2] = '{"rate mux clock", "net clock"};
  realtime mux_edge [2] = '{0.0, 0.0};
  realtime mux_rise [2] = '{0.0, 0.0};
  realtime shortest_high [2] = '{1.0e6, 1.0e6};
  realtime shortest_low [2] = '{1.0e6, 1.0e6};
  longint  phases [2] = '{0, 0};
  bit      edge_seen [2] = '{0, 0};
  bit      phases_wanted = 0;
  bit      measuring = 0;
  bit      clock_watched = 0;
  bit      clock_watched_on400 = 0;
  string   clock_watch_case;
  bit      clock_miss_seen [2] = '{0, 0};
  int      dropped_quiet [2] = '{0, 0};

  assign mux_clock[0] = `RATE_CLOCK_ROOT;
  assign mux_clock[1] = `NET_CLOCK_ROOT;

  always @(mux_clock[0]) phase_end(0);
  always @(mux_clock[1]) phase_end(1);

  always @(posedge net_rst_n) begin
    if (phases_wanted && !measuring) begin
      measuring = 1;
      for (int root = 0; root < 2; root++) check_known(root);
    end
  end

  // Each rise of the given port clock reaches both outputs, until the next net reset, wherever rx_tready or
  // rx_credit is high at it. Right after the reset the running side may drop one pulse while both are low,
  // which is counted.
  function automatic void watch_rate_clock(int rate, string watch_case);
    clock_watched = 1;
    clock_watched_on400 = rate == 1;
    clock_watch_case = watch_case;
  endfunction

  always @(negedge net400_clk) if (clock_watched && clock_watched_on400) check_rate_clock(1);
  always @(negedge net200_clk) if (clock_watched && !clock_watched_on400) check_rate_clock(0);

  function automatic void check_rate_clock(int rate);
    for (int root = 0; root < 2; root++) begin
      if (mux_rise[root] != u_mac.rise_time[rate] && !(rx_tready || rx_credit)) begin
        dropped_quiet[root]++;
      end else if (mux_rise[root] != u_mac.rise_time[rate] && !clock_miss_seen[root]) begin
        fail($sformatf("%s missed an edge of %s at %0.3f ns after a net reset with rx_tready or rx_credit high, %s",
                       mux_clock_name[root], rate ? "net400_clk" : "net200_clk", u_mac.rise_time[rate],
                       clock_watch_case));
        clock_miss_seen[root] = 1;
      end
    end
  endfunction

  function automatic void check_known(int root);
    if (mux_clock[root] !== 1'b0 && mux_clock[root] !== 1'b1) begin
      fail(root == 1 ? "net clock root unknown" : "rate mux clock unknown");
    end
  endfunction

  function automatic void phase_end(int root);
    realtime width;
    string level;
    if (measuring) begin
      if (mux_clock[root] !== 1'b0 && mux_clock[root] !== 1'b1) begin
        check_known(root);
      end else if (edge_seen[root]) begin
        width = $realtime - mux_edge[root];
        if (mux_clock[root] === 1'b0 && width < shortest_high[root]) shortest_high[root] = width;
        if (mux_clock[root] === 1'b1 && width < shortest_low[root]) shortest_low[root] = width;
        if (width < 0.6145) begin
          if (mux_clock[root] === 1'b0) level = "high";
          else level = "low";
          fail($sformatf("%s %s phase of %0.1f ps", mux_clock_name[root], level, width * 1000.0));
        end
        phases[root]++;
      end
      edge_seen[root] = 1;
    end
    mux_edge[root] = $realtime;
    if (mux_clock[root] === 1'b1) mux_rise[root] = $realtime;
  endfunction

  function automatic void phases_report();
    for (int root = 0; root < 2; root++) check_known(root);
    measuring = 0;
    $display("rate mux clock phases measured: %0d, shortest high %0.1f ps, shortest low %0.1f ps", phases[0],
             shortest_high[0] * 1000.0, shortest_low[0] * 1000.0);
    $display("net clock phases measured: %0d, shortest high %0.1f ps, shortest low %0.1f ps", phases[1],
             shortest_high[1] * 1000.0, shortest_low[1] * 1000.0);
    $display("port clock edges dropped after a net reset with rx_tready and rx_credit low: %0d at the rate mux, %0d at the net root",
             dropped_quiet[0], dropped_quiet[1]);
    if (phases[0] < 1000) fail("too few rate mux clock phases measured");
    if (phases[1] < 1000) fail("too few net clock phases measured");
  endfunction
`endif

  // Net resets under traffic, each with a pulse of net_rate_sel inside it, low pulses at 400G and then
  // high pulses at 200G. The widths step through 2.9 to 6.6 ns, alternating between the two rates.
  // Every chunk that a reset drops is sent again once the reset is over. The NoC takes few data beats,
  // so the landing buffer stays nearly full and a credit too many shows at once.
  int   reset_pulses [2] = '{0, 0};
  real  reset_pulse_shortest = 0.0;
  real  reset_pulse_longest = 0.0;
  int   reset_pulses_ending_after = 0;
  int   reset_pulses_ending_near = 0;
  int   reset_pulses_starting_near = 0;
  int   reset_chunks_resent = 0;

  task automatic resets_with_rate_pulses(int pulse_count);
    int first_layer;
    int layer;
    first_block(200);
    first_layer = 40;
    layer = first_layer;
    for (int rate = 1; rate >= 0; rate--) begin
      settle_at_rate(rate);
      u_noc.w_ready_percent = rate ? 25 : 10;
      for (int index = 0; 2 * index + 1 - rate < pulse_count; index++) begin
        real width;
        real lead;
        real trail;
        width = 2.9 + 3.7 * (2 * index + 1 - rate) / (pulse_count - 1);
        lead = pulse_distance(index / 4 % 3);
        trail = index % 4 == 0 ? -pulse_distance(0) - 0.7 * $urandom_range(1000) / 1000.0
                               : pulse_distance(index % 4 - 1);
        keep_traffic(layer, 0);
        net_reset_with_pulse(rate, width, lead, trail);
        if (errors >= 20) return;
      end
`ifdef NET_CLOCK_ROOT
      clock_watched = 0;
`endif
    end
    u_noc.w_ready_percent = 100;
    wait_idle();
    for (int l = first_layer; l < layer; l++) begin
      if (!model.event_seen[0][l]) fail($sformatf("transfer 0 layer %0d did not complete", l));
    end
    finish_test();

    $display("net resets under traffic: %0d, %0d of them in mid-chunk, %0d beats cut, %0d chunks sent again",
             reset_pulses[0] + reset_pulses[1], u_mac.reset_falls_in_chunk, u_mac.reset_beats_cut,
             reset_chunks_resent);
    $display("pulses of net_rate_sel inside a net reset: %0d, %0d low at 400G and %0d high at 200G, %0.3f to %0.3f ns wide",
             reset_pulses[0] + reset_pulses[1], reset_pulses[1], reset_pulses[0], reset_pulse_shortest,
             reset_pulse_longest);
    $display("pulses starting within 300 ps of the fall of net_rst_n: %0d, ending within 300 ps before its rise: %0d, ending after its rise: %0d",
             reset_pulses_starting_near, reset_pulses_ending_near, reset_pulses_ending_after);
    if (reset_pulses[1] == 0) fail("no low pulse of net_rate_sel inside a net reset at 400G");
    if (reset_pulses[0] == 0) fail("no high pulse of net_rate_sel inside a net reset at 200G");
    if (u_mac.reset_falls_in_chunk == 0) fail("no net reset fell in mid-chunk");
    if (u_mac.reset_beats_cut == 0) fail("no beat was taken after net_rst_n fell");
    if (reset_chunks_resent == 0) fail("no chunk was dropped by a net reset");
    if (reset_pulses_starting_near == 0) fail("no pulse started close to the fall of net_rst_n");
    if (reset_pulses_ending_near == 0) fail("no pulse ended close before the rise of net_rst_n");
    if (reset_pulses_ending_after == 0) fail("no pulse ended after the rise of net_rst_n");
  endtask

  // ns, from 10 to 300 ps, 0.3 to 1.5 ns or 1.5 to 4 ns
  function automatic real pulse_distance(int range);
    case (range)
      0: return $urandom_range(300, 10) / 1000.0;
      1: return $urandom_range(1500, 300) / 1000.0;
      default: return $urandom_range(4000, 1500) / 1000.0;
    endcase
  endfunction

  task automatic port_clock_rise(int rate);
    if (rate == 1) @(posedge net400_clk);
    else @(posedge net200_clk);
  endtask

  task automatic port_clock_fall(int rate);
    if (rate == 1) @(negedge net400_clk);
    else @(negedge net200_clk);
  endtask

  // A negative trail ends the pulse after net_rst_n has risen, while the reset synchronizer still holds
  // the rate mux on the pin. Up to 1 ns after the rise the parser still leaves reset at the pin's rate.
  task automatic net_reset_with_pulse(int rate, real width, real lead, real trail);
    int waited;
    int credits_before;
    int switches_before;
    longint sent;

    // at least one chunk since the last reset, and the reset some beats into the next one
    sent = u_mac.chunks_sent;
    waited = 0;
    while ((u_mac.chunks_sent == sent || !u_mac.in_chunk) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!u_mac.in_chunk) begin
      fail($sformatf("no chunk in flight ahead of a net reset at %0dG", rate ? 400 : 200));
      return;
    end
    repeat ($urandom_range(4)) port_clock_rise(rate);
    port_clock_rise(rate);
    #($urandom_range(rate ? 600 : 1160, 10) / 1000.0);
    switches_before = u_mac.switches;

    // reset with the pulse inside it
`ifdef NET_CLOCK_ROOT
    clock_watched = 0;
`endif
    net_rst_n = 0;
    u_mac.net_reset_fell();
    #(lead);
    u_mac.change_rate_in_reset();
    if (trail >= 0.0) begin
      #(width);
      u_mac.change_rate_in_reset();
      #(trail);
      net_rst_n = 1;
    end else begin
      #(width + trail);
      net_rst_n = 1;
      #(-trail);
      u_mac.change_rate_in_reset();
    end
    reset_pulses[rate]++;
    if (reset_pulse_shortest == 0.0 || width < reset_pulse_shortest) reset_pulse_shortest = width;
    if (width > reset_pulse_longest) reset_pulse_longest = width;
    if (lead <= 0.3) reset_pulses_starting_near++;
    if (trail < 0.0) reset_pulses_ending_after++;
    else if (trail <= 0.3) reset_pulses_ending_near++;

    // out of reset at the pin's rate, first credit on that rate's clock
    credits_before = u_mac.reset_credits;
    waited = 0;
    while (rx_credit_init !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    while (rx_credit_init !== 1'b0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (rx_credit_init !== 1'b0) begin
      fail("rx_credit_init did not rise and fall around a net reset");
      return;
    end
    if (rx_rate_ack !== u_mac.rate_requested) begin
      fail($sformatf("left a net reset with rx_rate_ack %b while net_rate_sel requests %b, pulse of %0.3f ns",
                     rx_rate_ack, u_mac.rate_requested, width));
    end
    while (u_mac.reset_dropped.size() > 0) begin
      u_mac.queue.push_front(u_mac.reset_dropped.pop_back());
      reset_chunks_resent++;
    end
`ifdef NET_CLOCK_ROOT
    if (trail < 0.0) begin
      watch_rate_clock(rate, $sformatf("pulse of %0.3f ns ending %0.3f ns after the rise of net_rst_n", width, -trail));
    end else begin
      watch_rate_clock(rate, $sformatf("pulse of %0.3f ns ending %0.3f ns before the rise of net_rst_n", width, trail));
    end
`endif
    waited = 0;
    while (u_mac.reset_credits == credits_before && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_mac.reset_credits == credits_before) begin
      fail("no credit returned after a net reset");
    end else if (!(rate ? u_mac.reset_credit_on400 : u_mac.reset_credit_on200)) begin
      fail($sformatf("first credit after a net reset at %0dG rose at an edge of the other clock", rate ? 400 : 200));
    end
    waited = 0;
    while (model.credits + model.in_use != LANDING_SLOTS && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.credits + model.in_use != LANDING_SLOTS) begin
      fail($sformatf("%0d credits held and %0d slots in use after a net reset", model.credits, model.in_use));
    end
    if (u_mac.switches != switches_before) fail("a rate switch followed a net reset");
  endtask
