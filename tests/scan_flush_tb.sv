module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = MARKER_BITS + 4 * ((LONGEST + 3) / 4);
  localparam int SHIFTS = PATTERN_BITS + LONGEST + 8;

  // clocks, resets and mode pins
  logic core_clk = 0;
  logic net400_clk = 0;
  logic net200_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic net_rst_n = 0;
  logic preset_n = 0;
  logic net_rate_sel = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs held idle
  logic         rx_tvalid = 0;
  logic [511:0] rx_tdata = '0;
  logic         rx_tlast = 0;
  logic         noc_awready = 0;
  logic         noc_wready = 0;
  logic         noc_bvalid = 0;
  logic [7:0]   noc_bid = '0;
  logic [1:0]   noc_bresp = '0;
  logic         evt_ready = 0;
  logic         rtx_ready = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // functional outputs
  logic         rx_tready;
  logic         rx_credit;
  logic         rx_credit_init;
  logic         rx_rate_ack;
  logic         noc_awvalid;
  logic [7:0]   noc_awid;
  logic [46:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic [2:0]   noc_awsize;
  logic [1:0]   noc_awburst;
  logic         noc_wvalid;
  logic [511:0] noc_wdata;
  logic [63:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bready;
  logic         evt_valid;
  logic [1:0]   evt_transfer;
  logic [6:0]   evt_layer;
  logic         evt_error;
  logic         rtx_valid;
  logic [2:0]   rtx_reason;
  logic [1:0]   rtx_transfer;
  logic [6:0]   rtx_layer;
  logic [15:0]  rtx_sequence;
  logic [15:0]  rtx_base;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  kvx_rx dut (.*);

  // functional clocks keep running in shift
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) $fatal(1, "no core period given (+period_ns)");
    $display("core period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever begin
      net400_clk = 1;
      #0.615 net400_clk = 0;
      #0.616;
    end
  end

  initial begin
    #0.7;
    forever begin
      net200_clk = 1;
      #1.176 net200_clk = 0;
      #1.177;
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

  // per-chain marker, then 0011 repeated
  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] marker;
    marker = {8'b1110_0100, 4'(chain), ~4'(chain)};
    if (position < MARKER_BITS) return marker[MARKER_BITS - 1 - position];
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  function automatic logic input_bit(int chain, int shift);
    if (shift < PATTERN_BITS) return pattern_bit(chain, shift);
    return ((shift - MARKER_BITS) % 4) >= 2;
  endfunction

  logic observed [CHAINS][SHIFTS];
  logic reset_level;

  // first shift count at which the whole pattern is seen, in either polarity
  function automatic int find_pattern(int chain, output bit inverted);
    for (int offset = 0; offset + PATTERN_BITS <= SHIFTS; offset++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int position = 0; position < PATTERN_BITS && match; position++) begin
          if (observed[chain][offset + position] !== (pattern_bit(chain, position) ^ polarity[0])) match = 0;
        end
        if (match) begin
          inverted = polarity[0];
          return offset;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    int errors;
    int shortest;
    int longest;

    // reset pins during shift, high unless +reset_pins=0
    if (!$value$plusargs("reset_pins=%b", reset_level)) reset_level = 1'b1;

    // functional reset with scan_mode low clears the scan side of every clock mux
    #200;
    core_rst_n = 1;
    net_rst_n = 1;
    preset_n = 1;
    #200;

    // the muxes move to scan_clk only while the functional clocks run
    scan_mode = 1;
    #50;
    core_rst_n = reset_level;
    net_rst_n = reset_level;
    preset_n = reset_level;
    #150;
    @(negedge scan_clk);
    scan_en = 1;
    repeat (2) @(negedge scan_clk);

    // shift, sampling each output before the next bit goes in
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = input_bit(chain, shift);
      end
    end

    // compare every chain with the netlist's length and inversion
    errors = 0;
    shortest = 0;
    longest = 0;
    $display("chain  expected  measured  inverted");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int measured;
      measured = find_pattern(chain, inverted);
      $display("%5d  %8d  %8d  %8d", chain, CHAIN_LENGTH[chain], measured, inverted);
      if (measured < 0) begin
        $display("chain %0d: pattern never came out of scan_out[%0d]", chain, chain);
        errors++;
      end else if (measured != CHAIN_LENGTH[chain] || inverted != CHAIN_INVERTS[chain]) begin
        $display("chain %0d: %0d shifts, inverted %0d, netlist gives %0d shifts, inverted %0d", chain, measured,
                 inverted, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
        errors++;
      end
      if (measured >= 0 && (shortest == 0 || measured < shortest)) shortest = measured;
      if (measured > longest) longest = measured;
    end

    $display("FIGURE scan_chain_shortest %0d", shortest);
    $display("FIGURE scan_chain_longest %0d", longest);
    $display("%0d shifts at 100 MHz, reset pins at %b", SHIFTS, reset_level);
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("SCAN FLUSH FAIL: %0d chains", errors);
    end
    $finish;
  end

endmodule
