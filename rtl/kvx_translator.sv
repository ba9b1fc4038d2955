module kvx_translator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // lookup, entry valid two cycles after the lookup
  // lookup_valid can be set without a lookup and only opens the address gate
  input  logic        lookup_valid,
  input  logic        lookup,
  input  logic [9:0]  lookup_block,
  output logic        lookup_ready,
  output logic        entry_valid,
  output logic [30:0] entry_frame,

  // word load
  input  logic        write_valid,
  input  logic [8:0]  write_index,
  input  logic [63:0] write_data,
  output logic        write_done
);

  // table clear after reset
  // the macros keep their contents through a core reset, so every word is written to zero
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
    end else if (clearing) begin
      if (clear_row == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  kvx_clk_gate u_clear_gate (
    .clk         (clk),
    .enable      (rst || clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 1'b1;
    end
  end

  // staged word load
  logic        write_pending;
  logic [8:0]  pending_index;
  logic [63:0] pending_data;
  logic        writing;
  logic        pending_index_clk;
  logic        pending_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (write_valid) begin
      write_pending <= 1'b1;
    end else if (!clearing) begin
      write_pending <= 1'b0;
    end
  end

  kvx_clk_gate u_pending_index_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_index_clk)
  );

  kvx_clk_gate u_pending_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_data_clk)
  );

  always_ff @(posedge pending_index_clk) begin
    pending_index <= write_index;
  end

  always_ff @(posedge pending_data_clk) begin
    pending_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_done <= 1'b0;
    end else begin
      writing <= write_pending && !clearing;
      write_done <= writing;
    end
  end

  assign lookup_ready = !clearing && !write_pending;

  // macro registers
  // word index bit 8 selects the macro, bits 7:0 the row
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [2];
  logic        address_clk;
  logic        wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else if (clearing) begin
      ram_enable <= 2'b11;
      ram_write <= 1'b1;
    end else if (write_pending) begin
      ram_enable <= pending_index[8] ? 2'b10 : 2'b01;
      ram_write <= 1'b1;
    end else if (lookup) begin
      ram_enable <= lookup_block[9] ? 2'b10 : 2'b01;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end
  end

  kvx_clk_gate u_address_gate (
    .clk         (clk),
    .enable      (clearing || write_pending || lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  kvx_clk_gate u_wdata_gate (
    .clk         (clk),
    .enable      (clearing || write_pending),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    if (clearing) begin
      ram_address <= clear_row;
    end else if (write_pending) begin
      ram_address <= pending_index[7:0];
    end else if (lookup) begin
      ram_address <= lookup_block[8:1];
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (clearing) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= pending_data;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    kvx_ram_256x64 u_table (
      .clk   (clk),
      .enable(ram_enable[bank]),
      .write (ram_write),
      .addr  (ram_address),
      .wdata (ram_wdata),
      .rdata (ram_rdata[bank])
    );
  end

  // read return
  logic        read_issued;
  logic        read_returning;
  logic [1:0]  select_issued;
  logic [1:0]  select_returning;
  logic [1:0]  select_word;
  // each word is held on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] word_read [2];
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued <= lookup;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      select_issued <= {lookup_block[9], lookup_block[0]};
    end
    if (read_issued) begin
      select_returning <= select_issued;
    end
    if (read_returning) begin
      select_word <= select_returning;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_word
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (read_returning),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      {word_read[bank]} <= ram_rdata[bank];
    end
  end

  // entry 0 of a word is the even block, in bits 31:0
  logic [31:0] entry;

  assign entry = select_word[0] ? word_read[select_word[1]][63:32] : word_read[select_word[1]][31:0];
  assign entry_valid = entry[31];
  assign entry_frame = entry[30:0];

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lookup |-> lookup_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_valid |-> !write_pending && !writing);

endmodule
