// A netlist that renames the clock roots gives their driver pins here, for example
// +define+NET_CLOCK_ROOT="dut.\u_clock_reset.u_net_scan_mux.u_merge .Y"
// +define+RATE_CLOCK_ROOT="dut.\u_clock_reset.u_rate_mux.u_merge .Y"
`ifndef NET_CLOCK_ROOT
`define NET_CLOCK_ROOT dut.clk_net
`endif
`ifndef RATE_CLOCK_ROOT
`define RATE_CLOCK_ROOT dut.u_clock_reset.clk_rate
`endif

module kvx_rate_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "kvx_rx_bench.svh"

  initial begin
    model = new(OUTSTANDING);
    set_watchdog(45000.0, 56250);
    phases_wanted = 1;
    bring_up();
    rate_switch_run(50);
    resets_with_rate_pulses(208);
    phases_report();
    $display("FIGURE net_clock_min_pulse_ps %0d",
             int'((shortest_high[1] < shortest_low[1] ? shortest_high[1] : shortest_low[1]) * 1000.0));
    end_run();
  end

endmodule
