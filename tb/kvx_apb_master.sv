module kvx_apb_master
  import kvx_tb_pkg::*;
(
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  bit     busy = 0;
  bit     abort = 0;
  bit     in_access = 0;
  longint completed_accesses = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // One access. With immediate set, the caller stands at a falling edge of pclk and the setup
  // phase is driven at once, so that the block samples it at the next rising edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit completed,
                        input int timeout, input bit immediate);
    int waited;
    while (busy) @(negedge pclk);
    busy = 1;
    if (!immediate) @(negedge pclk);
    if (checking && !immediate && apb_pready === 1'b1) fail("PREADY high outside an access");
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(negedge pclk);
    apb_penable <= 1;
    in_access = 1;
    waited = 0;
    completed = 0;
    error = 0;
    read_data = '0;
    forever begin
      if (apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      if (abort || waited >= timeout) break;
      @(negedge pclk);
      waited++;
    end
    if (completed) begin
      read_data = apb_prdata;
      error = apb_pslverr === 1'b1;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("PSLVERR unknown at completion");
      @(negedge pclk);
      completed_accesses++;
    end
    apb_psel <= 0;
    apb_penable <= 0;
    in_access = 0;
    busy = 0;
  endtask

endmodule
