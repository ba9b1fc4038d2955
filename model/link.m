-- link protocol of kvx_rx at the smallest colliding size

-- sizes
const
  LAYERS: 3;
  SLOTS: 2;
  WINDOW: 2;
  MAP: 4;
  MAX_COUNT: 3;
  LAYER0_COUNT: 3;
  LAND: 1;
  NET_CAP: 2;
  OUT_CAP: 1;
  REPORT_CAP: 1;
  USES: 2;
  FAULTS: 1;

-- switches
const
  START_WAITS_IDLE: true;
  REUSE_DRAINED: true;
  CREDIT_INIT_DROPS: true;
  ABORT: true;

type
  layer_t: 0..LAYERS-1;
  seq_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  slot_t: 0..SLOTS-1;
  use_t: 0..USES-1;
  bit_t: 0..MAP-1;
  fault_t: enum { CLEAN, BAD_HEADER, BAD_PAYLOAD };
  reason_t: enum { PAYLOAD_CRC, HEADER_CRC, WINDOW_DROP, BUSY, LOOKUP };

  chunk_t: record
    use: use_t;
    layer: layer_t;
    seq: seq_t;
    fault: fault_t;
  end;

  report_t: record
    reason: reason_t;
    layer: layer_t;
    seq: seq_t;
    base: count_t;
  end;

  page_t: record
    valid: boolean;
    tag: 0..(LAYERS-1)/SLOTS;
    base: count_t;
    map: array [bit_t] of boolean;
  end;

  entry_t: record
    expected: count_t;
    committed: count_t;
  end;

var
  -- network between the sending block and the port transport
  network: array [0..NET_CAP-1] of chunk_t;
  network_count: 0..NET_CAP;

  -- port transport and parser
  credits: 0..LAND;
  receiving: boolean;
  parser_chunk: chunk_t;
  credits_due: 0..LAND;

  -- landing buffer, in order
  landing: array [0..LAND-1] of chunk_t;
  landing_count: 0..LAND;

  -- retransmit reports, in order
  reports: array [0..REPORT_CAP-1] of report_t;
  report_count: 0..REPORT_CAP;

  -- core side
  generation: 0..1;
  done: array [layer_t] of boolean;
  pages: array [slot_t] of page_t;
  readiness: array [layer_t] of entry_t;
  outstanding: array [0..OUT_CAP-1] of chunk_t;
  outstanding_count: 0..OUT_CAP;
  uncounted: 0..OUT_CAP;
  start_hold: boolean;

  -- software and sender
  use: use_t;
  next_chunk: 0..LAYERS*MAX_COUNT;
  resend: array [layer_t] of array [seq_t] of boolean;
  expect_loaded: array [layer_t] of boolean;
  event_seen: array [layer_t] of boolean;
  recover: boolean;
  faults: 0..FAULTS;

  -- written chunks of the current use
  written: array [layer_t] of array [seq_t] of boolean;

-- layer sizes
function chunk_count(l: layer_t): count_t;
begin
  if l = 0 then return LAYER0_COUNT; endif;
  return 1;
end;

function total_chunks(): 0..LAYERS*MAX_COUNT;
var n: 0..LAYERS*MAX_COUNT;
begin
  n := 0;
  for l: layer_t do n := n + chunk_count(l); endfor;
  return n;
end;

function slot_of(l: layer_t): slot_t;
begin
  return l % SLOTS;
end;

function tag_of(l: layer_t): 0..(LAYERS-1)/SLOTS;
begin
  return l / SLOTS;
end;

function generation_of(u: use_t): 0..1;
begin
  return u % 2;
end;

-- bags kept sorted so that equal contents give one state
function chunk_key(c: chunk_t): 0..1023;
var f: 0..2;
begin
  switch c.fault
    case CLEAN: f := 0;
    case BAD_HEADER: f := 1;
    case BAD_PAYLOAD: f := 2;
  endswitch;
  return ((c.use * LAYERS + c.layer) * MAX_COUNT + c.seq) * 3 + f;
end;

procedure network_push(c: chunk_t);
var i: 0..NET_CAP;
var t: chunk_t;
begin
  assert network_count < NET_CAP "network overflow";
  i := network_count;
  network[i] := c;
  network_count := network_count + 1;
  while i > 0 & chunk_key(network[i-1]) > chunk_key(network[i]) do
    t := network[i-1];
    network[i-1] := network[i];
    network[i] := t;
    i := i - 1;
  endwhile;
end;

procedure network_remove(i: 0..NET_CAP-1);
var j: 0..NET_CAP;
begin
  j := i;
  while j + 1 < network_count do
    network[j] := network[j+1];
    j := j + 1;
  endwhile;
  network_count := network_count - 1;
  undefine network[network_count];
end;

