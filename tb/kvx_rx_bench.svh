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

  real core_half_ns = 0.4444;
  real net400_high_ns = 0.615;
  real net400_low_ns = 0.616;
  real net200_high_ns = 1.176;
  real net200_low_ns = 1.177;
  bit  mac_clocks_run = 1;
  real watchdog_ns = 40000.0;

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
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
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
    forever #2.0 pclk = ~pclk;
  end

  initial begin
    #1.9;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) core_cycle++;

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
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
    apb_check(REG_CNT_ACCEPTED, '1, 32'(model.count_accepted));
    apb_check(REG_CNT_DUPLICATE, '1, 32'(model.count_duplicate));
    apb_check(REG_CNT_REPORTED, '1, 32'(model.count_reported));
    apb_check(REG_CNT_EVENTS, '1, 32'(model.count_events));
    apb_check(REG_CNT_NOC_ERRORS, '1, 32'(model.count_noc_errors));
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

  // 50 port-speed changes under traffic, every second one asked for in mid-chunk
  task automatic rate_switch_run(int switch_count);
    int layers;
    layers = 40;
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
      u_mac.switch_request = (i % 2 == 0) ? 1 : 2;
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
  endtask
