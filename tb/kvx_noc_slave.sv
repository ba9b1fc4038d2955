module kvx_noc_slave
  import kvx_tb_pkg::*;
  import kvx_model_pkg::*;
(
  input  logic         core_clk,
  input  logic         noc_awvalid,
  output logic         noc_awready,
  input  logic [7:0]   noc_awid,
  input  logic [46:0]  noc_awaddr,
  input  logic [7:0]   noc_awlen,
  input  logic [2:0]   noc_awsize,
  input  logic [1:0]   noc_awburst,
  input  logic         noc_wvalid,
  output logic         noc_wready,
  input  logic [511:0] noc_wdata,
  input  logic [63:0]  noc_wstrb,
  input  logic         noc_wlast,
  output logic         noc_bvalid,
  input  logic         noc_bready,
  output logic [7:0]   noc_bid,
  output logic [1:0]   noc_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [31:0] id;
    logic [63:0] due;
    logic [31:0] burst;
    logic [1:0]  response;
  } response_t;

  // controls
  bit in_reset = 1;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int latency_min = 20;
  int latency_max = 20;
  bit b_hold = 0;
  bit b_random_order = 0;
  int exokay_percent = 0;
  logic [1:0] error_response [int];
  logic [10:0] b_script[$];

  // status
  longint    aw_count = 0;
  longint    w_beats = 0;
  longint    w_bursts = 0;
  longint    b_count = 0;
  longint    last_b_cycle = -1;
  longint    w_last_cycle [longint];
  response_t pending[$];
  response_t b_current;
  bit        b_presenting = 0;
  bit        aw_waiting = 0;
  bit        aw_seen_waiting = 0;
  logic [54:0] aw_previous;
  bit        w_waiting = 0;
  logic [512:0] w_previous;

  // use of the ID range since the last clear_ids
  longint id_issued [int];
  longint id_overtaking [int];
  longint id_last_b [int];
  longint id_last_aw [int];
  longint reuses = 0;
  int     reuse_gap_min = -1;
  int     reuse_interval_min = -1;
  int     reuse_interval_max = -1;
  longint aw_paired = 0;
  longint last_aw_cycle = -1;

  // drain measurement
  bit     measure = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  longint measure_beats = 0;
  int     backlog_limit = 3;

  initial begin
    noc_awready = 0;
    noc_wready = 0;
    noc_bvalid = 0;
    noc_bid = '0;
    noc_bresp = '0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || (percent > 0 && $urandom_range(99) < percent);
  endfunction

  function automatic void clear();
    pending.delete();
    w_last_cycle.delete();
    b_script.delete();
    id_last_b.delete();
    b_presenting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    aw_count = 0;
    w_bursts = 0;
  endfunction

  function automatic void clear_ids();
    id_issued.delete();
    id_overtaking.delete();
    id_last_aw.delete();
    reuses = 0;
    reuse_gap_min = -1;
    reuse_interval_min = -1;
    reuse_interval_max = -1;
    aw_paired = 0;
  endfunction

  // IDs below count issued fewer than uses times
  function automatic int ids_short_of(int count, longint uses);
    int found;
    found = 0;
    for (int id = 0; id < count; id++) begin
      if (!id_issued.exists(id) || id_issued[id] < uses) found++;
    end
    return found;
  endfunction

  // IDs below count never answered ahead of an older write
  function automatic int ids_in_order(int count);
    int in_order;
    in_order = 0;
    for (int id = 0; id < count; id++) begin
      if (!id_overtaking.exists(id)) in_order++;
    end
    return in_order;
  endfunction

  function automatic void start_measure();
    measure = 1;
    measure_start = -1;
    measure_end = -1;
    measure_beats = 0;
  endfunction

  // pick the response to present next, or -1
  function automatic int pick_response(longint cycle);
    int candidates[$];
    if (b_hold) begin
      int id;
      if (b_script.size() == 0) return -1;
      id = model.outstanding_of(b_script[0][10:9], b_script[0][8:2]);
      if (id < 0) begin
        fail($sformatf("no outstanding write of transfer %0d layer %0d for the scripted response",
                       b_script[0][10:9], b_script[0][8:2]));
        void'(b_script.pop_front());
        return -1;
      end
      foreach (pending[i]) begin
        if (pending[i].id == id && w_bursts > longint'(pending[i].burst) &&
            w_last_cycle[longint'(pending[i].burst)] < cycle) begin
          void'(b_script.pop_front());
          return i;
        end
      end
      return -1;
    end
    foreach (pending[i]) begin
      if (longint'(pending[i].due) <= cycle && w_bursts > longint'(pending[i].burst) &&
          w_last_cycle[longint'(pending[i].burst)] < cycle) begin
        candidates.push_back(i);
        if (!b_random_order) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(negedge core_clk) begin
    longint cycle;
    bit aw_ready;
    bit w_ready;
    cycle = core_cycle + 1;

    if (in_reset) begin
      noc_awready <= 0;
      noc_wready <= 0;
      noc_bvalid <= 0;
      clear();
    end else begin
      // address channel
      aw_ready = chance(aw_ready_percent);
      if (checking && aw_waiting) begin
        if (noc_awvalid !== 1'b1) fail("AWVALID fell before its handshake");
        else if ({noc_awid, noc_awaddr} !== aw_previous) fail("AW payload changed before its handshake");
      end
      if (checking && noc_awvalid === 1'b1 && aw_ready) begin
        response_t item;
        int latency;
        model.on_aw(noc_awid, noc_awaddr, noc_awlen, noc_awsize, noc_awburst);
        latency = $urandom_range(latency_max, latency_min);
        item.id = noc_awid;
        item.due = cycle + latency;
        item.burst = aw_count;
        item.response = chance(exokay_percent) ? 2'b01 : 2'b00;
        if (model.outstanding_has(int'(noc_awid))) begin
          logic [24:0] key;
          key = {model.outstanding[int'(noc_awid)].transfer, model.outstanding[int'(noc_awid)].layer,
                 model.outstanding[int'(noc_awid)].seq};
          if (error_response.exists(int'(key))) item.response = error_response[int'(key)];
        end
        pending.push_back(item);
        if (id_issued.exists(int'(noc_awid))) begin
          reuses++;
          if (id_last_b.exists(int'(noc_awid)) &&
              (reuse_gap_min < 0 || cycle - id_last_b[int'(noc_awid)] < reuse_gap_min)) begin
            reuse_gap_min = int'(cycle - id_last_b[int'(noc_awid)]);
          end
          id_issued[int'(noc_awid)]++;
        end else begin
          id_issued[int'(noc_awid)] = 1;
        end
        if (id_last_aw.exists(int'(noc_awid))) begin
          int interval;
          interval = int'(cycle - id_last_aw[int'(noc_awid)]);
          if (reuse_interval_min < 0 || interval < reuse_interval_min) reuse_interval_min = interval;
          if (interval > reuse_interval_max) reuse_interval_max = interval;
        end
        id_last_aw[int'(noc_awid)] = cycle;
        if (cycle == last_aw_cycle + 1) aw_paired++;
        last_aw_cycle = cycle;
        aw_count++;
        aw_waiting = 0;
      end else begin
        aw_waiting = checking && noc_awvalid === 1'b1;
      end
      aw_seen_waiting = aw_waiting;
      aw_previous = {noc_awid, noc_awaddr};
      if (checking && noc_awvalid !== 1'b1 && noc_awvalid !== 1'b0) fail("AWVALID unknown");
      noc_awready <= aw_ready;

      // data channel
      w_ready = chance(w_ready_percent);
      if (checking && w_waiting) begin
        if (noc_wvalid !== 1'b1) fail("WVALID fell before its handshake");
        else if ({noc_wlast, noc_wdata} !== w_previous) fail("W payload changed before its handshake");
      end
      if (checking && noc_wvalid === 1'b1 && w_ready) begin
        model.on_w(noc_wdata, noc_wstrb, noc_wlast);
        w_beats++;
        if (measure) measure_beats++;
        if (noc_wlast === 1'b1) begin
          w_last_cycle[w_bursts] = cycle;
          w_bursts++;
        end
        w_waiting = 0;
      end else begin
        w_waiting = checking && noc_wvalid === 1'b1;
        if (measure && measure_start >= 0 && model.backlog() <= backlog_limit) begin
          measure_end = cycle;
          measure = 0;
        end
      end
      if (measure && measure_start < 0) measure_start = cycle;
      w_previous = {noc_wlast, noc_wdata};
      if (checking && noc_wvalid !== 1'b1 && noc_wvalid !== 1'b0) fail("WVALID unknown");
      noc_wready <= w_ready;

      // response channel
      if (!b_presenting) begin
        int index;
        index = pick_response(cycle);
        if (index >= 0) begin
          if (index > 0) id_overtaking[int'(pending[index].id)] = 1;
          b_current = pending[index];
          pending.delete(index);
          b_presenting = 1;
        end
      end
      if (b_presenting) begin
        noc_bvalid <= 1;
        noc_bid <= b_current.id[7:0];
        noc_bresp <= b_current.response;
        if (noc_bready === 1'b1) begin
          model.on_b(int'(b_current.id), b_current.response, cycle);
          b_count++;
          last_b_cycle = cycle;
          id_last_b[int'(b_current.id)] = cycle;
          b_presenting = 0;
        end
      end else begin
        noc_bvalid <= 0;
      end
    end
  end

endmodule
