// The sign-off bench may not reach inside the design, so the RTL's clock mux outputs are measured only
// when KVX_CLOCK_PROBES is defined.
`ifdef KVX_CLOCK_PROBES
`define NET_CLOCK_ROOT dut.clk_net
`define RATE_CLOCK_ROOT dut.u_clock_reset.clk_rate
`endif

module kvx_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "kvx_rx_bench.svh"

  localparam int FULL_LATENCY = 4 * OUTSTANDING - 2;
  localparam int SLOW_LATENCY = 4 * OUTSTANDING + 16;

  string test_name = "workload";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model = new(OUTSTANDING);
    $display("test %s, OUTSTANDING %0d", test_name, OUTSTANDING);
    if (!(test_name inside {"workload", "throughput", "reset_net", "reset_core", "reset_apb", "crc", "window",
                            "slots", "noc", "readiness", "apb", "rate_switch"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  // one process a run keeps each one apart
  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "throughput") begin
      test_throughput();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_net") begin
      test_reset_net();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "crc") begin
      test_crc();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "window") begin
      test_window();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "slots") begin
      test_slots();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "noc") begin
      test_noc();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "readiness") begin
      test_readiness();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "apb") begin
      test_apb();
      end_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "rate_switch") begin
      set_watchdog(45000.0, 56250);
`ifdef NET_CLOCK_ROOT
      phases_wanted = 1;
`endif
      bring_up();
      rate_switch_run(50);
      resets_with_rate_pulses(208);
