module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  // functional inputs idle, with every ready high
  logic         rx_tvalid = 0;
  logic [511:0] rx_tdata = '0;
  logic         rx_tlast = 0;
  logic         noc_awready = 1;
  logic         noc_wready = 1;
  logic         noc_bvalid = 0;
  logic [7:0]   noc_bid = '0;
  logic [1:0]   noc_bresp = '0;
  logic         evt_ready = 1;
  logic         rtx_ready = 1;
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

  // clocks at their own phases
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

  // control outputs, sampled between the edges of every clock
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"rx_tready", "rx_credit", "rx_credit_init", "rx_rate_ack",
                                        "noc_awvalid", "noc_wvalid", "noc_bready", "evt_valid", "rtx_valid",
                                        "apb_pready", "apb_pslverr"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {rx_tready, rx_credit, rx_credit_init, rx_rate_ack, noc_awvalid, noc_wvalid, noc_bready,
                     evt_valid, rtx_valid, apb_pready, apb_pslverr};

  bit checking = 0;
  string phase = "power-up";
  int samples = 0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];

  always @(negedge core_clk or negedge net400_clk or negedge net200_clk or negedge pclk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (controls[OUTPUTS - 1 - index] !== 1'b0 && controls[OUTPUTS - 1 - index] !== 1'b1) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            first_phase[index] = phase;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // credits returned, to show that the design leaves reset at all
  int credits = 0;

  always @(negedge net400_clk) begin
    if (checking && rx_credit === 1'b1) credits++;
  end

  // each reset held 40 pclk cycles, then 100 cycles of running
  task automatic apply(string name, ref logic reset_n);
    phase = {name, " asserted"};
    reset_n = 0;
    #160;
    phase = {name, " released"};
    reset_n = 1;
    #400;
  endtask

  initial begin
    int failures;

    // All three together from power-up. Sampling starts 20 pclk cycles into the first reset, once it
    // has passed every synchronizer, and goes on through every later reset.
    #80;
    checking = 1;
    phase = "all asserted";
    #80;
    core_rst_n = 1;
    net_rst_n = 1;
    preset_n = 1;
    phase = "all released";
    #400;

    // each reset alone, the other domains running
    apply("core_rst_n", core_rst_n);
    apply("net_rst_n", net_rst_n);
    apply("preset_n", preset_n);
    checking = 0;

    // every unknown output with the first time and phase it was seen
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("%s unknown in %0d samples, first at %0.3f ns (%s)", NAMES[index], unknown_samples[index],
                 first_unknown[index], first_phase[index]);
        failures++;
      end
    end
    $display("%0d samples of %0d control outputs from %0.0f ns to %0.0f ns", samples, OUTPUTS, 80.0, $realtime);
    $display("FIGURE reset_x_credits %0d", credits);
    if (samples < 1000) begin
      $error("RESET X FAIL: only %0d samples", samples);
    end else if (credits == 0) begin
      $error("RESET X FAIL: no credit returned after any reset");
    end else if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d outputs unknown", failures);
    end
    $finish;
  end

endmodule
