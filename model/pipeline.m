-- tracker and readiness pipelines of kvx_rx, one core cycle per rule

const
  TRACKER: 0;
  READINESS: 1;
  UNIT: TRACKER;

-- tracker sizes and switches
const
  LAYERS: 3;
  SLOTS: 2;
  WINDOW: 2;
  MAP: 4;
  LAYER0_COUNT: 5;
  PIPELINE_SHORT: 0;
  PIPELINE_BUILT: 1;
  PIPELINE: PIPELINE_BUILT;
  BYPASS_NONE: 0;
  BYPASS_NEXT: 1;
  BYPASS_LAST: 2;
  BYPASS_ALL: 3;
  BYPASS_WDATA: 4;
  BYPASS: BYPASS_WDATA;
  ISSUE_SPACING: 4;

-- readiness sizes and switches
const
  ENTRIES: 4;
  WORDS: 3;
  MAX_COUNT: 2;
  QUEUE: 2;
  EVENT_FIFO: 4;
  EVENT_HOLD_FREE: 2;
  COMPARE: true;

type
  layer_t: 0..LAYERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..LAYER0_COUNT-1;
  base_t: 0..LAYER0_COUNT;
  bit_t: 0..MAP-1;
  row_t: array [bit_t] of boolean;

  -- slot state and forwarding flag as the chunk saw them
  stage_t: record
    valid: boolean;
    layer: layer_t;
    seq: seq_t;
    row: row_t;
    holds: boolean;
    busy: boolean;
    base: base_t;
    forward: boolean;
  end;

  stage_index_t: 1..5;

  write_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
  end;

  page_t: record
    valid: boolean;
    tag: 0..(LAYERS-1)/SLOTS;
    base: base_t;
  end;

  entry_t: 0..ENTRIES-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  count_t: 0..MAX_COUNT;

  half_data_t: record
    expected: count_t;
    committed: count_t;
  end;
  word_data_t: array [half_t] of half_data_t;

  -- one update, or several merged into one, for one readiness word
  update_t: record
    valid: boolean;
    word: word_t;
    add: array [half_t] of count_t;
    load: array [half_t] of boolean;
    expected: array [half_t] of count_t;
    data: word_data_t;
  end;

  request_t: record
    valid: boolean;
    expect: boolean;
    entry: entry_t;
  end;

var
  -- tracker stages, A to C3 when built, address, macro output and compute when short
  t_stage: array [stage_index_t] of stage_t;
  t_write: write_t;
  t_older: array [1..2] of write_t;
  t_last: write_t;
  t_wdata: write_t;
  t_macro: array [slot_t] of row_t;
  t_pages: array [slot_t] of page_t;
  t_done: array [layer_t] of boolean;
  t_reference: array [slot_t] of row_t;
  t_accepted: array [layer_t] of array [seq_t] of boolean;

  -- readiness pipeline: input, queue, address, macro output, modify, write
  r_input: request_t;
  r_queue: array [0..QUEUE-1] of request_t;
  r_queue_count: 0..QUEUE;
  r_address: update_t;
  r_output: update_t;
  r_modify: update_t;
  r_write: update_t;
  r_macro: array [word_t] of word_data_t;
  r_fifo: array [0..EVENT_FIFO-1] of entry_t;
  r_fifo_count: 0..EVENT_FIFO;
  r_responses: array [entry_t] of count_t;
  r_loaded: array [entry_t] of boolean;
  r_reference: array [entry_t] of half_data_t;
  r_reference_events: array [entry_t] of 0..1;
  r_events: array [entry_t] of 0..1;

-- tracker helpers
function layer_count(l: layer_t): base_t;
begin
  if l = 0 then return LAYER0_COUNT; endif;
  return 1;
end;

function slot_of(l: layer_t): slot_t;
begin
  return l % SLOTS;
end;

function tag_of(l: layer_t): 0..(LAYERS-1)/SLOTS;
begin
  return l / SLOTS;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.layer;
  undefine s.seq;
  undefine s.row;
  undefine s.holds;
  undefine s.busy;
  undefine s.base;
  undefine s.forward;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.row;