`ifdef NET_CLOCK_ROOT
      phases_report();
`endif
      end_run();
    end
  end

  // shared steps

  task automatic set_noc(int aw_percent, int w_percent, int latency_min, int latency_max);
    @(posedge core_clk);
    u_noc.aw_ready_percent = aw_percent;
    u_noc.w_ready_percent = w_percent;
    u_noc.latency_min = latency_min;
    u_noc.latency_max = latency_max;
  endtask

  task automatic wait_until_full();
    int waited;
    waited = 0;
    while ((model.credits > 0 || u_mac.in_chunk) && u_mac.queue.size() > 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(200);
    if (model.in_use != LANDING_SLOTS) fail($sformatf("landing buffer holds %0d chunks, not full", model.in_use));
  endtask

  task automatic wait_writes_issued(int count);
    int waited;
    waited = 0;
    while ((model.outstanding.size() < count || model.w_queue.size() > 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.outstanding.size() < count) fail($sformatf("only %0d of %0d writes issued", model.outstanding.size(), count));
  endtask

  task automatic make_parity(bit odd);
    if ((crossing_accesses % 2) != odd) apb_check(REG_WINDOW_SELECT, 32'h0, 32'h0);
  endtask

  function automatic int reports_of(logic [2:0] reason);
    int count;
    count = 0;
    foreach (seen_reports[i]) begin
      if (seen_reports[i].reason == reason) count++;
    end
    return count;
  endfunction

  // drain from a full buffer at the full-rate latency while the port keeps sending
  task automatic test_workload();
    longint cycles;
    int figure;
    int waited;
    set_watchdog(20000.0, 25000);
    bring_up();
    for (int l = 0; l < 20; l++) open_layer(0, l, 8);
    ensure_translator();
    expect_all();

    set_noc(0, 0, FULL_LATENCY, FULL_LATENCY);
    for (int l = 0; l < 20; l++) send_layer(0, l);
    wait_until_full();

    @(posedge core_clk);
    u_noc.aw_ready_percent = 100;
    u_noc.w_ready_percent = 100;
    u_noc.clear_ids();
    u_noc.start_measure();
    waited = 0;
    while (u_noc.measure_end < 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    cycles = u_noc.measure_end - u_noc.measure_start;
    if (u_noc.measure_end < 0 || cycles <= 0) begin
      fail("the landing buffer never ran empty after the release");
    end else begin
      figure = int'(1000 * u_noc.measure_beats / cycles);
      $display("drain: %0d W beats in %0d core cycles", u_noc.measure_beats, cycles);
      $display("drain: %0d entries taken, %0d reuses, shortest reuse %0d cycles after the response",
               u_noc.id_issued.size(), u_noc.reuses, u_noc.reuse_gap_min);
      $display("FIGURE noc_beats_per_kcycle %0d", figure);
    end

    finish_test();
    if (model.latency_samples == 0) fail("no event free of competing updates was seen");
    $display("events measured: %0d", model.latency_samples);
    $display("FIGURE event_latency_cycles %0d", model.latency_max);
  endtask

  // W beats over whole periods of the outstanding table at one latency, from two periods on
  task automatic measure_rate(input int latency, output int periods, output int cycles, output longint beats);
    int period;
    longint start_beats;
    period = latency + 2;
    periods = (8 * 4 * OUTSTANDING + period - 1) / period;
    cycles = periods * period;
    set_noc(100, 100, latency, latency);
    core_cycles(2 * period);
    @(posedge core_clk);
    u_noc.clear_ids();
    start_beats = u_noc.w_beats;
    repeat (cycles) @(posedge core_clk);
    beats = u_noc.w_beats - start_beats;
  endtask

  // the port runs faster than 400G here, so the buffer never empties
  task automatic test_throughput();
    int periods;
    int cycles;
    longint beats;
    int full_rate;
    int slow_rate;
    longint slow_expected;
    set_watchdog(20000.0, 25000);

    // The MAC clock runs at 0.6 of the core period, so five beats take three core cycles against the
    // four in which the core writes a chunk, and the rate measured is the design's at any core period.
    net400_high_ns = 0.3 * core_period_ns;
    net400_low_ns = 0.3 * core_period_ns;
    $display("port period %0.4f ns, a chunk every %0.2f core cycles", net400_high_ns + net400_low_ns,
             port_chunk_ns() / core_period_ns);
    bring_up();
    first_block(520);
    for (int l = 0; l < 28; l++) open_layer(1, l, OUTSTANDING);
    ensure_translator();
    set_noc(100, 100, FULL_LATENCY, FULL_LATENCY);
    for (int l = 0; l < 28; l++) send_layer(1, l);
    fork
      expect_all();
    join_none

    // full rate, with every entry taken again in the window
    while (u_noc.w_beats == 0) @(negedge core_clk);
    measure_rate(FULL_LATENCY, periods, cycles, beats);
    full_rate = int'(1000 * beats / cycles);
    $display("latency %0d: %0d W beats in %0d cycles, %0d entries taken, each again after %0d to %0d cycles",
             FULL_LATENCY, beats, cycles, u_noc.id_issued.size(), u_noc.reuse_interval_min, u_noc.reuse_interval_max);
    if (u_noc.ids_short_of(OUTSTANDING, 2) > 0) begin
      fail($sformatf("%0d of %0d entries not reused at latency %0d", u_noc.ids_short_of(OUTSTANDING, 2), OUTSTANDING,
                     FULL_LATENCY));
    end

    // The W stream repeats every L + 2 cycles, so whole periods hold exactly 4 x OUTSTANDING beats
    // each, whatever the window's phase. A period off by a cycle or two can still give that count
    // at some phases, so the period is also taken from each entry's reuse.
    measure_rate(SLOW_LATENCY, periods, cycles, beats);
    slow_rate = int'(1000 * beats / cycles);
    slow_expected = longint'(4 * OUTSTANDING * periods);
    $display("latency %0d: %0d W beats in %0d cycles (%0d periods), %0d computed", SLOW_LATENCY, beats, cycles, periods,
             slow_expected);
    $display("latency %0d: each entry taken again after %0d to %0d cycles", SLOW_LATENCY, u_noc.reuse_interval_min,
             u_noc.reuse_interval_max);
    if (u_mac.queue.size() == 0) fail("the port ran out of chunks during the measurement");

    $display("FIGURE steady_beats_per_kcycle_full %0d", full_rate);
    $display("FIGURE steady_beats_per_kcycle_slow %0d", slow_rate);
    if (full_rate < 990) fail($sformatf("steady rate %0d at latency %0d is below 990", full_rate, FULL_LATENCY));
    if (beats != slow_expected) begin
      fail($sformatf("%0d W beats in %0d cycles at latency %0d, expected %0d", beats, cycles, SLOW_LATENCY,
                     slow_expected));
    end
    if (u_noc.reuse_interval_min != SLOW_LATENCY + 2 || u_noc.reuse_interval_max != SLOW_LATENCY + 2) begin
      fail($sformatf("entries taken again after %0d to %0d cycles at latency %0d, expected %0d",
                     u_noc.reuse_interval_min, u_noc.reuse_interval_max, SLOW_LATENCY, SLOW_LATENCY + 2));
    end

    // stop the port and leave the layers it did not finish
    u_mac.queue.delete();
    set_noc(100, 100, 20, 20);
    wait_idle();
    for (int l = 0; l < 28; l++) begin
      if (!model.event_seen[1][l]) close_layer(1, l);
    end
    finish_test();
  endtask

  task automatic test_reset_net();
    logic [31:0] data;
    bit error;
    int accepted;
    set_watchdog(20000.0, 25000);
    bring_up();
    for (int l = 0; l < 6; l++) open_layer(0, l, 12);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 30, 30);

    // writes whose responses are held across the reset
    @(posedge core_clk);
    u_noc.b_hold = 1;
    send_layer(0, 0);
    wait_writes_issued(12);

    // five chunks landed and kept, the sixth cut after its header and two payload beats
    set_noc(0, 0, 30, 30);
    u_mac.pause_after_chunks = u_mac.chunks_sent + 5;
    u_mac.pause_inside = 3;
    send_layer(0, 1);
    while (!u_mac.pause) @(negedge core_clk);
    core_cycles(60);
    if (model.slot_queue.size() != 5) fail($sformatf("%0d chunks landed before the reset, not 5", model.slot_queue.size()));

    @(negedge net400_clk);
    net_rst_n = 0;
    repeat (4) @(negedge net400_clk);
    repeat (20) begin
      @(negedge net400_clk);
      if (rx_tready !== 1'b0 || rx_credit !== 1'b0 || rx_credit_init !== 1'b1) begin
        fail("stream outputs are not in their reset state during a net reset");
        break;
      end
    end

    // a beat, a write response and an APB access as soon as the reset ends
    @(negedge pclk);
    net_rst_n = 1;
    u_mac.pause = 0;
    u_noc.b_hold = 0;
    accepted = model.count_accepted;
    apb_raw(0, REG_CNT_ACCEPTED, 0, data, error, 400, 1);
    if (error) begin
      fail("APB read after the net reset failed");
    end else if (int'(data) < accepted || int'(data) > model.count_accepted) begin
      fail($sformatf("CNT_ACCEPTED %0d, expected %0d to %0d", data, accepted, model.count_accepted));
    end

    // The landed chunks still hold their slots, so the buffer fills with 27 more. A credit
    // returned for a kept slot shows as credits beyond the free slots.
    core_cycles(400);
    if (model.credits + model.in_use != LANDING_SLOTS || model.in_use < 5) begin
      fail($sformatf("%0d credits and %0d slots in use after the net reset", model.credits, model.in_use));
    end
    set_noc(100, 100, 30, 30);
    wait_idle();

    // reset again with the stream running
    for (int l = 2; l < 6; l++) send_layer(0, l);
    core_cycles(150);
    pause_mid_chunk(2);
    @(negedge net200_clk);
    net_rst_n = 0;
    #30;
    @(negedge net400_clk);
    net_rst_n = 1;
    u_mac.pause = 0;
    finish_test();
  endtask

  task automatic core_reset_checks();
    logic [31:0] data;
    bit error;
    repeat (6) @(negedge pclk);
    apb_check(REG_STATUS, '1, model.status(1));
    apb_raw(0, REG_CNT_ACCEPTED, 0, data, error);
    if (!error) fail("core register read during a core reset completed without PSLVERR");
    apb_raw(1, REG_CNT_EVENTS, 32'h0, data, error);
    if (!error) fail("counter write during a core reset completed without PSLVERR");
    repeat (4) @(negedge net400_clk);
    if (rx_tready !== 1'b0 || rx_credit_init !== 1'b1) fail("stream not held during a core reset");
  endtask

  task automatic wait_core_running();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 50);
    if (data[0] !== 1'b0) fail("STATUS still shows the core domain in reset");
  endtask

  // APB access at the first pclk edge after the reset, then accesses that would return stale data
  task automatic access_after_reset(bit core_side);
    logic [31:0] data;
    bit error;
    @(negedge pclk);
    if (core_side) core_reset_release();
    else preset_n = 1;
    crossing_accesses = 0;
    apb_raw(1, REG_XLAT_INDEX, 32'h1A5, data, error, 400, 1);
    wait_core_running();
    apb_read(REG_XLAT_INDEX, data);
    if (!error && data[8:0] !== 9'h1A5) fail("write in the first cycle after a reset was lost");
    if (error && data[8:0] === 9'h1A5) fail("refused write in the first cycle after a reset took effect");
    apb_write(REG_XLAT_INDEX, 32'h0C3);
    apb_check(REG_XLAT_INDEX, 32'h1FF, 32'h0C3);
    apb_write(REG_WINDOW_SELECT, 32'h27F);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h27F);
    apb_check(REG_XLAT_INDEX, 32'h1FF, 32'h0C3);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    set_watchdog(80000.0, 100000);
    bring_up();

    // core resets swept one core cycle at a time across the start of a register read, from three pclk
    // cycles before it to one after, and the read completes either way
    for (int step = -int'($floor(3 * pclk_period_ns / core_period_ns)); step <= core_cycles_of(pclk_period_ns);
         step++) begin
      logic [8:0] index;
      index = 9'(160 + step);
      wait_core_running();
      apb_write(REG_XLAT_INDEX, 32'(index));
      @(negedge pclk);
      fork
        begin
          #(3 * pclk_period_ns + step * core_period_ns);
          core_reset_assert();
        end
        begin
          #(3 * pclk_period_ns);
          apb_raw(0, REG_XLAT_INDEX, 0, data, error, 400, 1);
        end
      join
      if (!error && data[8:0] !== index) fail($sformatf("XLAT_INDEX reads %h across a core reset", data));
      #40;
      @(negedge pclk);
      core_reset_release();
    end
    wait_credits(LANDING_SLOTS, 2000);

    for (int l = 0; l < 4; l++) open_layer(1, l, 16);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 20, 80);
    u_noc.b_random_order = 1;

    // mid-chunk and mid-traffic, after an odd number of crossings
    for (int l = 0; l < 4; l++) send_layer(1, l);
    while (model.total_written < 20) @(negedge core_clk);
    pause_mid_chunk(2);
    make_parity(1);
    core_reset_assert();
    core_reset_checks();
    #40;
    access_after_reset(1);
    check_counters();
    wait_credits(LANDING_SLOTS, 2000);
    restart_layers();
    u_mac.pause = 0;
    recover_layers();

    // core reset while both MAC clocks are stopped, after an even number of crossings
    open_layer(1, 4, 16);
    ensure_translator();
    write_expect(1, 4, 16);
    set_noc(0, 0, 20, 80);
    for (int seq = 0; seq < 5; seq++) send_chunk(1, 4, seq);
    while (u_mac.busy()) @(negedge core_clk);
    core_cycles(60);
    if (model.slot_queue.size() != 5) fail($sformatf("%0d chunks landed, not 5", model.slot_queue.size()));
    u_mac.pause = 1;
    make_parity(0);
    mac_clocks_run = 0;
    #10;
    core_reset_assert();
    #40;
    @(negedge core_clk);
    core_reset_release();
    set_noc(100, 100, 20, 80);
    core_cycles(300);
    apb_check(REG_STATUS, '1, model.status(0));
    check_counters();
    u_mac.saw_init = 0;
    mac_clocks_run = 1;
    core_cycles(200);
    if (!u_mac.saw_init) fail("rx_credit_init not raised when the MAC clocks started after a core reset");
    wait_credits(LANDING_SLOTS, 2000);
    core_cycles(200);
    if (model.credits != LANDING_SLOTS) fail($sformatf("%0d credits after the core reset", model.credits));
    restart_layers();
    u_mac.pause = 0;
    recover_layers();

    // a core reset in the middle of an APB access
    fork
      apb_raw(0, REG_CNT_ACCEPTED, 0, data, error);
      begin
        wait (u_apb.in_access);
        #1;
        core_reset_assert();
      end
    join
    if (!error) fail("APB access interrupted by a core reset completed without PSLVERR");
    #40;
    access_after_reset(1);
    restart_layers();

    // a counter write that a core reset interrupts is refused, and the reset clears every counter
    open_layer(1, 5, 8);
    ensure_translator();
    write_expect(1, 5, 8);
    send_layer(1, 5);
    wait_idle();
    check_counters();
    if (model.counter(0) == 0) fail("no chunk counted ahead of the interrupted counter write");
    fork
      apb_raw(1, REG_CNT_ACCEPTED, 32'hFFFF_FFFF, data, error);
      begin
        wait (u_apb.in_access);
        #1;
        core_reset_assert();
      end
    join
    if (!error) fail("counter write interrupted by a core reset completed without PSLVERR");
    #40;
    access_after_reset(1);
    check_counters();
    open_layer(1, 6, 8);
    ensure_translator();
    write_expect(1, 6, 8);
    send_layer(1, 6);
    wait_idle();
    check_counters();

    // a core reset while XFER_START waits for a write of its transfer
    wait_idle();
    open_layer(2, 10, 1);
    ensure_translator();
    set_noc(0, 100, 20, 80);
    send_chunk(2, 10, 0);
    while (!u_noc.aw_seen_waiting) @(negedge core_clk);
    fork
      apb_raw(1, REG_XFER_START, 32'h102, data, error, 20000);
      begin
        wait (u_apb.in_access);
        repeat (20) @(negedge pclk);
        core_reset_assert();
      end
    join
    if (!error) fail("XFER_START cut by a core reset completed without PSLVERR");
    #40;
    set_noc(100, 100, 20, 80);
    access_after_reset(1);
    restart_layers();

    // a core reset while the handshake of a finished access returns to idle
    core_cycles(100);
    fork
      apb_check(REG_XLAT_INDEX, 32'h0, 32'h0);
      begin
        longint completed;
        completed = u_apb.completed_accesses;
        wait (u_apb.completed_accesses != completed);
        core_reset_assert();
      end
    join
    #40;
    access_after_reset(1);
    restart_layers();
    finish_test();

    // A counter write in the first cycle after a core reset, after odd and even numbers of
    // crossings, may be refused or may clear. The counters are zero either way, so only its
    // completion and the counts after it can be checked.
    for (int odd = 0; odd < 2; odd++) begin
      make_parity(odd);
      core_reset_assert();
      #40;
      @(negedge pclk);
      core_reset_release();
      crossing_accesses = 0;
      apb_raw(1, REG_CNT_ACCEPTED, 32'h0, data, error, 400, 1);
      if (error) $display("counter write in the first cycle after a core reset refused");
      else $display("counter write in the first cycle after a core reset completed");
      wait_core_running();
      check_counters();
    end

    start_after_reset();
    finish_test();
  endtask

  // XFER_START at times swept across the readiness sweep that follows a core reset. Zeroing
  // the 64 words of a transfer in the single-port readiness macro takes 64 core cycles, so a
  // start that completes sooner has not cleared its entries.
  task automatic start_after_reset();
    longint start_done;
    longint issued;
    int shortest;
    shortest = 1 << 30;
    for (int delay = 0; delay <= 296; delay += 8) begin
      core_reset_assert();
      #40;
      @(negedge core_clk);
      core_reset_release();
      wait_core_running();
      core_cycles(delay);
      issued = core_cycle;
      xfer_start(1, 1, start_done);
      if (int'(start_done - issued) < shortest) shortest = int'(start_done - issued);
      if (start_done - issued < 64) begin
        fail($sformatf("XFER_START %0d cycles after a core reset completed in %0d cycles", delay, start_done - issued));
      end
    end
    $display("shortest XFER_START after a core reset: %0d core cycles", shortest);

    // a start late in the sweep, then a layer of that transfer
    core_reset_assert();
    #40;
    @(negedge core_clk);
    core_reset_release();
    wait_core_running();
    core_cycles(200);
    xfer_start(1, 1, start_done);
    open_layer(1, 9, 4);
    ensure_translator();
    write_expect(1, 9, 4);
    set_noc(100, 100, 20, 40);
    send_layer(1, 9);
    wait_idle();
    if (!model.event_seen[1][9]) fail("layer 9 did not complete after a start late in the readiness sweep");
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    preset_n = 0;
    #40;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    longint beats;
    longint start_done;
    set_watchdog(30000.0, 37500);
    bring_up();
    first_block(900);
    for (int l = 0; l < 8; l++) open_layer(2, l, 16);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 20, 60);
    u_mac.gap_percent = 40;
    for (int l = 0; l < 8; l++) send_layer(2, l);
    core_cycles(100);

    // odd number of crossings, then the reset with traffic running
    make_parity(1);
    beats = u_noc.w_beats;
    apb_reset_pulse();
    access_after_reset(0);
    if (u_noc.w_beats == beats) fail("no NoC write while the APB side was in reset");

    // the reset cuts an access short
    apb_write(REG_WINDOW_SELECT, 32'h105);
    fork
      apb_raw(1, REG_WINDOW_SELECT, 32'h2B5, data, error);
      begin
        wait (u_apb.in_access);
        @(negedge pclk);
        u_apb.abort = 1;
        preset_n = 0;
      end
    join
    u_apb.abort = 0;
    #40;
    @(negedge pclk);
    preset_n = 1;
    crossing_accesses = 0;
    apb_raw(0, REG_WINDOW_SELECT, 0, data, error, 400, 1);
    if (!error && (data & 32'h37F) !== 32'h105 && (data & 32'h37F) !== 32'h235) begin
      fail($sformatf("WINDOW_SELECT reads %h", data));
    end
    apb_write(REG_WINDOW_SELECT, 32'h06A);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h06A);

    // even number of crossings
    make_parity(0);
    apb_reset_pulse();
    @(negedge pclk);
    preset_n = 1;
    crossing_accesses = 0;
    apb_raw(0, REG_ID, 0, data, error, 400, 1);
    if (!error && data !== BLOCK_ID) fail($sformatf("ID reads %h after the APB reset", data));
    apb_write(REG_XLAT_INDEX, 32'h111);
    apb_check(REG_XLAT_INDEX, 32'h1FF, 32'h111);
    u_mac.gap_percent = 0;

    // a pclk reset while XFER_START waits for a write of its transfer, which leaves the start
    // done or not, so it is issued again
    wait_idle();
    open_layer(3, 20, 1);
    ensure_translator();
    set_noc(0, 100, 30, 30);
    send_chunk(3, 20, 0);
    while (!u_noc.aw_seen_waiting) @(negedge core_clk);
    fork
      apb_raw(1, REG_XFER_START, 32'h103, data, error, 20000);
      begin
        wait (u_apb.in_access);
        repeat (30) @(negedge pclk);
        u_apb.abort = 1;
        preset_n = 0;
      end
    join
    u_apb.abort = 0;
    #40;
    @(negedge pclk);
    preset_n = 1;
    crossing_accesses = 0;
    apb_raw(0, REG_ID, 0, data, error, 400, 1);
    if (!error && data !== BLOCK_ID) fail($sformatf("ID reads %h after the APB reset", data));
    fork
      begin
        apb_raw(0, REG_XLAT_INDEX, 0, data, error, 20000);
        if (error || data[8:0] !== 9'h111) fail($sformatf("XLAT_INDEX reads %h after the cut start", data));
      end
      begin
        core_cycles(200);
        set_noc(100, 100, 20, 60);
      end
    join
    wait_idle();
    xfer_start(3, 1, start_done);
    finish_test();

    scan_core_access();

    scan_exit_parked();
  endtask

  // A read that a parked root must not complete. It is ended by an APB reset, the only way
  // APB allows an access to end without PREADY, and preset_n is left low.
  task automatic apb_stalled(logic [11:0] address, int cycles, string root);
    logic [31:0] data;
    bit error;
    bit completed;
    fork
      u_apb.access(0, address, 0, data, error, completed, 2 * cycles, 0);
      begin
        wait (u_apb.in_access);
        repeat (cycles) @(negedge pclk);
        u_apb.abort = 1;
        preset_n = 0;
      end
    join
    u_apb.abort = 0;
    if (completed) fail($sformatf("read of %h completed while the %s root was parked on scan_clk", address, root));
  endtask

  // The reset is held for 20 pclk cycles because the root has to return before the synchronous
  // resets can act.
  task automatic release_apb_reset();
    repeat (20) @(negedge pclk);
    preset_n = 1;
    repeat (8) @(negedge pclk);
    crossing_accesses = 0;
  endtask

  // The APB side runs on scan_clk as well here, while the APB master keeps to pclk. Each access is
  // followed by two scan_clk cycles, so that PREADY has fallen before the next setup phase.
  task automatic scan_apb_write(logic [11:0] address, logic [31:0] data);
    apb_write(address, data);
    repeat (2) @(negedge scan_clk);
  endtask

  task automatic scan_apb_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    apb_check(address, mask, expected);
    repeat (2) @(negedge scan_clk);
  endtask

  // core domain on a running scan_clk with scan_en low, then back on core_clk
  task automatic scan_core_access();
    wait_idle();
    apb_write(REG_WINDOW_SELECT, 32'h0D9);
    @(negedge scan_clk);
    scan_mode = 1;
    repeat (8) @(negedge scan_clk);

    // accesses that need the core side of the crossing
    scan_apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h0D9);
    scan_apb_write(REG_WINDOW_SELECT, 32'h362);
    scan_apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h362);

    // functional clocks, no reset
    @(negedge scan_clk);
    scan_mode = 0;
    repeat (8) @(negedge scan_clk);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h362);
    check_counters();

    // traffic after the return
    first_block(930);
    for (int l = 0; l < 3; l++) open_layer(1, l, 10);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 20, 60);
    for (int l = 0; l < 3; l++) send_layer(1, l);
    finish_test();
  endtask

  // scan_clk stops before scan_mode falls, which leaves every root parked until its own reset
  task automatic scan_exit_parked();
    logic ack;
    int waited;

    // every root on scan_clk, block idle
    wait_idle();
    scan_mode = 1;
    repeat (10) @(negedge scan_clk);

    // scan_clk parked low, then scan_mode falls
    scan_clock_runs = 0;
    #20;
    scan_mode = 0;
    repeat (10) @(negedge pclk);

    // APB root
    apb_stalled(REG_ID, 50, "APB");
    release_apb_reset();
    apb_check(REG_ID, '1, BLOCK_ID);
    apb_check(REG_STATUS, '1, model.status(0));

    // core root, the read ended by a second APB reset
    apb_stalled(REG_WINDOW_SELECT, 50, "core");
    release_apb_reset();
    apb_check(REG_ID, '1, BLOCK_ID);

    // net root, where a speed change is never acknowledged
    ack = rx_rate_ack;
    u_mac.switch_request = SWITCH_BETWEEN_CHUNKS;
    repeat (100) begin
      @(negedge net200_clk);
      if (rx_rate_ack !== ack) begin
        fail("rx_rate_ack changed while the net root was parked on scan_clk");
        break;
      end
    end
    if (net_rate_sel === ack) fail("the MAC did not request the speed change");

    // core and net resets with scan_mode low
    u_mac.saw_init = 0;
    core_reset_assert();
    net_rst_n = 0;
    #100;
    @(negedge core_clk);
    core_reset_release();
    @(negedge net400_clk);
    net_rst_n = 1;
    wait_credits(LANDING_SLOTS, 3000);
    if (!u_mac.saw_init) fail("rx_credit_init was never high during the net reset after the scan exit");
    waited = 0;
    while (rx_rate_ack !== u_mac.rate_requested && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (rx_rate_ack !== u_mac.rate_requested) fail("rx_rate_ack did not follow net_rate_sel after the net reset");
    wait_core_running();
    apb_write(REG_WINDOW_SELECT, 32'h1C6);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h1C6);
    scan_clock_runs = 1;

    // traffic on the returned roots
    first_block(920);
    for (int l = 0; l < 4; l++) open_layer(0, l, 12);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 20, 60);
    for (int l = 0; l < 4; l++) send_layer(0, l);
    finish_test();
  endtask

  task automatic test_crc();
    set_watchdog(30000.0, 37500);
    bring_up();
    first_block(700);
    open_layer(3, 0, 20);
    open_layer(3, 1, 12);
    open_layer(3, 2, 24);
    open_layer(3, 3, 24);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 16, 40);

    // one fault of each kind among good chunks
    for (int seq = 0; seq < 20; seq++) begin
      case (seq)
        2: send_faulty(3, 0, seq, FAULT_PAYLOAD, 100);
        4: send_faulty(3, 0, seq, FAULT_PAYLOAD, 2048 + 3);
        5: send_faulty(3, 0, seq, FAULT_HEADER, 5);
        7: send_faulty(3, 0, seq, FAULT_HEADER, 41);
        8: send_faulty(3, 0, seq, FAULT_HEADER, 70);
        9: send_faulty(3, 0, seq, FAULT_HEADER, 60);
        10: send_faulty(3, 0, seq, FAULT_HEADER, 52);
        11: send_faulty(3, 0, seq, FAULT_SHORT, 1);
        12: send_faulty(3, 0, seq, FAULT_SHORT, 2);
        13: send_faulty(3, 0, seq, FAULT_SHORT, 3);
        14: send_faulty(3, 0, seq, FAULT_SHORT, 4);
        15: send_faulty(3, 0, seq, FAULT_LONG, 0);
        default: send_chunk(3, 0, seq);
      endcase
    end
    wait_idle();
    if (reports_of(RTX_PAYLOAD_CRC) != 2 || reports_of(RTX_HEADER_CRC) != 5 || reports_of(RTX_LENGTH) != 5) begin
      fail($sformatf("reports: %0d payload, %0d header, %0d length", reports_of(RTX_PAYLOAD_CRC),
                     reports_of(RTX_HEADER_CRC), reports_of(RTX_LENGTH)));
    end

    // failures while reports are not taken, so the report FIFO fills
    @(posedge core_clk);
    u_sink.rtx_ready_percent = 0;
    for (int seq = 0; seq < 12; seq++) send_faulty(3, 1, seq, FAULT_PAYLOAD, 7 * seq + 600);
    core_cycles(800);
    @(posedge core_clk);
    u_sink.rtx_ready_percent = 100;
    wait_idle();
    if (reports_of(RTX_PAYLOAD_CRC) != 14) fail($sformatf("%0d payload reports, expected 14", reports_of(RTX_PAYLOAD_CRC)));

    // gaps in the stream and reports taken at random
    u_mac.gap_percent = 25;
    u_sink.rtx_ready_percent = 50;
    for (int seq = 0; seq < 24; seq++) begin
      if (seq % 7 == 3) send_faulty(3, 2, seq, FAULT_PAYLOAD, 37 * seq);
      else if (seq == 20) send_faulty(3, 2, seq, FAULT_HEADER, 16);
      else send_chunk(3, 2, seq);
    end
    send_layer_shuffled(3, 3);
    finish_test();

    report_fields();
    finish_test();
  endtask

  function automatic evt_t planned_event(int transfer, int layer, bit error);
    evt_t item;
    item.transfer = 2'(transfer);
    item.layer = 7'(layer);
    item.error = error;
    return item;
  endfunction

  // a chunk from a chosen sender block, since the block decides the lookup
  function automatic void send_from_block(int transfer, int layer, int seq, int block);
    chunk_t chunk;
    chunk = make_chunk(transfer, layer, seq);
    chunk.block = 10'(block);
    u_mac.send(chunk);
  endfunction

  // Each field bit is set in some report or event and clear in another, on every entry of the
  // report FIFO, the report queue and the event FIFO. Seven kinds of report taken in turn for
  // eight rounds put every kind on every entry of a queue of up to eight, wherever its pointer
  // starts, and events come in complementary pairs eight apart.
  task automatic report_fields();
    rtx_t net_planned[$];
    rtx_t core_planned[$];
    evt_t events_planned[$];
    int first_report;

    // pages with window bases 85 and 42, slot 0 of transfer 0 held by layer 96, single-chunk layers
    wait_idle();
    first_block(720);
    open_layer(3, 127, 86);
    open_layer(2, 42, 43);
    open_layer(0, 96, 2);
    for (int pair = 0; pair < 8; pair++) begin
      open_layer(0, 8 + pair, 1);
      open_layer(3, 119 - pair, 1);
      u_noc.error_response[{2'd3, 7'(119 - pair), 16'd0}] = pair[0] ? 2'b11 : 2'b10;
    end
    ensure_translator();
    expect_all();
    set_noc(100, 100, 8, 8);
    u_mac.gap_percent = 0;
    u_sink.rtx_ready_percent = 100;
    resend_on_report = 0;
    for (int seq = 0; seq < 85; seq++) send_chunk(3, 127, seq);
    for (int seq = 0; seq < 42; seq++) send_chunk(2, 42, seq);
    send_chunk(0, 96, 0);
    wait_idle();
    check_window(3, 127);
    check_window(2, 42);
    check_window(0, 32);

    // report rounds, the later ones with rtx_ready dropping
    first_report = seen_reports.size();
    for (int round = 0; round < 8; round++) begin
      @(posedge core_clk);
      u_sink.rtx_ready_percent = (round < 4) ? 100 : 40;

      send_faulty(3, 127, 16'hFFFF, FAULT_PAYLOAD, 2048 + round);
      net_planned.push_back(planned_report(RTX_PAYLOAD_CRC, 3, 127, 16'hFFFF, 0));
      send_from_block(3, 127, 16'h8054, 720);
      core_planned.push_back(planned_report(RTX_WINDOW, 3, 127, 16'h8054, 85));

      send_faulty(3, 127, 16'hFFFF, FAULT_HEADER, 40 + round);
      net_planned.push_back(planned_report(RTX_HEADER_CRC, 0, 0, 0, 0));
      send_from_block(3, 31, 16'hFFFF, 720);
      core_planned.push_back(planned_report(RTX_BUSY, 3, 31, 16'hFFFF, 0));

      send_faulty(1, 85, 16'h5555, FAULT_PAYLOAD, 300 * round + 11);
      net_planned.push_back(planned_report(RTX_PAYLOAD_CRC, 1, 85, 16'h5555, 0));
      send_from_block(2, 42, 16'h7FFF, 720);
      core_planned.push_back(planned_report(RTX_WINDOW, 2, 42, 16'h7FFF, 42));

      send_faulty(3, 127, 16'hFFFF, FAULT_SHORT, 1 + round % 4);
      net_planned.push_back(planned_report(RTX_LENGTH, 0, 0, 0, 0));
      send_from_block(1, 85, 16'h5555, 1021);
      core_planned.push_back(planned_report(RTX_LOOKUP, 1, 85, 16'h5555, 0));

      send_faulty(2, 42, 16'hAAAA, FAULT_PAYLOAD, 2048 + 31 - round);
      net_planned.push_back(planned_report(RTX_PAYLOAD_CRC, 2, 42, 16'hAAAA, 0));
      send_from_block(0, 32, 16'hAAAA, 720);
      core_planned.push_back(planned_report(RTX_BUSY, 0, 32, 16'hAAAA, 0));

      send_faulty(3, 127, 16'hFFFF, FAULT_LONG, 0);
      net_planned.push_back(planned_report(RTX_LENGTH, 0, 0, 0, 0));
      send_from_block(0, 64, 16'h0000, 720);
      core_planned.push_back(planned_report(RTX_BUSY, 0, 64, 16'h0000, 0));

      send_faulty(0, 96, 16'h0000, FAULT_PAYLOAD, 1500 + round);
      net_planned.push_back(planned_report(RTX_PAYLOAD_CRC, 0, 96, 16'h0000, 0));
      send_from_block(2, 42, 106, 720);
      core_planned.push_back(planned_report(RTX_WINDOW, 2, 42, 106, 42));

      // one past the window on each page is a duplicate, with no report
      if (round == 0) begin
        send_from_block(3, 127, 16'h8055, 720);
        send_from_block(2, 42, 16'h802A, 720);
      end
    end
    wait_idle(8000);
    @(posedge core_clk);
    u_sink.rtx_ready_percent = 100;
    check_planned_reports(first_report, net_planned, core_planned);

    // events, one at a time so that their order is known
    model.event_log.delete();
    for (int pair = 0; pair < 8; pair++) events_planned.push_back(planned_event(0, 8 + pair, 0));
    for (int pair = 0; pair < 8; pair++) events_planned.push_back(planned_event(3, 119 - pair, 1));
    foreach (events_planned[i]) begin
      int waited;
      send_chunk(events_planned[i].transfer, events_planned[i].layer, 0);
      waited = 0;
      while (!model.event_seen[events_planned[i].transfer][events_planned[i].layer] && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
    end
    wait_idle(4000);
    for (int i = 0; i < events_planned.size() || i < model.event_log.size(); i++) begin
      if (errors >= 20) break;
      if (i >= model.event_log.size()) begin
        fail($sformatf("event %0d missing: %s", i, event_text(events_planned[i])));
      end else if (i >= events_planned.size()) begin
        fail($sformatf("event %0d not planned: %s", i, event_text(model.event_log[i])));
      end else if (model.event_log[i] !== events_planned[i]) begin
        fail($sformatf("event %0d is %s, planned %s", i, event_text(model.event_log[i]), event_text(events_planned[i])));
      end
    end

    // the report pages complete
    send_chunk(3, 127, 85);
    send_chunk(2, 42, 42);
    send_chunk(0, 96, 1);
    wait_idle();
    resend_on_report = 1;
  endtask

  task automatic test_window();
    int order[$];
    int base;
    int first_report;
    rtx_t net_planned[$];
    rtx_t core_planned[$];
    set_watchdog(200000.0, 250000);
    bring_up();
    resend_on_report = 0;
    first_block(600);
    open_layer(0, 10, 64);
    open_layer(0, 11, 100);
    open_layer(0, 12, 200);
    open_layer(0, 13, 48);
    open_layer(0, 14, 63 * 64 / 2 + 63);
    open_layer(0, 15, 16384 + 128);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 16, 48);

    // any order inside the window
    send_layer_shuffled(0, 10);

    // overflow of the window while its base chunk is held back
    for (int seq = 0; seq < 10; seq++) begin
      if (seq != 3) send_chunk(0, 11, seq);
    end
    for (int seq = 64; seq <= 70; seq++) send_chunk(0, 11, seq);
    send_chunk(0, 11, 5);
    wait_idle();
    check_window(0, 11);
    if (reports_of(RTX_WINDOW) != 4) fail($sformatf("%0d window reports, expected 4", reports_of(RTX_WINDOW)));
    send_chunk(0, 11, 3);
    send_chunk(0, 11, 2);
    wait_idle();
    check_window(0, 11);

    // every dropped chunk is asked for again
    foreach (seen_reports[i]) begin
      if (seen_reports[i].reason == RTX_WINDOW) send_chunk(seen_reports[i].transfer, seen_reports[i].layer, seen_reports[i].seq);
    end
    for (int seq = 10; seq < 64; seq++) send_chunk(0, 11, seq);
    for (int seq = 71; seq < 100; seq++) send_chunk(0, 11, seq);
    wait_idle();

    // in-order stream on one page, admitted back to back after a stall, wrapping the arrival map
    set_noc(0, 0, 16, 48);
    send_layer(0, 12);
    wait_until_full();
    set_noc(100, 100, 16, 48);
    wait_idle();

    // reordering with duplicates mixed in
    for (int group = 0; group < 48; group += 16) begin
      order.delete();
      for (int seq = group; seq < group + 16; seq++) order.push_back(seq);
      for (int copy = 0; copy < 4; copy++) order.push_back(group + $urandom_range(15));
      order.shuffle();
      foreach (order[i]) send_chunk(0, 13, order[i]);
    end
    wait_idle();

    // long in-order page, reported at each power of two of its base from 128
    // The page ends at base 16,512 to stay within the 32,767 chunks that a layer may hold, so bit 15
    // of a reported base is never set.
    first_report = seen_reports.size();
    set_noc(100, 100, 8, 8);
    for (int seq = 0; seq < layer_count[0][15]; seq++) begin
      send_chunk(0, 15, seq);
      if (seq + 1 >= 128 && ((seq + 1) & seq) == 0) begin
        send_chunk(0, 15, seq + 1 + 64);
        core_planned.push_back(planned_report(RTX_WINDOW, 0, 15, seq + 1 + 64, seq + 1));
      end
    end
    wait_idle(2 * core_cycles_of(layer_count[0][15] * port_chunk_ns()));
    check_planned_reports(first_report, net_planned, core_planned);
    check_window(0, 15);
    if (!model.event_seen[0][15]) fail("layer 15 did not complete after its in-order stream");
    set_noc(100, 100, 16, 48);

    // runs of every length up to 63 closed at once by the chunk at the base
    base = 0;
    for (int run = 1; run < 64; run++) begin
      for (int seq = base + 1; seq <= base + run; seq++) send_chunk(0, 14, seq);
      send_chunk(0, 14, base);
      base += run + 1;
      if (base + 64 < layer_count[0][14]) send_chunk(0, 14, base + 64);
      wait_idle();
      check_window(0, 14);
    end
    if (!model.event_seen[0][14]) fail("layer 14 did not complete after its runs");
    resend_on_report = 1;
    finish_test();
  endtask

  task automatic test_slots();
    longint start_done;
    bit start_finished;
    longint responses;
    set_watchdog(150000.0, 187500);
    bring_up();
    first_block(1000);
    open_layer(1, 0, 20);
    open_layer(1, 32, 20);
    open_layer(1, 40, 10);
    open_layer(1, 41, 3);
    for (int l = 0; l < 40; l++) open_layer(2, l, 4);
    ensure_translator();
    expect_all();
    set_noc(100, 100, 16, 40);

    // a second layer on a held slot is refused as busy, and claims the slot with base 0 later
    for (int seq = 0; seq < 20; seq++) begin
      if (seq != 12) send_chunk(1, 0, seq);
    end
    send_chunk(1, 32, 0);
    wait_idle();
    if (reports_of(RTX_BUSY) != 1) fail("no busy report for a held slot");
    check_window(1, 32);
    check_window(1, 0);

    // window base of an unfinished layer
    for (int seq = 0; seq < 10; seq++) begin
      if (seq != 6) send_chunk(1, 40, seq);
    end
    wait_idle();
    check_window(1, 40);
    check_window(1, 72);
    send_chunk(1, 40, 6);
    send_chunk(1, 0, 12);
    while (!model.event_seen[1][0]) @(negedge core_clk);
    for (int seq = 1; seq < 20; seq++) send_chunk(1, 32, seq);
    wait_idle();
    if (!model.event_seen[1][32]) fail("layer 32 did not complete on the reused slot");

    // more than 32 layers of one transfer
    for (int l = 0; l < 32; l++) send_layer(2, l);
    wait_idle();
    for (int l = 32; l < 40; l++) send_layer(2, l);
    wait_idle();

    // late copies of finished layers
    for (int seq = 0; seq < 4; seq++) begin
      send_chunk(2, 3, seq);
      send_chunk(2, 35, seq);
    end
    send_chunk(1, 0, 5);
    wait_idle();
    check_counters();

    // the transfer ID used again under the other generation
    xfer_start(2, 1, start_done);
    open_layer(2, 3, 4);
    ensure_translator();
    write_expect(2, 3, 4);
    sender_generation[2] = 0;
    send_chunk(2, 3, 0);
    send_chunk(2, 3, 1);
    sender_generation[2] = 1;
    send_layer(2, 3);
    wait_idle();
    if (!model.event_seen[2][3]) fail("layer 3 of the reused transfer did not complete");

    // a stale chunk waits on AWREADY while the transfer is started again
    open_layer(3, 5, 4);
    ensure_translator();
    set_noc(0, 100, 30, 30);
    send_chunk(3, 5, 0);
    while (!u_noc.aw_seen_waiting) @(negedge core_clk);
    core_cycles(10);
    start_finished = 0;
    fork
      begin
        longint finish_cycle;
        xfer_start(3, 1, finish_cycle);
        start_done = finish_cycle;
        start_finished = 1;
      end
    join_none
    // chunks of another transfer land while admission is held for the start
    for (int seq = 0; seq < 3; seq++) send_chunk(1, 41, seq);
    core_cycles(300);
    if (start_finished) fail("XFER_START completed while a write of its transfer was outstanding");
    responses = u_noc.b_count;
    set_noc(100, 100, 30, 30);
    while (!start_finished) @(negedge core_clk);
    if (u_noc.b_count == responses || u_noc.last_b_cycle > start_done) fail("XFER_START completed before the stale write was counted");

    // the new use counts only its own chunks
    open_layer(3, 5, 2);
    ensure_translator();
    write_expect(3, 5, 2);
    sender_generation[3] = 0;
    send_chunk(3, 5, 1);
    sender_generation[3] = 1;
    send_chunk(3, 5, 0);
    send_chunk(3, 5, 1);
    wait_idle();
    if (!model.event_seen[3][5]) fail("layer 5 of the restarted transfer did not complete");

    hold_during_start();
    all_slots();
    drops_counted();
    late_chunks_at_completion();
    finish_test();
  endtask

  // counter values at the last check of a drop
  int counts_seen [5];

  task automatic read_counts(output int counts [5]);
    logic [31:0] data;
    for (int index = 0; index < 5; index++) begin
      apb_read(REG_CNT_ACCEPTED + 12'(4 * index), data);
      counts[index] = int'(data);
    end
  endtask

  // what one chunk added to the accepted, duplicate and reported counts, once traffic has drained
  task automatic check_drop(string what, int accepted, int duplicates, int reported);
    int counts [5];
    wait_idle();
    read_counts(counts);
    if (counts[0] - counts_seen[0] != accepted || counts[1] - counts_seen[1] != duplicates ||
        counts[2] - counts_seen[2] != reported) begin
      fail($sformatf("%s added %0d accepted, %0d duplicate and %0d reported, expected %0d, %0d and %0d", what,
                     counts[0] - counts_seen[0], counts[1] - counts_seen[1], counts[2] - counts_seen[2], accepted,
                     duplicates, reported));
    end
    counts_seen = counts;
    check_counters();
  endtask

  // Every chunk that the core side drops without a report counts in CNT_DUPLICATE, and nothing
  // else does. Reports are not answered here, so each chunk is seen alone.
  task automatic drops_counted();
    wait_idle();
    first_block(1008);
    open_layer(1, 80, 4);
    ensure_translator();
    write_expect(1, 80, 4);
    set_noc(100, 100, 16, 40);
    resend_on_report = 0;
    read_counts(counts_seen);

    // accepted, then a copy of it
    send_chunk(1, 80, 0);
    check_drop("an accepted chunk", 1, 0, 0);
    send_chunk(1, 80, 0);
    check_drop("a duplicate", 0, 1, 0);
    send_from_block(1, 80, 16'h8001, 1008);
    check_drop("a chunk half the sequence space from the base", 0, 1, 0);

    // reported drops, one of each reason
    send_chunk(1, 80, 1 + 64);
    check_drop("a chunk beyond the window", 0, 0, 1);
    send_from_block(1, 112, 0, 1008);
    check_drop("a chunk on a slot held by another layer", 0, 0, 1);
    send_from_block(1, 80, 1, 1022);
    check_drop("a chunk whose translator entry is not valid", 0, 0, 1);
    send_faulty(1, 80, 1, FAULT_PAYLOAD, 77);
    check_drop("a chunk with a payload CRC failure", 0, 0, 1);
    send_faulty(1, 80, 1, FAULT_HEADER, 12);
    check_drop("a chunk with a header CRC failure", 0, 0, 1);

    // a copy from the earlier use of the transfer ID
    sender_generation[1] = !sender_generation[1];
    send_chunk(1, 80, 1);
    sender_generation[1] = !sender_generation[1];
    check_drop("a chunk of the other generation", 0, 1, 0);
    check_window(1, 80);

    // the layer finishes, then a late copy of it and a late new sequence
    for (int seq = 1; seq < 4; seq++) send_chunk(1, 80, seq);
    check_drop("the rest of the layer", 3, 0, 0);
    if (!model.event_seen[1][80]) fail("layer 80 of transfer 1 did not complete");
    send_chunk(1, 80, 2);
    check_drop("a copy of a finished layer", 0, 1, 0);
    send_chunk(1, 80, 4);
    check_drop("a new sequence of a finished layer", 0, 1, 0);
    check_window(1, 80);
    resend_on_report = 1;
  endtask

  // Chunks of a layer wait behind held reports and then enter the tracker every four cycles,
  // while the layer's last response is released a cycle later on each pass. Each pass puts the
  // completion beside a different stage, and no chunk behind a dropped one may be written.
  // Every late chunk is either written or counted as a duplicate. A chunk beyond the window
  // follows the third late chunk, and is either reported or dropped and counted as a duplicate.
  // It can be reported only if the three before it were written, and once it is dropped no
  // chunk behind it may be written.
  task automatic late_chunks_at_completion();
    int passes_dropping;
    int passes_writing;
    int window_dropped;
    int window_reported;
    passes_dropping = 0;
    passes_writing = 0;
    window_dropped = 0;
    window_reported = 0;
    for (int pass = 0; pass < 8; pass++) open_layer(0, 64 + pass, 11);
    ensure_translator();
    open_layer_at(0, 100, 8, 1020 * 256);
    for (int pass = 0; pass < 8; pass++) write_expect(0, 64 + pass, 1);
    set_noc(100, 100, 16, 16);
    resend_on_report = 0;
    wait_idle();
    read_counts(counts_seen);

    for (int pass = 0; pass < 8; pass++) begin
      int layer;
      int counts [5];
      int accepted;
      int duplicates;
      int reported;
      bit window_sent_report;
      rtx_t window_report;
      string outcome;
      layer = 64 + pass;
      window_report = planned_report(RTX_WINDOW, 0, layer, 4 + 64, 4);
      @(posedge core_clk);
      u_noc.b_hold = 1;
      send_chunk(0, layer, 0);
      wait_writes_issued(1);
      model.race[0][layer] = 1;

      // lookup failures fill the report path, so that the chunks behind them wait
      @(posedge core_clk);
      u_sink.rtx_ready_percent = 0;
      for (int seq = 0; seq < 8; seq++) send_chunk(0, 100, seq);
      for (int seq = 1; seq < 11; seq++) begin
        send_chunk(0, layer, seq);
        if (seq == 3) send_from_block(0, layer, 4 + 64, layer_first[0][layer] / 256);
      end
      while (u_mac.busy()) @(negedge core_clk);
      core_cycles(60);

      @(posedge core_clk);
      u_sink.rtx_ready_percent = 100;
      repeat (16 + pass) @(posedge core_clk);
      u_noc.b_script.push_back(layer_key(0, layer));
      wait_responses();
      @(posedge core_clk);
      u_noc.b_hold = 0;
      core_cycles(200);
      model.resolve_optional();
      model.race[0][layer] = 0;

      // The model reports the window chunk, since it decides on landing. A report that never came
      // is taken as the drop of a chunk that met its layer's completion.
      window_sent_report = 1;
      foreach (model.core_reports[i]) begin
        if (model.core_reports[i] == window_report) begin
          model.core_reports.delete(i);
          model.count_duplicate++;
          window_sent_report = 0;
          break;
        end
      end
      wait_idle();
      check_window(0, layer);

      // the eight lookup failures are reported, and the late chunks split between the two counts
      check_counters();
      read_counts(counts);
      accepted = counts[0] - counts_seen[0];
      duplicates = counts[1] - counts_seen[1];
      reported = counts[2] - counts_seen[2];
      outcome = window_sent_report ? "reported" : "dropped";
      $display("pass %0d: %0d late chunks written, %0d dropped, the chunk beyond the window %s", pass,
               accepted - 1, duplicates, outcome);
      if (accepted + duplicates != 11 + !window_sent_report || accepted < 1 || reported != 8 + window_sent_report) begin
        fail($sformatf("pass %0d added %0d accepted, %0d duplicate and %0d reported for 12 chunks and 8 lookup failures",
                       pass, accepted, duplicates, reported));
      end
      if (window_sent_report && accepted - 1 < 3) begin
        fail($sformatf("pass %0d reported the chunk beyond the window after a late chunk ahead of it was dropped", pass));
      end
      if (!window_sent_report && accepted - 1 > 3) begin
        fail($sformatf("pass %0d wrote a late chunk behind the dropped chunk beyond the window", pass));
      end
      if (duplicates > 0) passes_dropping++;
      if (accepted > 1) passes_writing++;
      if (window_sent_report) window_reported++;
      else window_dropped++;
      counts_seen = counts;
    end
    close_layer(0, 100);
    resend_on_report = 1;
    $display("late chunks: %0d passes with drops, %0d with late writes", passes_dropping, passes_writing);
    $display("chunk beyond the window: reported in %0d passes, dropped in %0d", window_reported, window_dropped);
    if (passes_dropping == 0) fail("no pass dropped a late chunk, so the duplicate count of a completion went untested");
    if (window_dropped == 0) fail("no pass dropped the chunk beyond the window, so a report cut by a completion went untested");
  endtask

  // Admission stands still while a start waits for a response of its own transfer, so chunks
  // of another transfer that land meanwhile are written only after the start.
  task automatic hold_during_start();
    bit start_finished;
    longint aw_before;
    longint start_done;
    open_layer(3, 6, 1);
    open_layer(1, 42, 4);
    ensure_translator();
    write_expect(1, 42, 4);
    set_noc(100, 100, 20, 20);
    @(posedge core_clk);
    u_noc.b_hold = 1;
    send_chunk(3, 6, 0);
    wait_writes_issued(1);

    start_finished = 0;
    fork
      begin
        longint finish_cycle;
        xfer_start(3, !sender_generation[3], finish_cycle);
        start_finished = 1;
      end
    join_none
    core_cycles(100);
    aw_before = u_noc.aw_count;
    send_layer(1, 42);
    core_cycles(400);
    if (start_finished) fail("XFER_START completed while a response of its transfer was held");
    if (model.slot_queue.size() != 4) fail($sformatf("%0d chunks landed during the start, not 4", model.slot_queue.size()));
    if (u_noc.aw_count != aw_before) begin
      fail($sformatf("%0d chunks written while XFER_START held admission", u_noc.aw_count - aw_before));
    end

    @(posedge core_clk);
    u_noc.b_hold = 0;
    while (!start_finished) @(negedge core_clk);
    wait_idle();
    if (u_noc.aw_count != aw_before + 4) fail($sformatf("%0d chunks written after the start, not 4", u_noc.aw_count - aw_before));
    if (!model.event_seen[1][42]) fail("layer 42 of transfer 1 did not complete after the start");
  endtask

  // every tracker slot claimed, finished, copied late and reused by its layer 32 further on
  task automatic all_slots();
    longint start_done;
    wait_idle();
    for (int t = 0; t < 4; t++) xfer_start(t, !sender_generation[t], start_done);
    first_block(1004);
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) open_layer(t, l, 2);
    end
    for (int t = 0; t < 4; t++) begin
      for (int l = 32; l < 64; l++) open_layer(t, l, 1);
    end
    ensure_translator();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) write_expect(t, l, 2);
    end
    set_noc(100, 100, 16, 40);

    // first chunk of each layer, then a copy of it
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) send_chunk(t, l, 0);
    end
    wait_idle();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) check_window(t, l);
    end
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) send_chunk(t, l, 0);
    end
    wait_idle();

    // second chunks finish every layer
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) send_chunk(t, l, 1);
    end
    wait_idle();
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) begin
        if (!model.event_seen[t][l]) fail($sformatf("transfer %0d layer %0d did not complete", t, l));
        check_window(t, l);
      end
    end

    // late copies are dropped without a write or a report
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 32; l++) send_chunk(t, l, l % 2);
    end
    wait_idle();
    check_counters();

    // layers 32 to 63 on the freed slots
    for (int t = 0; t < 4; t++) begin
      for (int l = 32; l < 64; l++) write_expect(t, l, 1);
    end
    for (int t = 0; t < 4; t++) begin
      for (int l = 32; l < 64; l++) send_chunk(t, l, 0);
    end
    wait_idle();
    for (int t = 0; t < 4; t++) begin
      for (int l = 32; l < 64; l++) begin
        if (!model.event_seen[t][l]) fail($sformatf("transfer %0d layer %0d did not complete on its reused slot", t, l));
      end
    end
    check_window(2, 50);
    check_window(2, 18);
  endtask

  task automatic test_noc();
    int held_last;
    int waited;
    int fill_cycles;
    set_watchdog(40000.0, 50000);
    held_last = 6 + OUTSTANDING / 16;
    bring_up();
    first_block(800);
    for (int l = 0; l <= held_last + 1 + OUTSTANDING / 8; l++) open_layer(0, l, 16);
    for (int l = 0; l < 2 * (held_last - 5); l++) open_layer(1, l, 16);
    ensure_translator();
    expect_all();
    u_noc.error_response[{2'd0, 7'd3, 16'd7}] = 2'b10;
    u_noc.error_response[{2'd0, 7'd5, 16'd0}] = 2'b11;
    u_noc.error_response[{2'd0, 7'd5, 16'd15}] = 2'b10;
    u_noc.error_response[{2'd0, 7'd9, 16'd8}] = 2'b11;
    u_noc.exokay_percent = 20;
    u_noc.b_random_order = 1;
    u_noc.clear_ids();

    // address channel stalls
    set_noc(30, 100, 5, 300);
    for (int l = 0; l < 3; l++) send_layer(0, l);
    wait_idle();

    // data channel stalls
    set_noc(100, 25, 5, 300);
    for (int l = 3; l < 6; l++) send_layer(0, l);
    wait_idle();

    // responses held until the outstanding table is full, with 16 chunks more waiting
    set_noc(100, 100, 5, 40);
    @(posedge core_clk);
    u_noc.b_hold = 1;
    for (int l = 6; l <= held_last; l++) send_layer(0, l);
    waited = 0;
    while (model.outstanding.size() < OUTSTANDING && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(600);
    $display("writes outstanding with responses held: %0d", model.outstanding.size());
    if (model.outstanding.size() != OUTSTANDING) begin
      fail($sformatf("%0d writes outstanding with responses held, not %0d", model.outstanding.size(), OUTSTANDING));
    end
    @(posedge core_clk);
    u_noc.b_hold = 0;
    wait_idle();
    paired_allocations(held_last - 5);

    // Latencies longer than the time in which the port fills the table keep it full, so every entry is
    // taken again. That time is counted in core cycles from the port's own period.
    fill_cycles = core_cycles_of(OUTSTANDING * port_chunk_ns());
    set_noc(100, 100, fill_cycles + fill_cycles / 5, fill_cycles + 7 * fill_cycles / 10);
    for (int l = held_last + 2; l <= held_last + 1 + OUTSTANDING / 8; l++) send_layer(0, l);
    wait_idle();

    // everything at random
    set_noc(50, 50, 5, 120);
    u_sink.evt_ready_percent = 50;
    u_sink.rtx_ready_percent = 50;
    send_layer_shuffled(0, held_last + 1);
    finish_test();

    // every entry taken again and answered ahead of an older write
    $display("%0d entries taken, %0d reuses, %0d answered out of order", u_noc.id_issued.size(), u_noc.reuses,
             u_noc.id_overtaking.size());
    if (u_noc.ids_short_of(OUTSTANDING, 2) > 0) begin
      fail($sformatf("%0d entries not reused", u_noc.ids_short_of(OUTSTANDING, 2)));
    end
    if (u_noc.ids_in_order(OUTSTANDING) > 0) begin
      fail($sformatf("%0d entries never answered out of order", u_noc.ids_in_order(OUTSTANDING)));
    end
  endtask

  // AW handshakes in pairs on consecutive cycles while held responses fill the table, so that
  // entries are allocated in the cycle after the one before. The second pass starts with a
  // single handshake, which moves the pairs by one entry.
  task automatic paired_allocations(int layers);
    for (int pass = 0; pass < 2; pass++) begin
      int handshakes;
      int rounds;
      longint paired;
      set_noc(0, 100, 5, 40);
      paired = u_noc.aw_paired;
      @(posedge core_clk);
      u_noc.b_hold = 1;
      for (int l = pass * layers; l < (pass + 1) * layers; l++) send_layer(1, l);
      handshakes = 2 - pass;
      rounds = 0;
      while (model.outstanding.size() < OUTSTANDING && rounds < 2 * OUTSTANDING) begin
        core_cycles(40);
        @(posedge core_clk);
        u_noc.aw_ready_percent = 100;
        repeat (handshakes) @(posedge core_clk);
        u_noc.aw_ready_percent = 0;
        handshakes = 2;
        rounds++;
      end
      $display("pass %0d: %0d writes outstanding, %0d AW handshakes in the cycle after another", pass,
               model.outstanding.size(), u_noc.aw_paired - paired);
      if (model.outstanding.size() != OUTSTANDING) begin
        fail($sformatf("%0d writes outstanding after paired handshakes, not %0d", model.outstanding.size(),
                       OUTSTANDING));
      end
      @(posedge core_clk);
      u_noc.aw_ready_percent = 100;
      u_noc.b_hold = 0;
      wait_idle();
    end
  endtask

  task automatic scripted_responses(logic [10:0] script[$]);
    int count;
    longint responses;
    longint first_cycle;
    count = script.size();
    wait_writes_issued(count);
    @(posedge core_clk);
    responses = u_noc.b_count;
    first_cycle = -1;
    foreach (script[i]) u_noc.b_script.push_back(script[i]);
    while (u_noc.b_script.size() > 0 || u_noc.b_presenting) begin
      @(negedge core_clk);
      if (first_cycle < 0 && u_noc.b_count > responses) first_cycle = u_noc.last_b_cycle;
    end
    $display("%0d scripted write responses in %0d cycles", count, u_noc.last_b_cycle - first_cycle + 1);
    core_cycles(30);
  endtask

  function automatic logic [10:0] layer_key(int transfer, int layer);
    return {2'(transfer), 7'(layer), 2'b00};
  endfunction

  task automatic test_readiness();
    logic [10:0] script[$];
    set_watchdog(80000.0, 100000);
    bring_up();
    first_block(510);
    open_layer(0, 20, 3);
    open_layer(0, 21, 2);
    open_layer(0, 24, 3);
    open_layer(0, 25, 3);
    open_layer(0, 41, 2);
    open_layer(0, 26, 3);
    open_layer(0, 42, 2);
    open_layer(0, 28, 2);
    open_layer(0, 29, 2);
    for (int l = 30; l < 36; l++) open_layer(0, l, 1);
    open_layer(0, 47, 4);
    open_layer(0, 44, 4);
    open_layer(0, 46, 8);
    open_layer(0, 50, 1);
    ensure_translator();
    for (int l = 20; l < 48; l++) begin
      if (layer_count[0][l] > 0 && l != 44 && l != 46) write_expect(0, l, layer_count[0][l]);
    end
    set_noc(100, 100, 8, 8);
    @(posedge core_clk);
    u_noc.b_hold = 1;

    // A-B-A, both layers in one word
    send_layer(0, 20);
    send_layer(0, 21);
    script = '{layer_key(0, 20), layer_key(0, 21), layer_key(0, 20), layer_key(0, 21), layer_key(0, 20)};
    scripted_responses(script);

    // A-B-C-A, C in another word
    send_layer(0, 24);
    send_layer(0, 25);
    send_layer(0, 41);
    script = '{layer_key(0, 24), layer_key(0, 25), layer_key(0, 41), layer_key(0, 24), layer_key(0, 25),
               layer_key(0, 41), layer_key(0, 24), layer_key(0, 25)};
    scripted_responses(script);

    // A-B-A on two words
    send_layer(0, 26);
    send_layer(0, 42);
    script = '{layer_key(0, 26), layer_key(0, 42), layer_key(0, 26), layer_key(0, 42), layer_key(0, 26)};
    scripted_responses(script);

    // two layers of one word finish together while events are held
    @(posedge core_clk);
    u_sink.evt_ready_percent = 0;
    send_layer(0, 28);
    send_layer(0, 29);
    script = '{layer_key(0, 28), layer_key(0, 29), layer_key(0, 28), layer_key(0, 29)};
    scripted_responses(script);
    core_cycles(100);
    if (evt_valid !== 1'b1) fail("no event offered after two layers of one word finished");

    // more completions than the event queue holds
    for (int l = 30; l < 36; l++) send_layer(0, l);
    script.delete();
    for (int l = 30; l < 36; l++) script.push_back(layer_key(0, l));
    wait_writes_issued(6);
    @(posedge core_clk);
    foreach (script[i]) u_noc.b_script.push_back(script[i]);
    core_cycles(300);
    fork
      write_expect(0, 50, 1);
    join_none
    core_cycles(100);
    @(posedge core_clk);
    u_sink.evt_ready_percent = 100;
    while (u_noc.b_script.size() > 0 || u_noc.b_presenting) @(negedge core_clk);
    core_cycles(30);

    // back-to-back responses of one layer
    send_layer(0, 50);
    send_layer(0, 47);
    script = '{layer_key(0, 50), layer_key(0, 47), layer_key(0, 47), layer_key(0, 47), layer_key(0, 47)};
    scripted_responses(script);
    @(posedge core_clk);
    u_noc.b_hold = 0;
    wait_idle();

    // EXPECT written after every chunk is counted
    send_layer(0, 44);
    wait_idle();
    if (model.event_seen[0][44]) fail("event before EXPECT was written");
    write_expect(0, 44, 4);
    wait_idle();

    // EXPECT written while the responses arrive
    set_noc(100, 100, 20, 60);
    u_noc.b_random_order = 1;
    send_layer(0, 46);
    while (model.outstanding.size() < 3) @(negedge core_clk);
    write_expect(0, 46, 8);
    wait_idle();

    readiness_races();
    finish_test();
  endtask

  // one scripted response, taken at the next rising edge but one
  task automatic release_response(int transfer, int layer);
    @(posedge core_clk);
    u_noc.b_script.push_back(layer_key(transfer, layer));
  endtask

  task automatic wait_responses();
    while (u_noc.b_script.size() > 0 || u_noc.b_presenting) @(negedge core_clk);
  endtask

  // Two updates of one readiness word a few cycles apart, with nothing else in flight. An
  // EXPECT write and a response one cycle apart are the case that must wait for the older
  // write, and its cycle is only known within a few, so the offset is swept widely. The
  // write reaches the core about three pclk cycles after its access starts, and the sweep
  // runs to ten, with at most 64 offsets for the 128 layers of transfer 3.
  task automatic readiness_races();
    int offsets;
    offsets = core_cycles_of(10 * pclk_period_ns);
    if (offsets > 64) offsets = 64;
    first_block(514);
    for (int gap = 0; gap < 9; gap++) begin
      open_layer(1, gap, 2);
      open_layer(1, 20 + 2 * gap, 1);
      open_layer(1, 21 + 2 * gap, 1);
    end
    for (int offset = 0; offset < offsets; offset++) begin
      open_layer(2, offset, 1);
      open_layer(3, 2 * offset, 1);
      open_layer(3, 2 * offset + 1, 1);
    end
    ensure_translator();
    set_noc(100, 100, 8, 8);
    u_noc.b_random_order = 0;
    @(posedge core_clk);
    u_noc.b_hold = 1;

    // two responses, of one layer and of the two layers of a word
    for (int gap = 0; gap < 9; gap++) begin
      write_expect(1, gap, 2);
      send_layer(1, gap);
      wait_writes_issued(2);
      release_response(1, gap);
      repeat (gap) @(posedge core_clk);
      release_response(1, gap);
      wait_responses();

      write_expect(1, 20 + 2 * gap, 1);
      write_expect(1, 21 + 2 * gap, 1);
      send_layer(1, 20 + 2 * gap);
      send_layer(1, 21 + 2 * gap);
      wait_writes_issued(2);
      release_response(1, 20 + 2 * gap);
      repeat (gap) @(posedge core_clk);
      release_response(1, 21 + 2 * gap);
      wait_responses();
    end
    wait_idle();

    // an EXPECT write against a response of the same layer, then of the other layer
    for (int offset = 0; offset < offsets; offset++) begin
      send_layer(2, offset);
      wait_writes_issued(1);
      @(negedge pclk);
      fork
        write_expect(2, offset, 1);
        begin
          repeat (offset) @(posedge core_clk);
          release_response(2, offset);
        end
      join
      wait_responses();

      write_expect(3, 2 * offset, 1);
      send_layer(3, 2 * offset);
      send_layer(3, 2 * offset + 1);
      wait_writes_issued(2);
      @(negedge pclk);
      fork
        write_expect(3, 2 * offset + 1, 1);
        begin
          repeat (offset) @(posedge core_clk);
          release_response(3, 2 * offset);
        end
      join
      wait_responses();
      release_response(3, 2 * offset + 1);
      wait_responses();
    end
    core_cycles(40);
    @(posedge core_clk);
    u_noc.b_hold = 0;
    wait_idle();
    for (int t = 1; t < 4; t++) begin
      for (int l = 0; l < 128; l++) begin
        if (layer_count[t][l] > 0 && !model.event_seen[t][l]) fail($sformatf("transfer %0d layer %0d did not complete", t, l));
      end
    end
  endtask

  // The model at each counter's last clear. The clear takes effect between PSEL and PREADY, so the
  // part of the count that the block has surely reached is taken at PSEL and the whole count
  // after PREADY.
  int clear_reached [5];
  int clear_count [5];

  // called at a falling edge of pclk
  task automatic clear_counter(int index);
    logic [11:0] address;
    logic [31:0] unused;
    bit error;
    address = REG_CNT_ACCEPTED + 12'(4 * index);
    clear_reached[index] = model.counter_reached(index);
    apb_raw(1, address, 32'hFFFF_FFFF, unused, error, 400, 1);
    clear_count[index] = model.counter(index);
    if (error) fail($sformatf("clear of counter %h completed with PSLVERR", address));
  endtask

  task automatic check_cleared(input int index, output logic [31:0] data);
    logic [11:0] address;
    int low;
    int high;
    address = REG_CNT_ACCEPTED + 12'(4 * index);
    low = model.counter_reached(index) - clear_count[index];
    if (low < 0) low = 0;
    apb_read(address, data);
    high = model.counter(index) - clear_reached[index];
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("counter %h reads %0d after its clear, expected %0d to %0d", address, data, low, high));
    end
  endtask

  // the port where the events of a counter can be held back
  function automatic void hold_count(int index, bit hold);
    case (index)
      0, 1: begin
        u_noc.aw_ready_percent = hold ? 0 : 100;
        u_noc.w_ready_percent = hold ? 0 : 100;
      end
      2: u_sink.rtx_ready_percent = hold ? 0 : 100;
      3: u_sink.evt_ready_percent = hold ? 0 : 100;
      default: u_noc.b_hold = hold;
    endcase
  endfunction

  // A few chunks whose events reach one counter. A duplicate is decided at once unless a chunk
  // ahead of it waits for the held NoC, so the copies follow new chunks of their layer. A new
  // chunk also ends the batch, and its write shows that the copies before it were decided.
  function automatic void send_counted(int index, int step);
    case (index)
      0: for (int seq = 12 * step; seq < 12 * step + 12; seq++) send_chunk(2, 0, seq);
      1: begin
        for (int seq = 8 * step; seq < 8 * step + 7; seq++) send_chunk(2, 32, seq);
        for (int seq = 8 * step; seq < 8 * step + 7; seq++) send_chunk(2, 32, seq);
        send_chunk(2, 32, 8 * step + 7);
      end
      2: for (int seq = 4 * step; seq < 4 * step + 4; seq++) send_chunk(2, 100, seq);
      3: for (int l = 3 * step; l < 3 * step + 3; l++) send_chunk(3, l, 0);
      default: for (int seq = 4 * step; seq < 4 * step + 4; seq++) send_chunk(2, 101, seq);
    endcase
  endfunction

  // Each clear is made while the counter's events wait at a port. The port is opened from 14 core
  // cycles before PSEL to 13 after it, one cycle later at each clear, so that some count pulse falls
  // in the core cycle of the clear. PSEL rises three pclk cycles into the step. Each step starts
  // with the block idle, since at a long core period a batch is still draining when the next one
  // would be held, and the landing buffer would fill.
  task automatic clears_meeting_counts(int index);
    logic [31:0] data;
    int psel_cycles;
    psel_cycles = core_cycles_of(3 * pclk_period_ns);
    for (int step = 0; step < 28; step++) begin
      wait_idle();
      hold_count(index, 1);
      send_counted(index, step);
      while (u_mac.busy()) @(negedge core_clk);
      core_cycles(100);
      @(negedge pclk);
      fork
        begin
          repeat (3) @(negedge pclk);
          clear_counter(index);
        end
        begin
          core_cycles(psel_cycles - 14 + step);
          hold_count(index, 0);
        end
      join
      check_cleared(index, data);
    end

    // exact once the traffic has drained
    wait_idle();
    check_cleared(index, data);
    model.counter_cleared(index, int'(data));
  endtask

  task automatic test_apb();
    logic [11:0] unlisted [12];
    logic [31:0] entry0;
    logic [31:0] entry1;
    longint start_done;
    set_watchdog(80000.0, 100000);
    bring_up();

    // access rights, and the revision that names the duplicate count in force
    apb_check(REG_ID, '1, BLOCK_ID);
    apb_check(REG_STATUS, '1, model.status(0));
    apb_refused(1, REG_ID, 32'h0);
    apb_refused(1, REG_STATUS, 32'h1);
    apb_refused(1, REG_WINDOW_STATUS, 32'hFFFF);
    apb_write(REG_CNT_ACCEPTED, 32'h1234);
    apb_write(REG_CNT_DUPLICATE, 32'h1234);
    apb_write(REG_CNT_REPORTED, 32'h1234);
    apb_write(REG_CNT_EVENTS, 32'h1234);
    apb_write(REG_CNT_NOC_ERRORS, 32'h1234);
    apb_refused(0, REG_XFER_START, 32'h0);
    apb_refused(0, REG_XLAT_COMMIT, 32'h0);
    apb_refused(0, REG_EXPECT, 32'h0);
    unlisted = '{12'h008, 12'h00C, 12'h014, 12'h01C, 12'h034, 12'h03C, 12'h048, 12'h04C, 12'h064, 12'h100,
                 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_refused(0, unlisted[i], 32'h0);
      apb_refused(1, unlisted[i], 32'hFFFF_FFFF);
    end
    check_counters();

    // read back, with address bits 1:0 ignored
    apb_write(REG_XLAT_INDEX, 32'h1FF);
    apb_check(REG_XLAT_INDEX, 32'h1FF, 32'h1FF);
    apb_write(REG_XLAT_INDEX | 12'h3, 32'h155);
    apb_check(REG_XLAT_INDEX | 12'h1, 32'h1FF, 32'h155);
    apb_write(REG_XLAT_ENTRY0, 32'hDEAD_BEEF);
    apb_write(REG_XLAT_ENTRY1, 32'h1234_5678);
    apb_check(REG_XLAT_ENTRY0, '1, 32'hDEAD_BEEF);
    apb_check(REG_XLAT_ENTRY1, '1, 32'h1234_5678);
    apb_write(REG_WINDOW_SELECT, 32'h37F);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h37F);
    apb_write(REG_WINDOW_SELECT | 12'h2, 32'h0A5);
    apb_check(REG_WINDOW_SELECT, 32'h37F, 32'h0A5);

    // neighbouring entries loaded one at a time, each commit writing the whole word
    entry0 = {1'b1, frame_of(200)};
    entry1 = {1'b1, frame_of(201)};
    apb_write(REG_XLAT_INDEX, 32'd100);
    apb_write(REG_XLAT_ENTRY0, entry0);
    apb_write(REG_XLAT_ENTRY1, 32'h0);
    apb_write(REG_XLAT_COMMIT, 32'h0);
    model.on_xlat_commit(100, entry0, 32'h0);
    apb_write(REG_XLAT_ENTRY1, entry1);
    apb_write(REG_XLAT_COMMIT, 32'h1);
    model.on_xlat_commit(100, entry0, entry1);
    apb_check(REG_XLAT_ENTRY0, '1, entry0);
    entry0 = {1'b1, frame_of(802)};
    entry1 = {1'b1, frame_of(803)};
    apb_write(REG_XLAT_INDEX, 32'd401);
    apb_write(REG_XLAT_ENTRY0, 32'h0);
    apb_write(REG_XLAT_ENTRY1, entry1);
    apb_write(REG_XLAT_COMMIT, 32'h0);
    model.on_xlat_commit(401, 32'h0, entry1);
    apb_write(REG_XLAT_ENTRY0, entry0);
    apb_write(REG_XLAT_COMMIT, 32'h0);
    model.on_xlat_commit(401, entry0, entry1);
    for (int block = 200; block < 202; block++) block_loaded[block] = 1;
    for (int block = 802; block < 804; block++) block_loaded[block] = 1;
    open_layer_at(1, 1, 4, 200 * 256);
    open_layer_at(1, 2, 4, 201 * 256);
    open_layer_at(1, 3, 4, 802 * 256);
    open_layer_at(1, 4, 4, 803 * 256);
    expect_all();
    set_noc(100, 100, 16, 40);
    for (int l = 1; l < 5; l++) send_layer(1, l);
    wait_idle();
    for (int l = 1; l < 5; l++) begin
      if (!model.event_seen[1][l]) fail($sformatf("layer %0d on a neighbouring translator entry did not complete", l));
    end

    // lookup failures, then the entry is loaded and the chunks resent
    open_layer_at(1, 5, 4, 1023 * 256);
    write_expect(1, 5, 4);
    send_layer(1, 5);
    wait_idle();
    if (reports_of(RTX_LOOKUP) != 4) fail($sformatf("%0d lookup reports, expected 4", reports_of(RTX_LOOKUP)));
    load_word(511, {1'b1, frame_of(1022)}, {1'b1, frame_of(1023)});
    send_layer(1, 5);
    wait_idle();

    // EXPECT loads while responses of the layer arrive
    first_block(40);
    open_layer(1, 6, 24);
    open_layer(1, 7, 4);
    ensure_translator();
    set_noc(100, 100, 30, 80);
    u_noc.b_random_order = 1;
    send_layer(1, 6);
    while (model.outstanding.size() < 4) @(negedge core_clk);
    write_expect(1, 6, 24);
    write_expect(1, 7, 4);
    send_layer(1, 7);
    wait_idle();
    check_window(1, 7);
    check_counters();

    // new generation and cleared done bits after XFER_START
    xfer_start(1, 1, start_done);
    open_layer(1, 7, 4);
    ensure_translator();
    write_expect(1, 7, 4);
    sender_generation[1] = 0;
    send_chunk(1, 7, 2);
    sender_generation[1] = 1;
    send_layer(1, 7);
    wait_idle();
    check_window(1, 7);

    // counters cleared under traffic
    set_noc(100, 100, 16, 24);
    first_block(600);
    open_layer(2, 0, 336);
    open_layer(2, 32, 224);
    open_layer(2, 101, 112);
    for (int l = 0; l < 84; l++) open_layer(3, l, 1);
    for (int seq = 0; seq < 112; seq++) u_noc.error_response[{2'd2, 7'd101, 16'(seq)}] = 2'b10;
    ensure_translator();
    expect_all();
    open_layer_at(2, 100, 112, 700 * 256);
    for (int index = 0; index < 5; index++) clears_meeting_counts(index);
    close_layer(2, 100);
    finish_test();
  endtask

endmodule