procedure outstanding_push(c: chunk_t);
var i: 0..OUT_CAP;
var t: chunk_t;
begin
  i := outstanding_count;
  outstanding[i] := c;
  outstanding_count := outstanding_count + 1;
  while i > 0 & chunk_key(outstanding[i-1]) > chunk_key(outstanding[i]) do
    t := outstanding[i-1];
    outstanding[i-1] := outstanding[i];
    outstanding[i] := t;
    i := i - 1;
  endwhile;
end;

procedure outstanding_remove(i: 0..OUT_CAP-1);
var j: 0..OUT_CAP;
begin
  j := i;
  while j + 1 < outstanding_count do
    outstanding[j] := outstanding[j+1];
    j := j + 1;
  endwhile;
  outstanding_count := outstanding_count - 1;
  undefine outstanding[outstanding_count];
end;

procedure report_push(r: reason_t; l: layer_t; s: seq_t; b: count_t; fields: boolean);
begin
  assert report_count < REPORT_CAP "report queue overflow";
  reports[report_count].reason := r;
  if fields then
    reports[report_count].layer := l;
    reports[report_count].seq := s;
  endif;
  if r = WINDOW_DROP then
    reports[report_count].base := b;
  endif;
  report_count := report_count + 1;
end;

procedure report_pop();
var i: 0..REPORT_CAP;
begin
  i := 0;
  while i + 1 < report_count do
    reports[i] := reports[i+1];
    i := i + 1;
  endwhile;
  report_count := report_count - 1;
  undefine reports[report_count];
end;

procedure credit_due();
begin
  assert credits_due < LAND "credit returned for a slot that is not free";
  credits_due := credits_due + 1;
end;

-- readiness: event when committed reaches a nonzero expected count
procedure check_event(l: layer_t);
var s: slot_t;
begin
  if readiness[l].expected != 0 & readiness[l].committed = readiness[l].expected then
    assert !event_seen[l] "second event for one layer";
    assert readiness[l].expected = chunk_count(l) "event with a wrong expected count";
    for q: seq_t do
      if q < chunk_count(l) then
        assert written[l][q] "event before every chunk was written";
      endif;
    endfor;
    for i: 0..OUT_CAP-1 do
      if i < outstanding_count then
        assert outstanding[i].layer != l | outstanding[i].use != use "event while a write of the layer is outstanding";
      endif;
    endfor;
    event_seen[l] := true;
    done[l] := true;
    s := slot_of(l);
    if pages[s].valid & pages[s].tag = tag_of(l) then
      pages[s].valid := false;
      undefine pages[s].tag;
      undefine pages[s].base;
      undefine pages[s].map;
    endif;
    readiness[l].expected := 0;
    readiness[l].committed := 0;
  endif;
end;

procedure clear_use();
begin
  next_chunk := 0;
  recover := false;
  for l: layer_t do
    -- only layer 0 has its expected count loaded at a free time
    expect_loaded[l] := l != 0;
    if l != 0 then
      readiness[l].expected := chunk_count(l);
    endif;
    event_seen[l] := false;
    for q: seq_t do
      resend[l][q] := false;
      written[l][q] := false;
    endfor;
  endfor;
end;

procedure reset_all();
begin
  undefine network;
  network_count := 0;
  credits := LAND;
  receiving := false;
  undefine parser_chunk;
  credits_due := 0;
  undefine landing;
  landing_count := 0;
  undefine reports;
  report_count := 0;
  generation := 0;
  for l: layer_t do
    done[l] := false;
    readiness[l].expected := 0;
    readiness[l].committed := 0;
  endfor;
  for s: slot_t do
    pages[s].valid := false;
    undefine pages[s].tag;
    undefine pages[s].base;
    undefine pages[s].map;
  endfor;
  undefine outstanding;
  outstanding_count := 0;
  uncounted := 0;
  start_hold := false;
  use := 0;
  faults := 0;
  clear_use();
end;

function in_flight_generation(g: 0..1): boolean;
begin
  for i: 0..NET_CAP-1 do
    if i < network_count & generation_of(network[i].use) = g then return true; endif;
  endfor;
  for i: 0..LAND-1 do
    if i < landing_count & generation_of(landing[i].use) = g then return true; endif;
  endfor;
  if receiving & generation_of(parser_chunk.use) = g then return true; endif;
  return false;
end;

function use_complete(): boolean;
begin
  for l: layer_t do
    if !event_seen[l] then return false; endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  if network_count != 0 | receiving | landing_count != 0 | report_count != 0 | outstanding_count != 0 then
    return false;
  endif;
  if next_chunk != total_chunks() | recover | start_hold then return false; endif;
  for l: layer_t do
    for q: seq_t do
      if resend[l][q] then return false; endif;
    endfor;
  endfor;
  return true;
