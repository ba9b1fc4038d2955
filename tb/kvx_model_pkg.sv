package kvx_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import kvx_tb_pkg::*;

  class kvx_rx_model;

    typedef struct packed {
      logic [31:0]   serial;
      logic [1:0]    transfer;
      logic          generation;
      logic [6:0]    layer;
      logic [9:0]    block;
      logic [7:0]    index;
      logic [15:0]   seq;
      logic [46:0]   address;
      logic          accepted;
      logic          written;
      logic          optional;
      logic [31:0]   duplicates;
      logic [2047:0] payload;
    } landed_t;

    typedef struct packed {
      logic [1:0]  transfer;
      logic [6:0]  layer;
      logic        error;
      logic [63:0] cycle;
      logic [63:0] earliest;
      logic        unordered;
      logic        competed;
    } event_t;

    // A response joins an older update of its word only while that update is queued or in the
    // address or output stage. The queue's four places and those two stages each pass an update
    // on within four cycles unless the event FIFO holds them, and a hold needs an event at evt_,
    // so the window is 24 cycles counted without the cycles in which evt_valid is high.
    localparam int MERGE_WINDOW = 24;

    // STATUS[7:4], the definition of CNT_DUPLICATE in force
    localparam logic [3:0] REVISION = 4'd1;

    int outstanding_limit;

    // parser
    int            parse_beat;
    bit            parse_discard;
    bit            parse_header_ok;
    bit            chunk_open;
    logic [511:0]  parse_header;
    logic [31:0]   parse_crc;
    logic [2047:0] parse_payload;

    // credits and landing slots
    int      credits;
    int      in_use;
    int      serial;
    landed_t slot_queue[$];

    // admission state
    bit           generation [4];
    bit           done [4][128];
    bit           xlat_valid [1024];
    logic [30:0]  xlat_frame [1024];
    bit           slot_valid [4][32];
    logic [1:0]   slot_tag [4][32];
    logic [15:0]  slot_base [4][32];
    logic [127:0] slot_map [4][32];

    // writes still to be seen on the NoC
    landed_t aw_queue[$];
    landed_t w_queue[$];
    int      w_beat;
    landed_t outstanding [int];
    int      accepted_landed;
    int      bursts_started;

    // readiness
    int     expected [4][128];
    int     committed [4][128];
    bit     error_flag [4][128];
    event_t pending_events[$];

    // Chunks of a layer whose completion races them may be written or dropped, and only the
    // NoC and the credits tell which. Once one is dropped, every later one must be as well, and
    // each dropped one moves from the accepted count to the duplicate count.
    bit     race [4][128];
    bit     race_dropped;
    int     event_pending_slot [4][32];
    bit     event_seen [4][128];
    int     expect_active [4][128];
    longint expect_settle [4][128];
    int     expect_accesses;
    longint last_b_cycle;

    // merge windows per readiness word
    longint event_busy;
    longint word_cycles [4][64][$];
    longint word_times [4][64][$];

    rtx_t net_reports[$];
    rtx_t core_reports[$];
    rtx_t report_log[$];
    evt_t event_log[$];

    // counts since the last core reset
    int count_accepted;
    int count_duplicate;
    int count_reported;
    int count_events;
    int count_noc_errors;

    // each counter's count at its last clear, in register order
    int count_cleared [5];
    // duplicates that landed ahead of the last chunk whose write began
    int duplicates_reached;

    // run totals
    int total_written;
    int total_events;
    int total_reports;
    int latency_max;
    int latency_samples;

    function new(int outstanding_entries);
      outstanding_limit = outstanding_entries;
      credits = 0;
      chunk_open = 0;
      latency_max = 0;
      latency_samples = 0;
      total_written = 0;
      total_events = 0;
      total_reports = 0;
      expect_accesses = 0;
      serial = 0;
      race_dropped = 0;
      for (int t = 0; t < 4; t++) begin
        for (int l = 0; l < 128; l++) begin
          expect_active[t][l] = 0;
          expect_settle[t][l] = 0;
          event_seen[t][l] = 0;
          race[t][l] = 0;
        end
      end
      net_stream_reset();
      core_reset();
    endfunction

    // resets

    function void core_reset();
      in_use = 0;
      chunk_open = 0;
      slot_queue.delete();
      for (int t = 0; t < 4; t++) begin
        generation[t] = 0;
        for (int l = 0; l < 128; l++) begin
          done[t][l] = 0;
          expected[t][l] = 0;
          committed[t][l] = 0;
          error_flag[t][l] = 0;
        end
        for (int s = 0; s < 32; s++) begin
          slot_valid[t][s] = 0;
          slot_tag[t][s] = 0;
          slot_base[t][s] = 0;
          slot_map[t][s] = '0;
          event_pending_slot[t][s] = 0;
        end
      end
      for (int b = 0; b < 1024; b++) begin
        xlat_valid[b] = 0;
        xlat_frame[b] = '0;
      end
      aw_queue.delete();
      w_queue.delete();
      w_beat = 0;
      outstanding.delete();
      accepted_landed = 0;
      bursts_started = 0;
      pending_events.delete();
      net_reports.delete();
      core_reports.delete();
      count_accepted = 0;
      count_duplicate = 0;
      count_reported = 0;
      count_events = 0;
      count_noc_errors = 0;
      for (int i = 0; i < 5; i++) count_cleared[i] = 0;
      duplicates_reached = 0;
      last_b_cycle = -100;
      event_busy = 0;
      for (int t = 0; t < 4; t++) begin
        for (int w = 0; w < 64; w++) begin
          word_cycles[t][w].delete();
          word_times[t][w].delete();
        end
      end
    endfunction

    // The transport saw rx_credit_init, so its credits are gone and a partial chunk is dropped.
    function void net_stream_reset();
      credits = 0;
      parse_beat = 0;
      parse_discard = 0;
      parse_header_ok = 0;
      if (chunk_open) free_slot();
      chunk_open = 0;
    endfunction

    // credits

    function void chunk_started();
      credits--;
      in_use++;
      chunk_open = 1;
      if (credits < 0) fail("transport sent a chunk without a credit");
    endfunction

    function void credit_returned();
      credits++;
      while (credits + in_use > LANDING_SLOTS && drop_oldest_optional()) ;
      if (credits + in_use > LANDING_SLOTS) begin
        fail($sformatf("credit returned beyond the free slots: %0d credits held, %0d slots in use",
                       credits, in_use));
      end
    endfunction

    function void check_credit_bound(string where);
      if (credits + in_use > LANDING_SLOTS) begin
        fail($sformatf("%s: %0d credits held and %0d slots in use", where, credits, in_use));
      end
    endfunction

    function void free_slot();
      in_use--;
      if (in_use < 0) fail("more landing slots freed than taken");
    endfunction

    // parser

    function void on_beat(logic [511:0] data, logic last);
      if (parse_discard) begin
        if (last) parse_discard = 0;
        return;
      end

      parse_beat++;
      if (parse_beat == 1) begin
        parse_header = data;
        parse_crc = 32'hFFFFFFFF;
        parse_header_ok = (~crc32c_beat(32'hFFFFFFFF, data, 8) == data[95:64]);
        // a header failure may free its slot at once
        if (!parse_header_ok) close_chunk();
      end else begin
        parse_payload[512*(parse_beat - 2) +: 512] = data;
        parse_crc = crc32c_beat(parse_crc, data, 64);
      end

      if (last && parse_beat < 5) begin
        push_net_report(RTX_LENGTH, 0, 0, 0);
        close_chunk();
        parse_beat = 0;
      end else if (parse_beat == 5) begin
        if (!last) begin
          push_net_report(RTX_LENGTH, 0, 0, 0);
          parse_discard = 1;
        end else if (!parse_header_ok) begin
          push_net_report(RTX_HEADER_CRC, 0, 0, 0);
        end else if (~parse_crc != parse_header[127:96]) begin
          push_net_report(RTX_PAYLOAD_CRC, parse_header[49:48], parse_header[46:40], parse_header[15:0]);
        end else begin
          chunk_open = 0;
          land();
        end
        close_chunk();
        parse_beat = 0;
      end
    endfunction

    // the parser dropped the chunk and frees its slot
    function void close_chunk();
      if (chunk_open) free_slot();
      chunk_open = 0;
    endfunction

    function void push_net_report(logic [2:0] reason, logic [1:0] transfer, logic [6:0] layer,
                                  logic [15:0] seq);
      rtx_t report;
      report.reason = reason;
      report.transfer = transfer;
      report.layer = layer;
      report.seq = seq;
      report.base = 0;
      net_reports.push_back(report);
    endfunction

    function void push_core_report(logic [2:0] reason, logic [1:0] transfer, logic [6:0] layer,
                                   logic [15:0] seq, logic [15:0] base);
      rtx_t report;
      report.reason = reason;
      report.transfer = transfer;
      report.layer = layer;
      report.seq = seq;
      report.base = base;
      core_reports.push_back(report);
    endfunction

    // admission, in landing order

    function void land();
      landed_t chunk;
      logic [4:0] slot;
      logic [15:0] distance;
      logic [1:0] transfer;
      logic [6:0] layer;

      chunk.serial = serial++;
      chunk.seq = parse_header[15:0];
      chunk.index = parse_header[23:16];
      chunk.block = parse_header[33:24];
      chunk.layer = parse_header[46:40];
      chunk.transfer = parse_header[49:48];
      chunk.generation = parse_header[52];
      chunk.payload = parse_payload;
      chunk.accepted = 0;
      chunk.written = 0;
      chunk.optional = 0;
      chunk.duplicates = count_duplicate;
      chunk.address = '0;
      transfer = chunk.transfer;
      layer = chunk.layer;
      slot = layer[4:0];

      if (chunk.generation != generation[transfer] || done[transfer][layer]) begin
        count_duplicate++;
      end else if (!xlat_valid[chunk.block]) begin
        push_core_report(RTX_LOOKUP, transfer, layer, chunk.seq, 0);
      end else if (slot_valid[transfer][slot] && slot_tag[transfer][slot] != layer[6:5]) begin
        push_core_report(RTX_BUSY, transfer, layer, chunk.seq, 0);
      end else begin
        if (!slot_valid[transfer][slot]) begin
          slot_valid[transfer][slot] = 1;
          slot_tag[transfer][slot] = layer[6:5];
          slot_base[transfer][slot] = 0;
          slot_map[transfer][slot] = '0;
        end
        distance = chunk.seq - slot_base[transfer][slot];
        if (distance >= 64 && distance <= 32767) begin
          push_core_report(RTX_WINDOW, transfer, layer, chunk.seq, slot_base[transfer][slot]);
        end else if (distance >= 32768 || slot_map[transfer][slot][chunk.seq[6:0]]) begin
          count_duplicate++;
        end else begin
          slot_map[transfer][slot][chunk.seq[6:0]] = 1;
          while (slot_map[transfer][slot][slot_base[transfer][slot][6:0]]) begin
            slot_map[transfer][slot][slot_base[transfer][slot][6:0]] = 0;
            slot_base[transfer][slot]++;
          end
          chunk.accepted = 1;
          chunk.optional = race[transfer][layer];
          chunk.address = {xlat_frame[chunk.block], chunk.index, 8'h00};
          count_accepted++;
          accepted_landed++;
          aw_queue.push_back(chunk);
          w_queue.push_back(chunk);
        end
      end

      slot_queue.push_back(chunk);
      release_slots();
    endfunction

    // slots are released in landing order
    function void release_slots();
      while (slot_queue.size() > 0 && (!slot_queue[0].accepted || slot_queue[0].written)) begin
        void'(slot_queue.pop_front());
        free_slot();
      end
    endfunction

    // racing chunks

    function void drop_optional(logic [31:0] number);
      foreach (aw_queue[i]) begin
        if (aw_queue[i].serial == number) begin
          aw_queue.delete(i);
          break;
        end
      end
      foreach (w_queue[i]) begin
        if (w_queue[i].serial == number) begin
          w_queue.delete(i);
          break;
        end
      end
      foreach (slot_queue[i]) begin
        if (slot_queue[i].serial == number) begin
          slot_queue[i].accepted = 0;
          slot_queue[i].optional = 0;
          break;
        end
      end
      count_accepted--;
      count_duplicate++;
      accepted_landed--;
      race_dropped = 1;
      release_slots();
    endfunction

    function void keep_optional(landed_t chunk);
      if (race_dropped) begin
        fail($sformatf("transfer %0d layer %0d sequence %0d written after an earlier chunk of the layer was dropped as done",
                       chunk.transfer, chunk.layer, chunk.seq));
      end
      foreach (aw_queue[i]) begin
        if (aw_queue[i].serial == chunk.serial) aw_queue[i].optional = 0;
      end
      foreach (w_queue[i]) begin
        if (w_queue[i].serial == chunk.serial) w_queue[i].optional = 0;
      end
      foreach (slot_queue[i]) begin
        if (slot_queue[i].serial == chunk.serial) slot_queue[i].optional = 0;
      end
    endfunction

    // a racing chunk whose write has not begun, dropped once the block frees its slot
    function bit drop_oldest_optional();
      foreach (slot_queue[i]) begin
        if (slot_queue[i].accepted && slot_queue[i].optional && !slot_queue[i].written &&
            !(w_queue.size() > 0 && w_queue[0].serial == slot_queue[i].serial && w_beat > 0)) begin
          drop_optional(slot_queue[i].serial);
          return 1;
        end
      end
      return 0;
    endfunction

    function void resolve_optional();
      while (drop_oldest_optional()) ;
      race_dropped = 0;
    endfunction

    // NoC write channels

    function void on_aw(logic [7:0] id, logic [46:0] address, logic [7:0] length, logic [2:0] size,
                        logic [1:0] burst);
      landed_t chunk;
      while (aw_queue.size() > 0 && aw_queue[0].optional && address !== aw_queue[0].address) begin
        drop_optional(aw_queue[0].serial);
      end
      if (aw_queue.size() > 0 && aw_queue[0].optional) keep_optional(aw_queue[0]);
      if (aw_queue.size() == 0) begin
        fail($sformatf("unexpected write address %h id %0d", address, id));
        return;
      end
      chunk = aw_queue.pop_front();
      if (address !== chunk.address) begin
        fail($sformatf("write address %h, expected %h (transfer %0d layer %0d sequence %0d)", address,
                       chunk.address, chunk.transfer, chunk.layer, chunk.seq));
      end
      if (length !== 8'd3 || size !== 3'd6 || burst !== 2'd1) begin
        fail($sformatf("burst fields len %0d size %0d burst %0d", length, size, burst));
      end
      if (int'(id) >= outstanding_limit) fail($sformatf("write ID %0d is not below %0d", id, outstanding_limit));
      if (outstanding.exists(int'(id))) fail($sformatf("write ID %0d reused before its response", id));
      outstanding[int'(id)] = chunk;
    endfunction

    function void on_w(logic [511:0] data, logic [63:0] strobe, logic last);
      landed_t chunk;
      while (w_beat == 0 && w_queue.size() > 0 && w_queue[0].optional && data !== w_queue[0].payload[511:0]) begin
        drop_optional(w_queue[0].serial);
      end
      if (w_beat == 0 && w_queue.size() > 0 && w_queue[0].optional) keep_optional(w_queue[0]);
      if (w_queue.size() == 0) begin
        fail("unexpected write data beat");
        return;
      end
      chunk = w_queue[0];
      if (w_beat == 0) begin
        bursts_started++;
        duplicates_reached = chunk.duplicates;
      end
      if (data !== chunk.payload[512*w_beat +: 512]) begin
        fail($sformatf("write data of beat %0d differs (transfer %0d layer %0d sequence %0d)", w_beat,
                       chunk.transfer, chunk.layer, chunk.seq));
      end
      if (strobe !== '1) fail("write strobes not all ones");
      if (last !== (w_beat == 3)) fail($sformatf("WLAST %b on beat %0d", last, w_beat));
      w_beat++;
      if (w_beat == 4) begin
        w_beat = 0;
        void'(w_queue.pop_front());
        total_written++;
        for (int i = 0; i < slot_queue.size(); i++) begin
          if (slot_queue[i].serial == chunk.serial) begin
            slot_queue[i].written = 1;
            break;
          end
        end
        release_slots();
      end
    endfunction

    function bit outstanding_has(int id);
      return outstanding.exists(id);
    endfunction

    // an outstanding write of the layer, -1 if none
    function int outstanding_of(logic [1:0] transfer, logic [6:0] layer);
      foreach (outstanding[id]) begin
        if (outstanding[id].transfer == transfer && outstanding[id].layer == layer) return id;
      end
      return -1;
    endfunction

    function void on_b(int id, logic [1:0] response, longint cycle);
      landed_t chunk;
      logic [1:0] transfer;
      logic [6:0] layer;
      bit competed;
      if (!outstanding.exists(id)) begin
        fail($sformatf("bench answered write ID %0d that is not outstanding", id));
        return;
      end
      chunk = outstanding[id];
      outstanding.delete(id);
      transfer = chunk.transfer;
      layer = chunk.layer;
      competed = (cycle - last_b_cycle <= 3) || expect_accesses > 0 || pending_events.size() > 0;
      last_b_cycle = cycle;
      foreach (pending_events[i]) begin
        if (longint'(pending_events[i].cycle) >= cycle - 3) pending_events[i].competed = 1;
      end
      note_response(transfer, layer, cycle);
      committed[transfer][layer]++;
      if (response[1]) begin
        error_flag[transfer][layer] = 1;
        count_noc_errors++;
      end
      check_complete(transfer, layer, cycle, expect_active[transfer][layer] > 0 ||
                     cycle < expect_settle[transfer][layer], competed);
    endfunction

    function void note_response(logic [1:0] transfer, logic [6:0] layer, longint cycle);
      longint now;
      now = cycle - event_busy;
      word_cycles[transfer][layer[6:1]].push_back(cycle);
      word_times[transfer][layer[6:1]].push_back(now);
      while (word_times[transfer][layer[6:1]][0] < now - MERGE_WINDOW) begin
        void'(word_cycles[transfer][layer[6:1]].pop_front());
        void'(word_times[transfer][layer[6:1]].pop_front());
      end
    endfunction

    // the oldest response whose update the one at this cycle may have joined
    function longint merge_start(logic [1:0] transfer, logic [6:0] layer, longint cycle);
      if (word_cycles[transfer][layer[6:1]].size() == 0) return cycle;
      if (word_cycles[transfer][layer[6:1]][$] != cycle) return cycle;
      return word_cycles[transfer][layer[6:1]][0];
    endfunction

    function void on_event_busy();
      event_busy++;
    endfunction

    function void check_complete(logic [1:0] transfer, logic [6:0] layer, longint cycle, bit unordered,
                                 bit competed);
      event_t item;
      if (expected[transfer][layer] == 0 || committed[transfer][layer] != expected[transfer][layer]) return;
      item.transfer = transfer;
      item.layer = layer;
      item.error = error_flag[transfer][layer];
      item.cycle = cycle;
      item.earliest = merge_start(transfer, layer, cycle);
      item.unordered = unordered;
      item.competed = competed;
      pending_events.push_back(item);
      event_pending_slot[transfer][layer[4:0]]++;
      expected[transfer][layer] = 0;
      committed[transfer][layer] = 0;
      error_flag[transfer][layer] = 0;
      done[transfer][layer] = 1;
      if (slot_valid[transfer][layer[4:0]] && slot_tag[transfer][layer[4:0]] == layer[6:5]) begin
        slot_valid[transfer][layer[4:0]] = 0;
      end
    endfunction

    // registers

    function void on_expect(logic [1:0] transfer, logic [6:0] layer, int count, longint cycle);
      expect_accesses++;
      expect_active[transfer][layer]++;
      expected[transfer][layer] = count;
      check_complete(transfer, layer, cycle, 1, 1);
    endfunction

    function void on_expect_done(logic [1:0] transfer, logic [6:0] layer, longint cycle);
      expect_accesses--;
      expect_active[transfer][layer]--;
      expect_settle[transfer][layer] = cycle + 24;
    endfunction

    function void on_xlat_commit(int word, logic [31:0] entry0, logic [31:0] entry1);
      xlat_valid[2*word] = entry0[31];
      xlat_frame[2*word] = entry0[30:0];
      xlat_valid[2*word + 1] = entry1[31];
      xlat_frame[2*word + 1] = entry1[30:0];
    endfunction

    function void on_xfer_start(logic [1:0] transfer, logic new_generation);
      generation[transfer] = new_generation;
      for (int l = 0; l < 128; l++) begin
        done[transfer][l] = 0;
        expected[transfer][l] = 0;
        committed[transfer][l] = 0;
        error_flag[transfer][l] = 0;
        event_seen[transfer][l] = 0;
      end
      for (int s = 0; s < 32; s++) slot_valid[transfer][s] = 0;
    endfunction

    // counter registers in address order
    function int counter(int index);
      case (index)
        0: return count_accepted - count_cleared[0];
        1: return count_duplicate - count_cleared[1];
        2: return count_reported - count_cleared[2];
        3: return count_events - count_cleared[3];
        default: return count_noc_errors - count_cleared[4];
      endcase
    endfunction

    // The model counts a chunk when it lands and the block when it decides it. Only chunks whose
    // write has begun, and duplicates that landed ahead of them, are surely in the block's count.
    function int counter_reached(int index);
      case (index)
        0: return bursts_started - count_cleared[0];
        1: return duplicates_reached - count_cleared[1];
        default: return counter(index);
      endcase
    endfunction

    // a clear whose counter was read back with no traffic in flight
    function void counter_cleared(int index, int value);
      count_cleared[index] += counter(index) - value;
    endfunction

    function logic [31:0] status(bit core_in_reset);
      return {24'h0, REVISION, 3'b000, core_in_reset};
    endfunction

    function logic [18:0] window_status(logic [1:0] transfer, logic [6:0] layer);
      logic [4:0] slot;
      bit holds;
      slot = layer[4:0];
      holds = slot_valid[transfer][slot] && slot_tag[transfer][slot] == layer[6:5];
      return {slot_valid[transfer][slot] && !holds, done[transfer][layer], holds,
              holds ? slot_base[transfer][slot] : 16'h0};
    endfunction

    // outputs

    function void on_event(logic [1:0] transfer, logic [6:0] layer, logic error, longint visible);
      int index;
      evt_t item;
      item.transfer = transfer;
      item.layer = layer;
      item.error = error;
      event_log.push_back(item);
      index = -1;
      for (int i = 0; i < pending_events.size(); i++) begin
        if (pending_events[i].transfer == transfer && pending_events[i].layer == layer) begin
          index = i;
          break;
        end
      end
      count_events++;
      total_events++;
      if (index < 0) begin
        fail($sformatf("unexpected event transfer %0d layer %0d", transfer, layer));
        return;
      end
      // An update is applied where its oldest response entered, so an event may pass another
      // only if its last response could have joined an update that entered no later.
      for (int i = 0; i < index; i++) begin
        if (!pending_events[i].unordered && !pending_events[index].unordered &&
            pending_events[index].earliest > pending_events[i].cycle) begin
          fail($sformatf("event transfer %0d layer %0d overtook transfer %0d layer %0d", transfer, layer,
                         pending_events[i].transfer, pending_events[i].layer));
        end
      end
      if (error !== pending_events[index].error) begin
        fail($sformatf("event transfer %0d layer %0d error flag %b, expected %b", transfer, layer, error,
                       pending_events[index].error));
      end
      if (!pending_events[index].competed && !pending_events[index].unordered) begin
        int latency;
        latency = int'(visible - longint'(pending_events[index].cycle));
        if (latency > latency_max) latency_max = latency;
        latency_samples++;
      end
      event_pending_slot[transfer][layer[4:0]]--;
      event_seen[transfer][layer] = 1;
      pending_events.delete(index);
    endfunction

    function void on_report(rtx_t report);
      count_reported++;
      total_reports++;
      report_log.push_back(report);
      if (net_reports.size() > 0 && report == net_reports[0]) begin
        void'(net_reports.pop_front());
      end else if (core_reports.size() > 0 && report == core_reports[0]) begin
        void'(core_reports.pop_front());
      end else begin
        fail($sformatf("unexpected report: %s", report_text(report)));
        if (net_reports.size() > 0) begin
          $display("  next net-side report: %s, differing in %s", report_text(net_reports[0]),
                   report_difference(report, net_reports[0]));
        end
        if (core_reports.size() > 0) begin
          $display("  next core-side report: %s, differing in %s", report_text(core_reports[0]),
                   report_difference(report, core_reports[0]));
        end

        // A report with the reason of the next one on its side is taken as that one with wrong
        // fields, so that the reports after it are still compared with their own.
        if (report.reason inside {RTX_PAYLOAD_CRC, RTX_HEADER_CRC, RTX_LENGTH}) begin
          if (net_reports.size() > 0 && report.reason == net_reports[0].reason) void'(net_reports.pop_front());
        end else if (core_reports.size() > 0 && report.reason == core_reports[0].reason) begin
          void'(core_reports.pop_front());
        end
      end
    endfunction

    // queries

    function bit may_send(chunk_t chunk);
      return event_pending_slot[chunk.transfer][chunk.layer[4:0]] == 0;
    endfunction

    function int backlog();
      return accepted_landed - bursts_started;
    endfunction

    function bit idle();
      return aw_queue.size() == 0 && w_queue.size() == 0 && outstanding.size() == 0 &&
             pending_events.size() == 0 && net_reports.size() == 0 && core_reports.size() == 0 &&
             parse_beat == 0 && !parse_discard;
    endfunction

    function string state_text();
      return $sformatf("%0d AW, %0d W, %0d outstanding, %0d events, %0d net reports, %0d core reports pending",
                       aw_queue.size(), w_queue.size(), outstanding.size(), pending_events.size(),
                       net_reports.size(), core_reports.size());
    endfunction

  endclass

  kvx_rx_model model;

endpackage
