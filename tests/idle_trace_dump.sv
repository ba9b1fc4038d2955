module idle_trace_dump;

  string file_name;

  // handshake ports of the block, without the data buses
  initial begin
    if (!$value$plusargs("idle_dump=%s", file_name)) $fatal(1, "no +idle_dump=FILE given");
    $dumpfile(file_name);
    $dumpvars(0, kvx_rx_tb.dut.core_clk, kvx_rx_tb.dut.net400_clk, kvx_rx_tb.dut.net200_clk);
    $dumpvars(0, kvx_rx_tb.dut.rx_rate_ack, kvx_rx_tb.dut.rx_tvalid, kvx_rx_tb.dut.rx_tready);
    $dumpvars(0, kvx_rx_tb.dut.noc_awvalid, kvx_rx_tb.dut.noc_awready, kvx_rx_tb.dut.noc_awid);
    $dumpvars(0, kvx_rx_tb.dut.noc_wvalid, kvx_rx_tb.dut.noc_wready);
    $dumpvars(0, kvx_rx_tb.dut.noc_bvalid, kvx_rx_tb.dut.noc_bready, kvx_rx_tb.dut.noc_bid);
    $dumpvars(0, kvx_rx_tb.dut.evt_valid, kvx_rx_tb.dut.evt_ready, kvx_rx_tb.dut.evt_layer);
    $dumpvars(0, kvx_rx_tb.dut.apb_psel, kvx_rx_tb.dut.apb_pwrite, kvx_rx_tb.dut.apb_paddr);
  end

endmodule