end;

startstate "reset"
begin
  reset_all();
end;

-- sender
rule "send next chunk"
  !start_hold & next_chunk < total_chunks() & network_count < NET_CAP
==>
var c: chunk_t;
var n: 0..LAYERS*MAX_COUNT;
var found: boolean;
begin
  n := next_chunk;
  found := false;
  for l: layer_t do
    if !found & n < chunk_count(l) then
      c.layer := l;
      c.seq := n;
      found := true;
    elsif !found then
      n := n - chunk_count(l);
    endif;
  endfor;
  c.use := use;
  c.fault := CLEAN;
  network_push(c);
  next_chunk := next_chunk + 1;
end;

ruleset l: layer_t; q: seq_t do
  rule "resend chunk"
    resend[l][q] & !start_hold & network_count < NET_CAP
  ==>
  var c: chunk_t;
  begin
    c.use := use;
    c.layer := l;
    c.seq := q;
    c.fault := CLEAN;
    network_push(c);
    resend[l][q] := false;
  end;
endruleset;

-- network faults
ruleset i: 0..NET_CAP-1 do
  rule "duplicate chunk"
    i < network_count & network_count < NET_CAP & faults < FAULTS
  ==>
  begin
    network_push(network[i]);
    faults := faults + 1;
  end;

  rule "corrupt header"
    i < network_count & network[i].fault = CLEAN & faults < FAULTS
  ==>
  var c: chunk_t;
  begin
    c := network[i];
    c.fault := BAD_HEADER;
    network_remove(i);
    network_push(c);
    faults := faults + 1;
  end;

  rule "corrupt payload"
    i < network_count & network[i].fault = CLEAN & faults < FAULTS
  ==>
  var c: chunk_t;
  begin
    c := network[i];
    c.fault := BAD_PAYLOAD;
    network_remove(i);
    network_push(c);
    faults := faults + 1;
  end;

  -- the transport takes any chunk of the network, so chunks arrive reordered
  rule "header beat"
    i < network_count & credits > 0 & !receiving
  ==>
  begin
    parser_chunk := network[i];
    network_remove(i);
    receiving := true;
    credits := credits - 1;
  end;
endruleset;

-- parser
rule "last beat"
  receiving & (parser_chunk.fault = CLEAN | report_count < REPORT_CAP)
==>
begin
  switch parser_chunk.fault
    case BAD_HEADER:
      report_push(HEADER_CRC, 0, 0, 0, false);
      credit_due();
    case BAD_PAYLOAD:
      report_push(PAYLOAD_CRC, parser_chunk.layer, parser_chunk.seq, 0, true);
      credit_due();
    case CLEAN:
      if landing_count = LAND then
        error "chunk arrived with no free landing slot";
      endif;
      landing[landing_count] := parser_chunk;
      landing_count := landing_count + 1;
  endswitch;
  receiving := false;
  undefine parser_chunk;
end;

rule "credit"
  credits_due > 0
==>
begin
  if credits = LAND then
    error "credit beyond the landing slots";
  endif;
  credits := credits + 1;
  credits_due := credits_due - 1;
end;

-- net reset: the chunk being received is lost, credits are counted again
rule "net reset"
  faults < FAULTS
==>
begin
  receiving := false;
  undefine parser_chunk;
  if CREDIT_INIT_DROPS then
    credits := 0;
  endif;
  credits_due := LAND - landing_count;
  if credits + credits_due > LAND then
    error "net reset returns credits the transport still holds";
  endif;
  recover := true;
  faults := faults + 1;
end;

-- admission
ruleset miss: boolean do
  rule "admit landed chunk"
    landing_count > 0 & !start_hold & report_count < REPORT_CAP & outstanding_count < OUT_CAP
    & (!miss | faults < FAULTS)
  ==>
  var c: chunk_t;
  var s: slot_t;
  var base: count_t;
  var d: 0..65535;
  var map: array [bit_t] of boolean;
  var i: 0..LAND;
  begin
    c := landing[0];
    i := 0;
    while i + 1 < landing_count do
      landing[i] := landing[i+1];
      i := i + 1;
    endwhile;
    landing_count := landing_count - 1;
    undefine landing[landing_count];
    credit_due();
    s := slot_of(c.layer);

    if generation_of(c.use) != generation | done[c.layer] then
      -- late copy, dropped without report

    elsif miss then
      faults := faults + 1;
      report_push(LOOKUP, c.layer, c.seq, 0, true);

    elsif pages[s].valid & pages[s].tag != tag_of(c.layer) then
      report_push(BUSY, c.layer, c.seq, 0, true);

    else
      if pages[s].valid then
        base := pages[s].base;
        map := pages[s].map;
      else
        base := 0;
        for b: bit_t do map[b] := false; endfor;
      endif;
      d := (c.seq + 65536 - base) % 65536;

      if d >= WINDOW & d < 32768 then
        report_push(WINDOW_DROP, c.layer, c.seq, base, true);

      elsif d >= 32768 | map[c.seq % MAP] then
        -- duplicate

      else
        assert c.use = use "chunk of an earlier use written";
        assert !written[c.layer][c.seq] "chunk written twice";
        written[c.layer][c.seq] := true;
        map[c.seq % MAP] := true;
        while base < MAX_COUNT & map[base % MAP] do
          map[base % MAP] := false;
          base := base + 1;
        endwhile;
        pages[s].valid := true;
        pages[s].tag := tag_of(c.layer);
        pages[s].base := base;
        pages[s].map := map;
        outstanding_push(c);
        uncounted := uncounted + 1;
      endif;
    endif;
  end;
