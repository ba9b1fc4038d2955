module kvx_landing
  import kvx_pkg::*;
(
  input  logic         clk_net,
  input  logic         rst_core_net,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [511:0] write_data,
  input  logic         decide,
  input  logic         commit,
  input  chunk_desc_t  commit_desc,
  output logic [5:0]   write_ptr,
  output logic [5:0]   release_ptr_net,

  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         net_ready,
  output logic         desc_valid,
  input  logic         desc_ready,
  output chunk_desc_t  desc,
  output logic [4:0]   desc_slot,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [511:0] read_data,
  input  logic         release_slot
);

  // each entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  chunk_desc_t desc_store [SLOTS];
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0]  write_next;
  logic [5:0]  write_gray;
  logic [5:0]  write_gray_core;
  logic [5:0]  write_ptr_core;
  logic [5:0]  read_ptr;
  logic [5:0]  read_next;
  logic [5:0]  release_ptr;
  logic [5:0]  release_next;
  logic [5:0]  release_gray;
  logic [5:0]  release_gray_net;
  logic        available;
  logic        load;
  logic        desc_clk;

  // payload rows, lane k in macro k
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    kvx_regfile_128x64 u_ram (
      .wclk         (clk_net),
      .write_enable (write_enable),
      .write_addr   (write_row),
      .write_data   (write_data[64*lane +: 64]),
      .rclk         (clk_core),
      .read_enable  (read_enable),
      .read_addr    (read_row),
      .read_data    (read_data[64*lane +: 64])
    );
  end

  // descriptors and write pointer
  assign write_next = write_ptr + 6'd1;

  // commit settles late behind the chunk check, so each entry gate opens on the decision cycle
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = decide & (write_ptr[4:0] == 5'(entry));

    kvx_clk_gate u_gate (
      .clk         (clk_net),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The braces keep the array out of memory inference, which takes write ports on one clock only.
    always_ff @(posedge entry_clk) begin
      if (commit && write_ptr[4:0] == 5'(entry)) begin
        {desc_store[entry]} <= commit_desc;
      end
    end
  end

  always_ff @(posedge clk_net) begin
    if (rst_core_net) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  kvx_sync #(.WIDTH(6)) u_release_sync (
    .clk (clk_net),
    .rst (rst_core_net),
    .d   (release_gray),
    .q   (release_gray_net)
  );

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      release_ptr_net[index] = ^(release_gray_net >> index);
    end
  end

  // descriptor head register
  kvx_sync #(.WIDTH(6)) u_write_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      write_ptr_core[index] = ^(write_gray_core >> index);
    end
  end

  assign available = net_ready & (read_ptr != write_ptr_core);
  assign load = available & (~desc_valid | desc_ready);
  assign read_next = read_ptr + 6'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_ptr <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (load) begin
        read_ptr <= read_next;
      end
      if (load) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  // open whenever a descriptor waits, since desc_ready only selects the load
  kvx_clk_gate u_desc_gate (
    .clk         (clk_core),
    .enable      (available),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (load) begin
      desc <= desc_store[read_ptr[4:0]];
      desc_slot <= read_ptr[4:0];
    end
  end

  // release pointer
  assign release_next = release_ptr + 6'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      release_ptr <= '0;
      release_gray <= '0;
    end else if (release_slot) begin
      release_ptr <= release_next;
      release_gray <= release_next ^ (release_next >> 1);
    end
  end

  // gray pointers move by one bit at a time
  assert property (@(posedge clk_net) disable iff (rst_core_net !== 1'b0) $past(rst_core_net) === 1'b0 |-> $onehot0(write_gray ^ $past(write_gray)));
  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) $past(rst_core) === 1'b0 |-> $onehot0(release_gray ^ $past(release_gray)));

endmodule
