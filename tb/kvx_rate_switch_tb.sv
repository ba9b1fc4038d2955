// A netlist that renames the root net gives its driver pin here, for example
// +define+NET_CLOCK_ROOT="dut.\u_clock_reset.u_net_scan_mux.u_merge .Y"
`ifndef NET_CLOCK_ROOT
`define NET_CLOCK_ROOT dut.clk_net
`endif

module kvx_rate_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "kvx_rx_bench.svh"

  // The one probe into the design measures every pulse at the net clock root. A glitch in a
  // simulation without delays shows as a pulse of zero width.
  logic net_root;

  assign net_root = `NET_CLOCK_ROOT;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e6;
  realtime shortest_low = 1.0e6;
  longint  pulses = 0;
  bit      measuring = 0;
  bit      edge_seen = 0;

  always @(net_root) begin
    realtime width;
    if (measuring) begin
      if (net_root !== 1'b0 && net_root !== 1'b1) begin
        fail("net clock root unknown");
      end else if (edge_seen) begin
        width = $realtime - last_edge;
        if (net_root === 1'b0 && width < shortest_high) shortest_high = width;
        if (net_root === 1'b1 && width < shortest_low) shortest_low = width;
        if (width < 0.6145) begin
          fail($sformatf("net clock %s phase of %0.1f ps", net_root === 1'b0 ? "high" : "low", width * 1000.0));
        end
        pulses++;
      end
      edge_seen = 1;
    end
    last_edge = $realtime;
  end

  initial begin
    model = new(OUTSTANDING);
    set_watchdog(30000.0, 37500);
    bring_up();
    measuring = 1;
    rate_switch_run(50);
    measuring = 0;
    $display("net clock phases measured: %0d, shortest high %0.1f ps, shortest low %0.1f ps", pulses,
             shortest_high * 1000.0, shortest_low * 1000.0);
    if (pulses < 1000) fail("too few net clock phases measured");
    $display("FIGURE net_clock_min_pulse_ps %0d",
             int'((shortest_high < shortest_low ? shortest_high : shortest_low) * 1000.0));
    end_run();
  end

endmodule