end;

procedure clear_row(var r: row_t);
begin
  for b: bit_t do r[b] := false; endfor;
end;

-- slot state seen by a chunk
procedure read_slot(var c: stage_t);
var s: slot_t;
begin
  s := slot_of(c.layer);
  c.holds := t_pages[s].valid & t_pages[s].tag = tag_of(c.layer);
  c.busy := t_pages[s].valid & t_pages[s].tag != tag_of(c.layer);
  if c.holds then
    c.base := t_pages[s].base;
  else
    c.base := 0;
  endif;
end;

-- short pipeline: row seen by the compute stage, youngest matching write first
function bypass_row(s: slot_t; read_row: row_t): row_t;
begin
  if BYPASS != BYPASS_NONE & t_write.valid & t_write.slot = s then
    return t_write.row;
  endif;
  if BYPASS = BYPASS_ALL then
    if t_older[1].valid & t_older[1].slot = s then return t_older[1].row; endif;
    if t_older[2].valid & t_older[2].slot = s then return t_older[2].row; endif;
  endif;
  if BYPASS = BYPASS_LAST & t_last.valid & t_last.slot = s then
    return t_last.row;
  endif;
  return read_row;
end;

function lowest_missing(l: layer_t): base_t;
var b: base_t;
begin
  b := 0;
  while b < layer_count(l) & t_accepted[l][b] do
    b := b + 1;
  endwhile;
  return b;
end;

procedure tracker_reset();
begin
  for k: stage_index_t do clear_stage(t_stage[k]); endfor;
  clear_write(t_write);
  clear_write(t_older[1]);
  clear_write(t_older[2]);
  clear_write(t_last);
  clear_write(t_wdata);
  undefine t_macro;
  undefine t_reference;
  for s: slot_t do
    t_pages[s].valid := false;
    undefine t_pages[s].tag;
    undefine t_pages[s].base;
  endfor;
  for l: layer_t do
    t_done[l] := false;
    for q: seq_t do t_accepted[l][q] := false; endfor;
  endfor;
end;

-- readiness event at the FIFO input sets the done bit and frees the slot
procedure layer_event(l: layer_t);
var s: slot_t;
begin
  t_done[l] := true;
  s := slot_of(l);
  if t_pages[s].valid & t_pages[s].tag = tag_of(l) then
    t_pages[s].valid := false;
    undefine t_pages[s].tag;
    undefine t_pages[s].base;
    undefine t_reference[s];
  endif;
end;

-- decision, checked against the sequential tracker
procedure decide(c: stage_t; late: boolean; var next_write: write_t);
var s: slot_t;
var base: base_t;
var row: row_t;
var d: 0..65535;
begin
  s := slot_of(c.layer);
  if late then
    -- late copy
  elsif c.busy then
    -- busy, reported
  else
    if t_pages[s].valid then
      if !c.holds | t_pages[s].tag != tag_of(c.layer) | c.base != t_pages[s].base then
        error "compute stage sees stale slot state";
      endif;
    elsif c.holds then
      error "compute stage sees stale slot state";
    endif;
    if c.holds then
      for b: bit_t do
        if c.row[b] != t_reference[s][b] then
          error "compute stage sees a stale arrival map";
        endif;
      endfor;
    endif;

    base := c.base;
    row := c.row;
    d := (c.seq + 65536 - base) % 65536;
    if d >= WINDOW & d < 32768 then
      -- out of window, reported
    elsif d >= 32768 | row[c.seq % MAP] then
      -- duplicate
      assert t_accepted[c.layer][c.seq] "fresh chunk dropped as a duplicate";
    else
      assert !t_accepted[c.layer][c.seq] "chunk accepted twice";
      t_accepted[c.layer][c.seq] := true;
      row[c.seq % MAP] := true;
      while base < layer_count(c.layer) & row[base % MAP] do
        row[base % MAP] := false;
        base := base + 1;
      endwhile;
      t_pages[s].valid := true;
      t_pages[s].tag := tag_of(c.layer);
      t_pages[s].base := base;
      assert base = lowest_missing(c.layer) "window base is not the oldest missing chunk";
      t_reference[s] := row;
      next_write.valid := true;
      next_write.slot := s;
      next_write.row := row;
    endif;
  endif;
