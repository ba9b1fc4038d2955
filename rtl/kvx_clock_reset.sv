module kvx_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic net400_clk,
  input  logic net200_clk,
  input  logic net_rst_n,
  input  logic net_rate_sel,
  input  logic pclk,
  input  logic preset_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic net_sel400_req,
  output logic net_sel400_ack,
  output logic clk_core,
  output logic clk_net,
  output logic clk_apb,
  output logic rst_core,
  output logic rst_net,
  output logic rst_core_net,
  output logic rst_core_net_async,
  output logic rst_apb,
  output logic core_in_reset_apb
);

  logic clk_rate;
  logic rate_select;
  logic sel400_active;
  logic rst_net_async;
  logic unused_net_scan_active;
  logic unused_core_scan_active;
  logic unused_apb_scan_active;
  logic unused_core_async;
  logic unused_apb_async;
  logic unused_core_apb_async;
  logic net_scan_clear;
  logic core_scan_clear;
  logic apb_scan_clear;

  // net root
  // During a net reset the rate mux follows the MAC's pin, so the net clock runs at the requested rate and the
  // parser's request is defined before it leaves reset. The pin is kept until the parser itself leaves reset,
  // by which time its request, loaded from the synchronized pin, has caught up with a change late in the reset.
  assign rate_select = (rst_net_async | rst_net) ? net_rate_sel : net_sel400_req;

  kvx_clk_gmux u_rate_mux (
    .clk0        (net200_clk),
    .clk1        (net400_clk),
    .select      (rate_select),
    .clear1      (1'b0),
    .clk_out     (clk_rate),
    .clk1_active (sel400_active)
  );

  // scan side of each root off while its reset pin is low outside scan mode
  assign net_scan_clear = ~net_rst_n & ~scan_mode;

  kvx_clk_gmux u_net_scan_mux (
    .clk0        (clk_rate),
    .clk1        (scan_clk),
    .select      (scan_mode),
    .clear1      (net_scan_clear),
    .clk_out     (clk_net),
    .clk1_active (unused_net_scan_active)
  );

  kvx_sync u_sel400_sync (
    .clk (clk_net),
    .rst (1'b0),
    .d   (sel400_active),
    .q   (net_sel400_ack)
  );

  // core and apb roots
  assign core_scan_clear = ~core_rst_n & ~scan_mode;

  kvx_clk_gmux u_core_scan_mux (
    .clk0        (core_clk),
    .clk1        (scan_clk),
    .select      (scan_mode),
    .clear1      (core_scan_clear),
    .clk_out     (clk_core),
    .clk1_active (unused_core_scan_active)
  );

  assign apb_scan_clear = ~preset_n & ~scan_mode;

  kvx_clk_gmux u_apb_scan_mux (
    .clk0        (pclk),
    .clk1        (scan_clk),
    .select      (scan_mode),
    .clear1      (apb_scan_clear),
    .clk_out     (clk_apb),
    .clk1_active (unused_apb_scan_active)
  );

  // reset synchronizers
  kvx_rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_async (unused_core_async),
    .rst       (rst_core)
  );

  kvx_rst_sync u_net_rst (
    .clk       (clk_net),
    .rst_n     (net_rst_n),
    .rst_async (rst_net_async),
    .rst       (rst_net)
  );

  kvx_rst_sync u_core_net_rst (
    .clk       (clk_net),
    .rst_n     (core_rst_n),
    .rst_async (rst_core_net_async),
    .rst       (rst_core_net)
  );

  kvx_rst_sync u_apb_rst (
    .clk       (clk_apb),
    .rst_n     (preset_n),
    .rst_async (unused_apb_async),
    .rst       (rst_apb)
  );

  kvx_rst_sync u_core_apb_rst (
    .clk       (clk_apb),
    .rst_n     (core_rst_n),
    .rst_async (unused_core_apb_async),
    .rst       (core_in_reset_apb)
  );

endmodule