endruleset;

-- write response, counted in readiness
ruleset i: 0..OUT_CAP-1 do
  rule "write response"
    i < outstanding_count
  ==>
  var c: chunk_t;
  begin
    c := outstanding[i];
    outstanding_remove(i);
    uncounted := uncounted - 1;
    assert c.use = use & generation_of(c.use) = generation "response counted into another use";
    if readiness[c.layer].committed = MAX_COUNT then
      error "committed count overflow";
    endif;
    readiness[c.layer].committed := readiness[c.layer].committed + 1;
    check_event(c.layer);
  end;
endruleset;

ruleset l: layer_t do
  rule "expect load"
    !expect_loaded[l] & !start_hold
  ==>
  begin
    expect_loaded[l] := true;
    readiness[l].expected := chunk_count(l);
    check_event(l);
  end;
endruleset;

-- software: reports and recovery
rule "take report"
  report_count > 0
==>
var r: report_t;
begin
  r := reports[0];
  report_pop();
  switch r.reason
    case HEADER_CRC:
      recover := true;
    case WINDOW_DROP:
      if !event_seen[r.layer] then
        resend[r.layer][r.seq] := true;
        if r.base < chunk_count(r.layer) then
          resend[r.layer][r.base] := true;
        endif;
      endif;
    else
      if !event_seen[r.layer] & r.seq < chunk_count(r.layer) then
        resend[r.layer][r.seq] := true;
      endif;
  endswitch;
end;

-- WINDOW_STATUS of every unfinished layer, then resend from its base
rule "recover from window status"
  recover
==>
var s: slot_t;
var first: count_t;
begin
  for l: layer_t do
    s := slot_of(l);
    if !event_seen[l] & !done[l] then
      if pages[s].valid & pages[s].tag = tag_of(l) then
        first := pages[s].base;
      else
        first := 0;
      endif;
      for q: seq_t do
        if q >= first & q < chunk_count(l) then
          resend[l][q] := true;
        endif;
      endfor;
    endif;
  endfor;
  recover := false;
end;

-- XFER_START for the next use of the transfer ID
-- software may also restart the ID while a write of the old use is outstanding
rule "transfer start"
  (use_complete() | (ABORT & uncounted > 0)) & use < USES-1 & !start_hold
  & (!REUSE_DRAINED | !in_flight_generation(generation_of(use+1)))
==>
begin
  start_hold := true;
end;

rule "transfer start takes effect"
  start_hold & (!START_WAITS_IDLE | uncounted = 0)
==>
begin
  generation := generation_of(use+1);
  for l: layer_t do
    done[l] := false;
    readiness[l].expected := 0;
    readiness[l].committed := 0;
  endfor;
  for s: slot_t do
    pages[s].valid := false;
    undefine pages[s].tag;
    undefine pages[s].base;
    undefine pages[s].map;
  endfor;
  start_hold := false;
  use := use + 1;
  clear_use();
end;

rule "all uses complete"
  use = USES-1 & use_complete() & quiet()
==>
begin
  reset_all();
end;

-- credits are conserved
invariant "credit conservation"
  credits + (receiving ? 1 : 0) + landing_count + credits_due = LAND;

function base_is_oldest_missing(l: layer_t): boolean;
var s: slot_t;
begin
  s := slot_of(l);
  if !pages[s].valid | pages[s].tag != tag_of(l) | done[l] then return true; endif;
  if pages[s].base > chunk_count(l) then return false; endif;
  for q: seq_t do
    if q < pages[s].base & !written[l][q] then return false; endif;
    if q = pages[s].base & written[l][q] then return false; endif;
  endfor;
  return true;
end;

invariant "window base is the oldest missing chunk"
  forall l: layer_t do base_is_oldest_missing(l) endforall;

invariant "uncounted writes match the outstanding table"
  uncounted = outstanding_count;

liveness "every use completes"
  use = USES-1 & use_complete();