end;

-- short pipeline cycle: address, macro output, compute, write register
procedure short_cycle(new: stage_t);
var c: stage_t;
var next_write: write_t;
begin
  clear_write(next_write);

  -- compute
  c := t_stage[3];
  if c.valid then
    read_slot(c);
    if c.holds then
      c.row := bypass_row(slot_of(c.layer), c.row);
    else
      clear_row(c.row);
    endif;
    decide(c, t_done[c.layer], next_write);
  endif;

  -- macro read of the address stage, read-first against this cycle's write
  t_stage[3] := t_stage[2];
  t_stage[2] := t_stage[1];
  if t_stage[1].valid then
    t_stage[2].row := t_macro[slot_of(t_stage[1].layer)];
  endif;
  t_stage[1] := new;

  -- macro write
  if t_write.valid then
    t_macro[t_write.slot] := t_write.row;
  endif;
  if BYPASS = BYPASS_ALL then
    t_older[2] := t_older[1];
    t_older[1] := t_write;
  endif;
  if BYPASS = BYPASS_LAST & next_write.valid then
    t_last := next_write;
  endif;
  t_write := next_write;
end;

-- built pipeline cycle: stages A to C3, then the macro write
procedure built_cycle(new: stage_t; event: 0..LAYERS);
var b: stage_t;
var c1: stage_t;
var next_write: write_t;
begin
  clear_write(next_write);

  -- stage b: slot table read and forwarding compare
  b := t_stage[2];
  if b.valid then
    read_slot(b);
    b.forward := BYPASS = BYPASS_WDATA & t_wdata.valid & t_wdata.slot = slot_of(b.layer);
  endif;

  -- stage c1: the compare was registered a cycle before the data it selects
  c1 := t_stage[3];
  if c1.valid then
    if !c1.holds then
      clear_row(c1.row);
    elsif c1.forward then
      c1.row := t_wdata.row;
    endif;
  endif;

  -- stage c3: the events of this cycle make the chunk stale
  if t_stage[5].valid then
    decide(t_stage[5], t_done[t_stage[5].layer] | event = t_stage[5].layer, next_write);
  endif;

  -- single macro port, read or write
  if t_write.valid then
    if t_stage[1].valid then
      error "macro read and write in one cycle";
    endif;
    t_macro[t_write.slot] := t_write.row;
  endif;

  t_stage[5] := t_stage[4];
  t_stage[4] := c1;
  t_stage[3] := b;
  t_stage[2] := t_stage[1];
  if t_stage[1].valid then
    t_stage[2].row := t_macro[slot_of(t_stage[1].layer)];
  endif;
  t_stage[1] := new;

  -- write-data register keeps the last written row
  t_write := next_write;
  if next_write.valid then
    t_wdata := next_write;
  endif;

  if event != LAYERS then
    layer_event(event);
  endif;
end;

-- one tracker cycle with the chunk entering the first stage
procedure tracker_cycle(new: stage_t; event: 0..LAYERS);
begin
  if PIPELINE = PIPELINE_SHORT then
    if event != LAYERS then
      layer_event(event);
    endif;
    short_cycle(new);
  else
    built_cycle(new, event);
  endif;
end;

-- stage c3 of the built pipeline blocks entry, because its write takes the macro port next cycle
function tracker_can_issue(): boolean;
begin
  for k: stage_index_t do
    if t_stage[k].valid & (k < ISSUE_SPACING | (PIPELINE = PIPELINE_BUILT & k = 5)) then
      return false;
    endif;
  endfor;
  return true;
end;

function tracker_empty(): boolean;
begin
  for k: stage_index_t do
    if t_stage[k].valid then return false; endif;
  endfor;
  return !t_write.valid;
