module kvx_apb
  import kvx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cross_request,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_LOAD,
    CROSS_REQUEST
  } cross_state_t;

  cross_state_t state;
  logic         ack_sync;
  logic         access_pending;
  logic         access_local;
  logic         select_id;
  logic         crossing_free;
  logic         start_crossing;
  logic         unused_penable;
  logic         read_open;
  logic         read_clk;
  logic         payload_clk;

  // APB3 holds address and control from the setup phase until PREADY, so an
  // access is taken from PSEL alone.
  assign unused_penable = apb_penable;

  // The synchronizer resets to a high acknowledge, so no request starts until
  // the real level has passed it and shows the core side idle.
  kvx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // access decode
  assign select_id = apb_paddr[11:2] == REG_ID[11:2];
  assign access_local = select_id || apb_paddr[11:2] == REG_STATUS[11:2];
  assign access_pending = apb_psel && !apb_pready && state == CROSS_IDLE;
  assign crossing_free = !ack_sync;
  assign start_crossing = access_pending && !access_local && !core_in_reset && crossing_free;

  // crossing and response
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CROSS_IDLE;
      cross_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        // A new request waits for the acknowledge to be seen low. The core
        // side holds it high from its reset until it has seen the request low.
        CROSS_IDLE: begin
          if (start_crossing) begin
            state <= CROSS_LOAD;
          end else if (access_pending && access_local) begin
            apb_pready <= 1'b1;
            apb_pslverr <= apb_pwrite;
          end else if (access_pending && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        // an acknowledge here comes from a core reset
        CROSS_LOAD: begin
          if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= CROSS_IDLE;
          end else if (ack_sync) begin
            state <= CROSS_IDLE;
          end else begin
            cross_request <= 1'b1;
            state <= CROSS_REQUEST;
          end
        end

        // The core side raises the acknowledge with an error when a reset
        // meets the access, but its clock may be stopped, so core_in_reset
        // ends the access as well.
        CROSS_REQUEST: begin
          if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            cross_request <= 1'b0;
            state <= CROSS_IDLE;
          end else if (ack_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= cross_error;
            cross_request <= 1'b0;
            state <= CROSS_IDLE;
          end
        end

        default: begin
          state <= CROSS_IDLE;
        end
      endcase
    end
  end

  // read data
  // A crossing never starts on a local or refused access, so the idle state needs no start_crossing branch.
  assign read_open = rst || access_pending || state != CROSS_IDLE;

  kvx_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      apb_prdata <= '0;
    end else begin
      case (state)
        CROSS_IDLE: begin
          if (access_pending && access_local) begin
            if (apb_pwrite) begin
              apb_prdata <= '0;
            end else if (select_id) begin
              apb_prdata <= BLOCK_ID;
            end else begin
              apb_prdata <= {24'b0, STATUS_REVISION, 3'b0, core_in_reset};
            end
          end else if (access_pending && core_in_reset) begin
            apb_prdata <= '0;
          end
        end

        CROSS_LOAD: begin
          if (core_in_reset) begin
            apb_prdata <= '0;
          end
        end

        CROSS_REQUEST: begin
          if (core_in_reset) begin
            apb_prdata <= '0;
          end else if (ack_sync) begin
            apb_prdata <= cross_error ? '0 : cross_rdata;
          end
        end

        default: ;
      endcase
    end
  end

  // The payload has no reset. A pclk reset drops the request while the core may
  // still be capturing the payload, which must not change under it. It is loaded
  // one cycle ahead of the request. Its gate opens on any pending access, a
  // superset of start_crossing that skips the address decode.
  kvx_clk_gate u_payload_gate (
    .clk         (clk),
    .enable      (access_pending),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (start_crossing) begin
      cross_write <= apb_pwrite;
      cross_addr <= apb_paddr;
      cross_wdata <= apb_pwdata;
    end
  end

`ifndef SYNTHESIS
  // handshake order
  request_rises_when_idle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $rose(cross_request) |-> $past(!ack_sync && !rst)
  );

  request_falls_after_ack: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $fell(cross_request) |-> $past(ack_sync || core_in_reset || rst)
  );

  payload_stable: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cross_request |-> $stable({cross_write, cross_addr, cross_wdata})
  );

  ready_single_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    apb_pready |=> !apb_pready
  );
`endif

endmodule