end;

function layer_complete(l: layer_t): boolean;
begin
  return lowest_missing(l) = layer_count(l);
end;

-- readiness helpers
function word_of(e: entry_t): word_t;
begin
  if e < 2 then return 0; endif;
  return e - 1;
end;

function half_of(e: entry_t): half_t;
begin
  if e = 1 then return 1; endif;
  return 0;
end;

function entry_of(w: word_t; h: half_t): entry_t;
begin
  if w = 0 then return h; endif;
  return w + 1;
end;

function entry_count(e: entry_t): count_t;
begin
  if e = 0 then return 2; endif;
  return 1;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.word;
  undefine u.add;
  undefine u.load;
  undefine u.expected;
  undefine u.data;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.expect;
  undefine r.entry;
end;

procedure merge(var u: update_t; r: request_t);
var h: half_t;
begin
  h := half_of(r.entry);
  if r.expect then
    u.load[h] := true;
    u.expected[h] := entry_count(r.entry);
  else
    if u.add[h] = MAX_COUNT then error "merged count overflow"; endif;
    u.add[h] := u.add[h] + 1;
  endif;
end;

procedure start_update(var u: update_t; r: request_t);
begin
  u.valid := true;
  u.word := word_of(r.entry);
  for h: half_t do
    u.add[h] := 0;
    u.load[h] := false;
    u.expected[h] := 0;
  endfor;
  merge(u, r);
end;

procedure fifo_push(e: entry_t);
begin
  if r_fifo_count = EVENT_FIFO then
    error "event FIFO overflow";
  endif;
  r_fifo[r_fifo_count] := e;
  r_fifo_count := r_fifo_count + 1;
end;

procedure readiness_reset();
begin
  clear_request(r_input);
  for i: 0..QUEUE-1 do clear_request(r_queue[i]); endfor;
  r_queue_count := 0;
  clear_update(r_address);
  clear_update(r_output);
  clear_update(r_modify);
  clear_update(r_write);
  for w: word_t do
    for h: half_t do
      r_macro[w][h].expected := 0;
      r_macro[w][h].committed := 0;
    endfor;
  endfor;
  undefine r_fifo;
  r_fifo_count := 0;
  for e: entry_t do
    r_responses[e] := 0;
    r_loaded[e] := false;
    r_reference[e].expected := 0;
    r_reference[e].committed := 0;
    r_reference_events[e] := 0;
    r_events[e] := 0;
  endfor;
end;

-- sequential reference, applied as a request enters the pipeline
procedure reference_apply(r: request_t);
var e: entry_t;
begin
  e := r.entry;
  if r.expect then
    r_reference[e].expected := entry_count(e);
  else
    r_reference[e].committed := r_reference[e].committed + 1;
  endif;
  if r_reference[e].expected != 0 & r_reference[e].committed = r_reference[e].expected then
    assert r_reference_events[e] = 0 "reference completes a layer twice";
    r_reference_events[e] := 1;
    r_reference[e].expected := 0;
    r_reference[e].committed := 0;
  endif;
end;

function bready(): boolean;
begin
  return r_queue_count + (r_input.valid ? 1 : 0) < QUEUE;
end;

function same_word(u: update_t; w: word_t): boolean;
begin
  return u.valid & u.word = w;
end;

-- one readiness cycle; request is this cycle's B handshake or EXPECT load
procedure readiness_cycle(request: request_t; event_ready: boolean);
var hold: boolean;
var writing: boolean;
var candidate: request_t;
var from_queue: boolean;
var target: 0..4;
var w: word_t;
var data: word_data_t;
var address_moves: boolean;
var i: 0..QUEUE;
begin
  hold := EVENT_FIFO - r_fifo_count < EVENT_HOLD_FREE;
  writing := r_write.valid;
  address_moves := !hold & r_address.valid & !writing;

  -- oldest request against the registers of this cycle
  from_queue := r_queue_count > 0;
  if from_queue then
    candidate := r_queue[0];
  else
    candidate := r_input;
  endif;
  target := 0;
  if candidate.valid then
    w := word_of(candidate.entry);
    if COMPARE & same_word(r_address, w) then
      target := 1;
    elsif COMPARE & same_word(r_output, w) then
      target := 2;
    elsif COMPARE & (same_word(r_modify, w) | same_word(r_write, w)) then
      -- wait until the older write is done
      target := 0;
    elsif !r_address.valid | address_moves then
      target := 3;
    endif;
  endif;

  -- write, modify, macro output and address stages
  if !hold then
    if writing then
      r_macro[r_write.word] := r_write.data;
    endif;
    clear_update(r_write);

    if r_modify.valid then
      data := r_modify.data;
      for h: half_t do
        if r_modify.load[h] then
          data[h].expected := r_modify.expected[h];
        endif;
        if data[h].committed + r_modify.add[h] > MAX_COUNT then
          error "committed count overflow";
        endif;
        data[h].committed := data[h].committed + r_modify.add[h];
        if data[h].expected != 0 & data[h].committed = data[h].expected then
          assert r_events[entry_of(r_modify.word, h)] < r_reference_events[entry_of(r_modify.word, h)]
            "event that the reference does not raise";
          r_events[entry_of(r_modify.word, h)] := r_events[entry_of(r_modify.word, h)] + 1;
          fifo_push(entry_of(r_modify.word, h));
          data[h].expected := 0;
          data[h].committed := 0;
        endif;
      endfor;
      r_write := r_modify;
      r_write.data := data;
      undefine r_write.add;
      undefine r_write.load;
      undefine r_write.expected;
    endif;

    r_modify := r_output;
    clear_update(r_output);

    -- writes have the macro first
    if address_moves then
      r_output := r_address;
      r_output.data := r_macro[r_address.word];
      clear_update(r_address);
    endif;
  endif;

  -- merge into the register that now holds the older update
  if target = 1 then
    if address_moves then
      merge(r_output, candidate);
    else
      merge(r_address, candidate);
    endif;
  elsif target = 2 then
    if hold then
      merge(r_output, candidate);
    else
      merge(r_modify, candidate);
    endif;
  elsif target = 3 then
    start_update(r_address, candidate);
  endif;

  -- queue
  if target != 0 & from_queue then
    i := 0;
    while i + 1 < r_queue_count do
      r_queue[i] := r_queue[i+1];
      i := i + 1;
    endwhile;
    r_queue_count := r_queue_count - 1;
    clear_request(r_queue[r_queue_count]);
  endif;
  if r_input.valid & !(target != 0 & !from_queue) then
    if r_queue_count = QUEUE then error "response queue overflow"; endif;
    r_queue[r_queue_count] := r_input;
    r_queue_count := r_queue_count + 1;
  endif;

  -- event output register is the FIFO head
  if event_ready & r_fifo_count > 0 then
    for k: 0..EVENT_FIFO-2 do
      if k + 1 < r_fifo_count then r_fifo[k] := r_fifo[k+1]; endif;
    endfor;
    r_fifo_count := r_fifo_count - 1;
    undefine r_fifo[r_fifo_count];
  endif;

  -- input register after the B handshake or the EXPECT request
  r_input := request;
  if request.valid then
    reference_apply(request);
  endif;
end;

function readiness_empty(): boolean;
begin
  return !r_input.valid & r_queue_count = 0 & !r_address.valid & !r_output.valid
    & !r_modify.valid & !r_write.valid;
end;

function readiness_finished(): boolean;
begin
  for e: entry_t do
    if r_responses[e] != entry_count(e) | !r_loaded[e] then return false; endif;
  endfor;
  return readiness_empty() & r_fifo_count = 0;
end;

startstate "reset"
begin
  assert BYPASS = BYPASS_NONE | (PIPELINE = PIPELINE_BUILT) = (BYPASS = BYPASS_WDATA)
    "bypass setting does not fit the pipeline";
  tracker_reset();
  readiness_reset();
end;

-- tracker: a chunk or a bubble every cycle, and events from readiness
ruleset l: layer_t; q: seq_t; event: 0..LAYERS do
  rule "tracker cycle with a chunk"
    UNIT = TRACKER & q < layer_count(l) & tracker_can_issue()
    & (event = LAYERS | (!t_done[event] & layer_complete(event)))
  ==>
  var c: stage_t;
  begin
    clear_stage(c);
    c.valid := true;
    c.layer := l;
    c.seq := q;
    tracker_cycle(c, event);
  end;
endruleset;

ruleset event: 0..LAYERS do
  rule "tracker cycle without a chunk"
    UNIT = TRACKER & (event = LAYERS | (!t_done[event] & layer_complete(event)))
  ==>
  var c: stage_t;
  begin
    clear_stage(c);
    tracker_cycle(c, event);
  end;
endruleset;

-- XFER_START once the tracker is empty; freed rows keep their old contents
rule "transfer start"
  UNIT = TRACKER & tracker_empty()
  & exists s: slot_t do t_pages[s].valid endexists
==>
begin
  for s: slot_t do
    t_pages[s].valid := false;
    undefine t_pages[s].tag;
    undefine t_pages[s].base;
    undefine t_reference[s];
    undefine t_macro[s];
  endfor;
  undefine t_wdata.row;
  for l: layer_t do
    t_done[l] := false;
    for q: seq_t do t_accepted[l][q] := false; endfor;
  endfor;
end;

-- readiness: at most one B handshake or EXPECT load a cycle
ruleset e: entry_t; kind: 0..2; event_ready: boolean do
  rule "readiness cycle"
    UNIT = READINESS
    & (kind = 0 | bready())
    & (kind != 1 | r_responses[e] < entry_count(e))
    & (kind != 2 | !r_loaded[e])
    & (kind != 0 | e = 0)
  ==>
  var r: request_t;
  begin
    if kind = 0 then
      clear_request(r);
    else
      r.valid := true;
      r.expect := kind = 2;
      r.entry := e;
      if kind = 1 then
        r_responses[e] := r_responses[e] + 1;
      else
        r_loaded[e] := true;
      endif;
    endif;
    readiness_cycle(r, event_ready);
  end;
endruleset;

rule "readiness finished"
  UNIT = READINESS & readiness_finished()
==>
begin
  readiness_reset();
end;

invariant "readiness equals the sequential reference when idle"
  UNIT != READINESS | !readiness_empty()
  | forall e: entry_t do
      r_macro[word_of(e)][half_of(e)].expected = r_reference[e].expected
      & r_macro[word_of(e)][half_of(e)].committed = r_reference[e].committed
      & r_events[e] = r_reference_events[e]
    endforall;

invariant "every completed layer has exactly one event"
  UNIT != READINESS | !readiness_finished()
  | forall e: entry_t do r_events[e] = 1 endforall;

-- tracker cases that the built pipeline must reach
cover "forwarded row in stage c1"
  UNIT != TRACKER | PIPELINE != PIPELINE_BUILT
  | (t_stage[3].valid & t_stage[3].holds & t_stage[3].forward);

cover "duplicate found in the forwarded row"
  UNIT != TRACKER | PIPELINE != PIPELINE_BUILT
  | (t_stage[3].valid & t_stage[3].holds & t_stage[3].forward
     & t_wdata.row[t_stage[3].seq % MAP]);

cover "macro row read after a write of the other slot"
  UNIT != TRACKER | PIPELINE != PIPELINE_BUILT
  | (t_stage[3].valid & t_stage[3].holds & !t_stage[3].forward
     & t_wdata.valid & t_wdata.slot != slot_of(t_stage[3].layer));

cover "arrival map wrapped"
  UNIT != TRACKER | PIPELINE != PIPELINE_BUILT | t_accepted[0][MAP];

cover "slot taken over by the layer sharing it"
  UNIT != TRACKER | PIPELINE != PIPELINE_BUILT
  | (t_pages[0].valid & t_pages[0].tag = tag_of(2));
