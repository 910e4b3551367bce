-- broken variants, selected by the make target
const
  BUG_O3 : 0;
  BUG_O6 : 0;
  BUG_O7 : 0;
  BUG_O8 : 0;
  BUG_O9 : 0;
  BUG_OWN : 0;
  BUG_ROW : 0;
  BUG_ALLOCATE : 0;
  BUG_GATE : 0;
  BUG_WRITING : 0;
  BUG_CLOSED : 0;

  -- 1 selects the refill gate closed by every live entry, with discard marking at allocation
  TODAY_GATE : 0;

  -- 1 selects the stage t check as first written (entries uncommitted at stage d), 0 the commit flag
  LITERAL_O7 : 0;

  REQUESTS : 2;
  SCENARIOS : 5;
  FIRST_SCENARIO : 0;
  LAST_SCENARIO : SCENARIOS-1;
  FIRST_KEY : 0;
  LAST_KEY : 3;
  DEPTH : 6;
  INBOX : 3;
  REPLAYS : 6;

type
  region_t : 0..1;
  variant_t : 0..1;
  block_t : 0..1;
  seq_t : 0..REQUESTS-1;
  lane_t : 0..1;
  port_t : 0..1;
  scenario_t : 0..SCENARIOS-1;
  frame_t : 0..REQUESTS+1;
  result_t : 0..REQUESTS+3;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  inbox_t : 0..INBOX-1;
  inbox_count_t : 0..INBOX;

  descriptor_t : record
    valid : boolean;
    variant : variant_t;
    block : block_t;
  end;

  translation_t : record
    variant : variant_t;
    frame : frame_t;
  end;

  operation_t : enum { register, invalidate };

  request_t : record
    op : operation_t;
    region : region_t;
    variant : variant_t;
    block : block_t;
  end;

  phase_t : enum { unused, staging, writing, committed, retired };

  entry_t : record
    phase : phase_t;
    range_known : boolean;
    range_valid : boolean;
    first : block_t;
    result : descriptor_t;
  end;

  message_kind_t : enum { fetch_data, probe_hit, probe_miss, list_data, state_data, write_ack };

  message_t : record
    kind : message_kind_t;
    data : descriptor_t;
  end;

  lane_state_t : enum { lane_idle, lane_fetching, lane_staging, lane_writing, lane_committed, lane_landing };
  probe_state_t : enum { probe_none, probe_sent, probe_answered, probe_reading, probe_have };

  lane_record_t : record
    state : lane_state_t;
    seq : seq_t;
    staged : boolean;
    probe : probe_state_t;
    read : descriptor_t;
    translations_posted : boolean;
    acked : boolean;
    inbox : array [inbox_t] of message_t;
    count : inbox_count_t;
  end;

  purpose_t : enum { fetch_read, list_read, state_read, translation_write, descriptor_write, refill_read };

  command_t : record
    purpose : purpose_t;
    lane : lane_t;
    seq : seq_t;
    index : 0..1;
    descriptor : descriptor_t;
    translation : translation_t;
  end;

  refill_kind_t : enum { descriptor_refill, translation_refill };

  refill_t : record
    busy : boolean;
    kind : refill_kind_t;
    target : 0..1;
    discard : boolean;
    returned : boolean;
    descriptor : descriptor_t;
    translation : translation_t;
  end;

  lookup_state_t : enum { lookup_idle, stage_d, stage_t, lookup_parked, lookup_gated, lookup_refilling, lookup_closed, lookup_done };

  lookup_record_t : record
    state : lookup_state_t;
    region : region_t;
    variant : variant_t;
    descriptor : descriptor_t;
    uncommitted : array [seq_t] of boolean;
    parked_on : array [seq_t] of boolean;
    need : refill_kind_t;
    refetched : boolean;
    replays : 0..REPLAYS;
    crossed : boolean;
    woken : boolean;
    allowed : array [result_t] of boolean;
  end;

  cache_descriptor_t : record
    present : boolean;
    data : descriptor_t;
  end;

  cache_translation_t : record
    present : boolean;
    data : translation_t;
  end;

var
  scenario : scenario_t;
  script : array [seq_t] of request_t;
  expected : array [seq_t] of boolean;
  expected_descriptor : array [region_t] of descriptor_t;
  expected_translation : array [block_t] of translation_t;

  committed_descriptor : array [region_t] of descriptor_t;
  committed_translation : array [block_t] of translation_t;
  host_descriptor : array [region_t] of descriptor_t;
  host_translation : array [block_t] of translation_t;
  descriptor_cache : array [region_t] of cache_descriptor_t;
  translation_cache : array [block_t] of cache_translation_t;

  rewrite_descriptor : array [region_t] of cache_descriptor_t;
  rewrite_translation : array [block_t] of cache_translation_t;

  entry : array [seq_t] of entry_t;
  decided : array [seq_t] of boolean;
  completed : array [seq_t] of boolean;
  landed : array [region_t] of -1..REQUESTS-1;

  lane : array [lane_t] of lane_record_t;
  next_fetch : 0..REQUESTS;
  in_flight : 0..2;

  pending : array [slot_t] of command_t;
  pending_count : count_t;

  refill : refill_t;
  lookup : array [port_t] of lookup_record_t;
  errors_left : 0..1;

  seen : array [seq_t] of entry_t;
  fetch_issued : boolean;
  descriptor_row_written : array [region_t] of boolean;
  translation_row_written : array [block_t] of boolean;
  rewrite_descriptor_delay : array [region_t] of 0..2;
  rewrite_translation_delay : array [block_t] of 0..2;

-- reference tables

function evaluate(region : region_t; variant : variant_t) : result_t;
var d : descriptor_t; x : translation_t;
begin
  d := committed_descriptor[region];
  if !d.valid | d.variant != variant then return 0; endif;
  x := committed_translation[d.block];
  if x.variant != d.variant then return 1; endif;
  return x.frame + 2;
end;

procedure note_commit(s : seq_t);
begin
  for p : port_t do
    if lookup[p].state = stage_t then
      if script[s].region = lookup[p].region |
         (entry[s].range_valid & entry[s].first = lookup[p].descriptor.block) then
        lookup[p].crossed := true;
      endif;
    endif;
  endfor;
end;

procedure note_instant();
begin
  for p : port_t do
    if lookup[p].state != lookup_idle & lookup[p].state != lookup_done then
      lookup[p].allowed[evaluate(lookup[p].region, lookup[p].variant)] := true;
    endif;
  endfor;
end;

function live(s : seq_t) : boolean;
begin
  return seen[s].phase = staging | seen[s].phase = writing | seen[s].phase = committed;
end;

function older_same_region(s : seq_t) : boolean;
begin
  return exists t : seq_t do t < s & live(t) & script[t].region = script[s].region endexists;
end;

function region_live(region : region_t) : boolean;
begin
  return exists t : seq_t do live(t) & script[t].region = region endexists;
end;

function range_holds(t : seq_t; block : block_t) : boolean;
begin
  return live(t) & seen[t].range_known & seen[t].range_valid & seen[t].first = block;
end;

function registration_holds(block : block_t) : boolean;
begin
  return exists t : seq_t do range_holds(t, block) & script[t].op = register endexists;
end;

function conflict(s : seq_t; t : seq_t) : boolean;
begin
  if script[s].region = script[t].region then return true; endif;
  if !expected[s] | !expected[t] then return false; endif;
  if script[s].op = invalidate & script[t].op = invalidate then return false; endif;
  return entry[s].range_valid & entry[t].range_valid & entry[s].first = entry[t].first;
end;

procedure decide(s : seq_t; commit : boolean);
begin
  assert !decided[s] "request decided twice";
  assert commit = expected[s] "status differs from fetch-order serial result";
  for t : seq_t do
    if t > s & decided[t] & conflict(s, t) then
      error "younger conflicting request took effect first";
    endif;
  endfor;
  decided[s] := true;
end;

-- properties

function all_done() : boolean;
begin
  return next_fetch = REQUESTS &
    (forall s : seq_t do entry[s].phase = retired & completed[s] endforall) &
    (forall p : port_t do lookup[p].state = lookup_done endforall) &
    !refill.busy & pending_count = 0;
end;

-- the ports are alike, so one order of each key pair is enough
assume "ports in key order"
  lookup[0].region * 2 + lookup[0].variant <= lookup[1].region * 2 + lookup[1].variant;

invariant "one writer per descriptor"
  forall s : seq_t do forall t : seq_t do
    s = t | !(entry[s].phase = writing & entry[t].phase = writing & script[s].region = script[t].region)
  endforall endforall;

invariant "one writer per translation"
  forall s : seq_t do forall t : seq_t do
    s = t | !(entry[s].phase = writing & entry[t].phase = writing &
              script[s].op = register & script[t].op = register & script[s].block = script[t].block)
  endforall endforall;

invariant "host tables equal the committed tables when idle"
  !all_done() |
  ((forall r : region_t do
      host_descriptor[r] = committed_descriptor[r] & committed_descriptor[r] = expected_descriptor[r]
    endforall) &
   (forall b : block_t do
      host_translation[b] = committed_translation[b] & committed_translation[b] = expected_translation[b]
    endforall));

-- dma

procedure post(c : command_t);
begin
  assert pending_count < DEPTH "dma queue overflow";
  pending[pending_count] := c;
  pending_count := pending_count + 1;
end;

function requester(c : command_t) : 0..5;
begin
  switch c.purpose
  case fetch_read: return 0;
  case list_read, state_read: return 1 + c.lane;
  case translation_write, descriptor_write: return 3 + c.lane;
  else return 5;
  endswitch;
end;

function unit(c : command_t) : 0..4;
begin
  switch c.purpose
  case fetch_read, list_read: return 0;
  case state_read, descriptor_write: return 1 + c.index;
  case translation_write: return 3 + c.index;
  else
    if refill.kind = descriptor_refill then return 1 + c.index; endif;
    return 3 + c.index;
  endswitch;
end;

function may_execute(i : slot_t) : boolean;
begin
  return forall j : slot_t do
    j >= i | !(requester(pending[j]) = requester(pending[i]) |
               (unit(pending[i]) != 0 & unit(pending[j]) = unit(pending[i])))
  endforall;
end;

procedure deliver(l : lane_t; kind : message_kind_t; data : descriptor_t);
begin
  assert lane[l].count < INBOX "lane inbox overflow";
  lane[l].inbox[lane[l].count].kind := kind;
  lane[l].inbox[lane[l].count].data := data;
  lane[l].count := lane[l].count + 1;
end;

procedure pop(l : lane_t);
begin
  for i : inbox_t do
    if i + 1 < lane[l].count then lane[l].inbox[i] := lane[l].inbox[i + 1]; endif;
  endfor;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].inbox[lane[l].count];
end;

function free_descriptor(variant : variant_t) : descriptor_t;
var d : descriptor_t;
begin
  d.valid := false; d.variant := variant; d.block := 0;
  return d;
end;

procedure clear_lane(l : lane_t);
begin
  lane[l].state := lane_idle;
  undefine lane[l].seq;
  undefine lane[l].read;
  lane[l].staged := false;
  lane[l].probe := probe_none;
  lane[l].translations_posted := false;
  lane[l].acked := false;
end;

procedure dma_execute(i : slot_t);
var c : command_t; d : descriptor_t; s : seq_t;
begin
  c := pending[i];
  for j : slot_t do
    if j >= i & j + 1 < pending_count then pending[j] := pending[j + 1]; endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
  undefine d;
  switch c.purpose
  case fetch_read:
    deliver(c.lane, fetch_data, d);
  case list_read:
    deliver(c.lane, list_data, d);
  case state_read:
    deliver(c.lane, state_data, host_descriptor[c.index]);
  case translation_write:
    host_translation[c.index] := c.translation;
    deliver(c.lane, write_ack, d);
  case descriptor_write:
    s := c.seq;
    if landed[c.index] >= s then
      error "host descriptor writes landed out of fetch order";
    endif;
    landed[c.index] := s;
    host_descriptor[c.index] := c.descriptor;
    deliver(c.lane, write_ack, d);
  case refill_read:
    if !refill.busy | refill.returned then error "refill return not expected"; endif;
    refill.returned := true;
    if refill.kind = descriptor_refill then
      refill.descriptor := host_descriptor[c.index];
    else
      refill.translation := host_translation[c.index];
    endif;
  endswitch;
end;

-- cache rows

procedure write_descriptor_row(r : region_t; d : descriptor_t);
begin
  assert !descriptor_row_written[r] "two descriptor writes to one row in a cycle";
  descriptor_row_written[r] := true;
  descriptor_cache[r].present := true;
  descriptor_cache[r].data := d;
end;

procedure write_translation_row(b : block_t; x : translation_t);
begin
  assert !translation_row_written[b] "two translation writes to one row in a cycle";
  translation_row_written[b] := true;
  translation_cache[b].present := true;
  translation_cache[b].data := x;
end;

procedure drop_descriptor_row(r : region_t);
begin
  descriptor_cache[r].present := false;
  undefine descriptor_cache[r].data;
end;

procedure drop_translation_row(b : block_t);
begin
  translation_cache[b].present := false;
  undefine translation_cache[b].data;
end;

-- one lane cycle

procedure set_invalidate_range(s : seq_t; d : descriptor_t);
begin
  if script[s].op = invalidate then
    entry[s].range_known := true;
    entry[s].range_valid := d.valid;
    entry[s].first := d.block;
  endif;
end;

function write_start_allowed(s : seq_t) : boolean;
begin
  return forall t : seq_t do
    t >= s | !live(t) |
    ((script[t].region != script[s].region | seen[t].phase = committed) &
     (!(range_holds(t, script[s].block) & script[s].op = register) | seen[t].phase = committed) &
     (BUG_O3 = 1 | script[s].op = invalidate | script[t].op = register | seen[t].range_known))
  endforall;
end;

procedure mark_refill(s : seq_t);
begin
  if BUG_O8 = 0 & refill.busy then
    if refill.kind = descriptor_refill & refill.target = script[s].region then
      refill.discard := true;
    endif;
    if refill.kind = translation_refill & script[s].op = register & refill.target = script[s].block then
      refill.discard := true;
    endif;
  endif;
end;

procedure start_write(l : lane_t);
var s : seq_t; d : descriptor_t; source : seq_t; found : boolean; accept : boolean;
begin
  s := lane[l].seq;
  found := false;
  for t : seq_t do
    if t < s & live(t) & script[t].region = script[s].region then
      source := t; found := true;
    endif;
  endfor;
  if found then
    assert seen[source].phase = committed "forwarded state not committed";
    d := seen[source].result;
    set_invalidate_range(s, d);
  else
    d := lane[l].read;
  endif;

  if script[s].op = register then
    accept := !d.valid;
  else
    accept := d.valid & d.variant = script[s].variant;
  endif;

  if accept then
    if script[s].op = register then
      entry[s].result.valid := true;
      entry[s].result.variant := script[s].variant;
      entry[s].result.block := script[s].block;
    else
      entry[s].result := free_descriptor(script[s].variant);
    endif;
    entry[s].phase := writing;
    if TODAY_GATE = 0 then mark_refill(s); endif;
    lane[l].state := lane_writing;
  else
    entry[s].result := d;
    entry[s].range_valid := false;
    decide(s, false);
    entry[s].phase := retired;
    assert !completed[s] "completion queued twice";
    completed[s] := true;
    in_flight := in_flight - 1;
    clear_lane(l);
  endif;
end;

procedure dispatch(l : lane_t);
var s : seq_t; c : command_t;
begin
  pop(l);
  s := lane[l].seq;
  entry[s].phase := staging;
  if script[s].op = register then
    entry[s].range_known := true;
    entry[s].range_valid := true;
    entry[s].first := script[s].block;
  else
    entry[s].range_known := false;
    entry[s].range_valid := false;
  endif;

  if TODAY_GATE = 1 then mark_refill(s); endif;

  lane[l].state := lane_staging;
  if script[s].op = register then
    undefine c;
    c.purpose := list_read; c.lane := l; c.seq := s; c.index := 0;
    post(c);
    lane[l].staged := false;
  else
    lane[l].staged := true;
  endif;
  if !older_same_region(s) & BUG_OWN = 0 then
    lane[l].probe := probe_sent;
  endif;
end;

procedure lane_cycle(l : lane_t);
var s : seq_t; c : command_t; r : region_t; kind : message_kind_t;
begin
  if lane[l].count > 0 then
    kind := lane[l].inbox[0].kind;
    if kind = fetch_data & lane[l].state = lane_fetching then
      -- allocation is one a cycle, so the state-source query sees every older entry
      if lane[l].seq = 0 | (BUG_ALLOCATE = 1 & entry[lane[l].seq - 1].phase != unused) |
         seen[lane[l].seq - 1].phase != unused then
        dispatch(l);
      endif;
    elsif (kind = probe_hit | kind = probe_miss) & lane[l].probe = probe_answered then
      s := lane[l].seq;
      if kind = probe_hit then
        lane[l].read := lane[l].inbox[0].data;
        lane[l].probe := probe_have;
        set_invalidate_range(s, lane[l].read);
      else
        undefine c;
        c.purpose := state_read; c.lane := l; c.seq := s; c.index := script[s].region;
        post(c);
        lane[l].probe := probe_reading;
      endif;
      pop(l);
    elsif kind = state_data & lane[l].probe = probe_reading then
      lane[l].read := lane[l].inbox[0].data;
      lane[l].probe := probe_have;
      set_invalidate_range(lane[l].seq, lane[l].read);
      pop(l);
    elsif kind = list_data & lane[l].state = lane_staging & !lane[l].staged then
      lane[l].staged := true;
      pop(l);
    elsif kind = write_ack & lane[l].translations_posted & !lane[l].acked then
      lane[l].acked := true;
      pop(l);
    elsif kind = write_ack & lane[l].state = lane_landing then
      pop(l);
      s := lane[l].seq;
      assert entry[s].phase = committed "entry retired twice";
      entry[s].phase := retired;
      assert !completed[s] "completion queued twice";
      completed[s] := true;
      clear_lane(l);
    else
      error "message not expected in this lane state";
    endif;
    return;
  endif;

  switch lane[l].state
  case lane_idle:
    if next_fetch < REQUESTS & in_flight < 2 & !fetch_issued then
      undefine c;
      c.purpose := fetch_read; c.lane := l; c.seq := next_fetch; c.index := 0;
      post(c);
      fetch_issued := true;
      lane[l].state := lane_fetching;
      lane[l].seq := next_fetch;
      next_fetch := next_fetch + 1;
      in_flight := in_flight + 1;
    endif;
  case lane_staging:
    s := lane[l].seq;
    if lane[l].probe = probe_none & !older_same_region(s) &
       (BUG_OWN = 0 | !(region_live(script[s].region) | entry[s].phase = staging)) then
      lane[l].probe := probe_sent;
    elsif lane[l].staged & (older_same_region(s) | lane[l].probe = probe_have) & write_start_allowed(s) then
      start_write(l);
    endif;
  case lane_writing:
    s := lane[l].seq;
    if script[s].op = register & !lane[l].translations_posted then
      c.translation.variant := script[s].variant;
      c.translation.frame := s + 2;
      write_translation_row(script[s].block, c.translation);
      undefine c;
      c.purpose := translation_write; c.lane := l; c.seq := s; c.index := script[s].block;
      c.translation := translation_cache[script[s].block].data;
      post(c);
      lane[l].translations_posted := true;
    else
      r := script[s].region;
      write_descriptor_row(r, entry[s].result);
      entry[s].phase := committed;
      committed_descriptor[r] := entry[s].result;
      if script[s].op = register then
        committed_translation[script[s].block] := translation_cache[script[s].block].data;
      endif;
      decide(s, true);
      note_commit(s);
      note_instant();
      in_flight := in_flight - 1;
      lane[l].state := lane_committed;
    endif;
  case lane_committed:
    s := lane[l].seq;
    if (script[s].op = invalidate | lane[l].acked) & (BUG_O6 = 1 | !older_same_region(s)) then
      undefine c;
      c.purpose := descriptor_write; c.lane := l; c.seq := s; c.index := script[s].region;
      c.descriptor := entry[s].result;
      post(c);
      lane[l].state := lane_landing;
    endif;
  else
  endswitch;
end;

-- descriptor cache probe port

procedure probe_cycle(l : lane_t; fault : 0..2);
var r : region_t; d : descriptor_t;
begin
  r := script[lane[l].seq].region;
  if descriptor_row_written[r] then
    if BUG_ROW = 0 then return; endif;
    error "probe read a row in the cycle it was written";
  endif;
  undefine d;
  if fault > 0 then errors_left := errors_left - 1; endif;
  if descriptor_cache[r].present & fault < 2 then
    d := descriptor_cache[r].data;
    if fault = 1 then
      if BUG_O9 = 1 then
        rewrite_descriptor[r] := descriptor_cache[r];
        rewrite_descriptor_delay[r] := 2;
      else
        drop_descriptor_row(r);
      endif;
    endif;
    deliver(l, probe_hit, d);
  else
    if descriptor_cache[r].present then drop_descriptor_row(r); endif;
    deliver(l, probe_miss, d);
  endif;
  lane[l].probe := probe_answered;
end;

-- refill install and late rewrites

procedure replay(p : port_t);
begin
  assert lookup[p].replays < REPLAYS "lookup replays without bound";
  lookup[p].replays := lookup[p].replays + 1;
  lookup[p].state := stage_d;
  lookup[p].woken := false;
end;

procedure refill_cycle(hold : boolean);
begin
  if !refill.busy | !refill.returned | hold then return; endif;
  if !refill.discard then
    if refill.kind = descriptor_refill then
      if descriptor_row_written[refill.target] then return; endif;
      write_descriptor_row(refill.target, refill.descriptor);
    else
      if translation_row_written[refill.target] then return; endif;
      write_translation_row(refill.target, refill.translation);
    endif;
  endif;
  for p : port_t do
    if lookup[p].state = lookup_refilling & lookup[p].need = refill.kind then
      replay(p);
      undefine lookup[p].need;
    endif;
  endfor;
  refill.busy := false;
  undefine refill.kind;
  undefine refill.target;
  refill.discard := false;
  refill.returned := false;
  undefine refill.descriptor;
  undefine refill.translation;
end;

procedure rewrite_cycle();
begin
  for r : region_t do
    if rewrite_descriptor[r].present then
      if rewrite_descriptor_delay[r] > 0 then
        rewrite_descriptor_delay[r] := rewrite_descriptor_delay[r] - 1;
      elsif !descriptor_row_written[r] then
        write_descriptor_row(r, rewrite_descriptor[r].data);
        rewrite_descriptor[r].present := false;
        undefine rewrite_descriptor[r].data;
        undefine rewrite_descriptor_delay[r];
      endif;
    endif;
  endfor;
  for b : block_t do
    if rewrite_translation[b].present then
      if rewrite_translation_delay[b] > 0 then
        rewrite_translation_delay[b] := rewrite_translation_delay[b] - 1;
      elsif !translation_row_written[b] then
        write_translation_row(b, rewrite_translation[b].data);
        rewrite_translation[b].present := false;
        undefine rewrite_translation[b].data;
        undefine rewrite_translation_delay[b];
      endif;
    endif;
  endfor;
end;

-- lookup ports

procedure respond(p : port_t; result : result_t);
begin
  if !lookup[p].allowed[result] then
    error "lookup result differs from the committed tables at every instant";
  endif;
  lookup[p].state := lookup_done;
  undefine lookup[p].woken;
  undefine lookup[p].replays;
  undefine lookup[p].descriptor;
  undefine lookup[p].uncommitted;
  undefine lookup[p].parked_on;
  undefine lookup[p].need;
  undefine lookup[p].allowed;
end;


procedure stage_t_cycle(p : port_t; fault : 0..2);
var r : region_t; b : block_t; x : translation_t; park : boolean; hit : boolean;
begin
  r := lookup[p].region;
  b := lookup[p].descriptor.block;
  park := false;
  for t : seq_t do
    lookup[p].parked_on[t] := live(t) &
      (script[t].region = r | range_holds(t, b)) &
      (seen[t].phase = writing |
       (BUG_O7 = 0 & LITERAL_O7 = 1 & lookup[p].uncommitted[t] & seen[t].phase = committed) |
       (BUG_O7 = 0 & LITERAL_O7 = 0 & lookup[p].crossed));
    if lookup[p].parked_on[t] then park := true; endif;
  endfor;
  if BUG_O7 = 0 & LITERAL_O7 = 0 & lookup[p].crossed then park := true; endif;
  if park then
    lookup[p].state := lookup_parked;
    undefine lookup[p].woken;
    undefine lookup[p].descriptor;
    undefine lookup[p].uncommitted;
    lookup[p].crossed := false;
    return;
  endif;
  undefine lookup[p].parked_on;

  -- the cache write wins a same-row conflict and the read waits
  if translation_row_written[b] then
    if BUG_ROW = 0 then return; endif;
    error "translation read a row in the cycle it was written";
  endif;

  if fault > 0 then errors_left := errors_left - 1; endif;
  hit := translation_cache[b].present & fault < 2;
  if hit then
    x := translation_cache[b].data;
    if fault = 1 then
      if BUG_O9 = 1 then
        rewrite_translation[b] := translation_cache[b];
        rewrite_translation_delay[b] := 2;
      else
        drop_translation_row(b);
      endif;
    endif;
    if x.variant != lookup[p].descriptor.variant then
      drop_translation_row(b);
      if lookup[p].refetched & !region_live(r) then
        respond(p, 1);
      else
        hit := false;
        lookup[p].refetched := true;
      endif;
    else
      respond(p, x.frame + 2);
    endif;
  else
    if translation_cache[b].present then drop_translation_row(b); endif;
  endif;
  if !hit then
    lookup[p].state := lookup_gated;
    lookup[p].need := translation_refill;
    undefine lookup[p].uncommitted;
    lookup[p].crossed := false;
  endif;
end;

procedure stage_d_cycle(p : port_t; fault : 0..2);
var r : region_t; d : descriptor_t; park : boolean;
begin
  r := lookup[p].region;
  park := false;
  for t : seq_t do
    lookup[p].parked_on[t] := live(t) & seen[t].phase = writing & script[t].region = r;
    if lookup[p].parked_on[t] then park := true; endif;
  endfor;
  if park then
    lookup[p].state := lookup_parked;
    undefine lookup[p].woken;
    return;
  endif;
  undefine lookup[p].parked_on;

  if descriptor_row_written[r] then
    if BUG_ROW = 0 then return; endif;
    error "descriptor read a row in the cycle it was written";
  endif;

  if fault > 0 then errors_left := errors_left - 1; endif;
  if !descriptor_cache[r].present | fault = 2 then
    if descriptor_cache[r].present then drop_descriptor_row(r); endif;
    lookup[p].state := lookup_gated;
    lookup[p].need := descriptor_refill;
    return;
  endif;
  d := descriptor_cache[r].data;
  if fault = 1 then
    if BUG_O9 = 1 then
      rewrite_descriptor[r] := descriptor_cache[r];
      rewrite_descriptor_delay[r] := 2;
    else
      drop_descriptor_row(r);
    endif;
  endif;
  if !d.valid | d.variant != lookup[p].variant then
    respond(p, 0);
  else
    lookup[p].descriptor := d;
    for t : seq_t do
      lookup[p].uncommitted[t] := seen[t].phase = staging | seen[t].phase = writing;
    endfor;
    lookup[p].crossed := false;
    lookup[p].state := stage_t;
  endif;
end;

-- the gate also sees an entry allocated in this cycle, because its marking misses a refill issued now
function allocating(region : region_t; need : refill_kind_t; d : descriptor_t) : boolean;
begin
  return exists t : seq_t do
    seen[t].phase = unused & entry[t].phase != unused &
    (script[t].region = region |
     (need = translation_refill & script[t].op = register & script[t].block = d.block))
  endexists;
end;

-- the gate also sees an entry that starts writing in this cycle, for the same reason
function writing_started(t : seq_t) : boolean;
begin
  return seen[t].phase = committed |
    (BUG_WRITING = 0 & (seen[t].phase = writing |
      (BUG_GATE = 0 & seen[t].phase = staging & entry[t].phase = writing)));
end;

function gate_closed(p : port_t) : boolean;
var r : region_t; need : refill_kind_t;
begin
  r := lookup[p].region;
  need := lookup[p].need;
  if TODAY_GATE = 1 then
    return region_live(r) |
      (need = translation_refill & registration_holds(lookup[p].descriptor.block)) |
      (BUG_GATE = 0 & allocating(r, need, lookup[p].descriptor));
  endif;
  return exists t : seq_t do
    writing_started(t) &
    (script[t].region = r |
     (need = translation_refill & script[t].op = register & script[t].block = lookup[p].descriptor.block))
  endexists;
end;

function tracker_event() : boolean;
begin
  return exists t : seq_t do
    entry[t].phase != seen[t].phase & (entry[t].phase = committed | entry[t].phase = retired)
  endexists;
end;

procedure port_cycle(p : port_t; fault : 0..2; issue : boolean);
var c : command_t; r : region_t; target : 0..1;
begin
  switch lookup[p].state
  case lookup_idle:
    if issue then
      r := lookup[p].region;
      lookup[p].state := stage_d;
      lookup[p].refetched := false;
      lookup[p].replays := 0;
      lookup[p].woken := false;
      for k : result_t do lookup[p].allowed[k] := false; endfor;
      lookup[p].allowed[evaluate(r, lookup[p].variant)] := true;
    endif;
  case stage_t:
    stage_t_cycle(p, fault);
  case stage_d:
    stage_d_cycle(p, fault);
  case lookup_parked:
    if forall t : seq_t do !lookup[p].parked_on[t] | !live(t) endforall then
      replay(p);
      undefine lookup[p].parked_on;
    endif;

  -- refill request, answered with the slot or closed in the gate cycle
  case lookup_gated:
    if lookup[p].need = descriptor_refill then
      target := lookup[p].region;
    else
      target := lookup[p].descriptor.block;
    endif;
    if refill.busy & !(refill.kind = lookup[p].need & refill.target = target) then
      return;
    endif;

    -- a request for the line in flight joins it without a gate check, as a port's miss entry does
    if refill.busy then
      lookup[p].state := lookup_refilling;
      undefine lookup[p].descriptor;
      return;
    endif;

    if gate_closed(p) then
      -- a commit or retirement in the gate cycle is the next event for the tracker wait
      lookup[p].state := lookup_closed;
      lookup[p].woken := BUG_CLOSED = 0 & tracker_event();
      undefine lookup[p].need;
      undefine lookup[p].descriptor;
      return;
    endif;
    refill.busy := true;
    refill.kind := lookup[p].need;
    refill.target := target;
    refill.discard := false;
    refill.returned := false;
    undefine c;
    c.purpose := refill_read; c.lane := 0; c.seq := 0; c.index := target;
    post(c);
    lookup[p].state := lookup_refilling;
    undefine lookup[p].descriptor;

  -- tracker wait, woken by any commit or retirement
  case lookup_closed:
    if tracker_event() then lookup[p].woken := true; endif;
    if lookup[p].woken & issue then replay(p); endif;
  else
  endswitch;
end;

-- one engine cycle

function waits_for_issue(p : port_t) : boolean;
begin
  return lookup[p].state = lookup_idle | (lookup[p].state = lookup_closed & lookup[p].woken);
end;

ruleset stall0 : boolean do
ruleset stall1 : boolean do
ruleset issue0 : boolean do
ruleset issue1 : boolean do
ruleset memory : 0..DEPTH do
ruleset fault : 0..2 do
ruleset site : 0..2 do
ruleset hold : boolean do
  rule "cycle"
    (memory = DEPTH | (memory < pending_count & may_execute(memory))) &
    (fault = 0 | (errors_left > 0 &
      ((site < 2 & (lookup[site].state = stage_d | lookup[site].state = stage_t)) |
       (site = 2 & exists l : lane_t do lane[l].probe = probe_sent endexists)))) &
    (fault != 0 | site = 0) &
    (!hold | (refill.busy & refill.returned & !refill.discard)) &
    !all_done()
  ==>
  var picked : boolean; f : 0..2; unforced : boolean;
      lane_before : array [lane_t] of lane_record_t; entry_before : array [seq_t] of entry_t;
      lookup_before : array [port_t] of lookup_record_t; refill_before : refill_t; pending_before : count_t;
  begin
    -- a cycle with no stall, no idle port and the oldest runnable memory command must change something
    unforced := !stall0 & !stall1 & fault = 0 & !hold &
      (issue0 | !waits_for_issue(0)) & (issue1 | !waits_for_issue(1)) &
      (memory < DEPTH | !exists i : slot_t do i < pending_count & may_execute(i) endexists);
    lane_before := lane; entry_before := entry; lookup_before := lookup;
    refill_before := refill; pending_before := pending_count;

    -- lanes and scheduler
    if !stall0 then lane_cycle(0); endif;
    if !stall1 then lane_cycle(1); endif;
    fetch_issued := false;

    -- cache writes other than commits
    -- an install held by a pin
    refill_cycle(hold);
    rewrite_cycle();

    -- state-check probes, one port per lane
    picked := false;
    for l : lane_t do
      if lane[l].probe = probe_sent then
        f := 0;
        if site = 2 & !picked then f := fault; picked := true; endif;
        probe_cycle(l, f);
      endif;
    endfor;

    -- lookup pipelines
    port_cycle(0, (site = 0) ? fault : 0, issue0);
    port_cycle(1, (site = 1) ? fault : 0, issue1);

    -- memory
    if memory < DEPTH then dma_execute(memory); endif;

    for r : region_t do descriptor_row_written[r] := false; endfor;
    for b : block_t do translation_row_written[b] := false; endfor;
    seen := entry;

    if unforced & lane = lane_before & entry = entry_before & lookup = lookup_before &
       refill = refill_before & pending_count = pending_before then
      error "no progress in a cycle without stalls";
    endif;
  end;
end; end; end; end; end; end; end; end;

-- scenarios

procedure request(s : seq_t; op : operation_t; region : region_t; variant : variant_t; block : block_t);
begin
  script[s].op := op;
  script[s].region := region;
  script[s].variant := variant;
  script[s].block := block;
end;

ruleset sc : FIRST_SCENARIO..LAST_SCENARIO do
  ruleset warm : boolean do
  ruleset key0 : FIRST_KEY..LAST_KEY do
  ruleset key1 : 0..3 do
    startstate "scenario"
    var d : descriptor_t;
    begin
      scenario := sc;
      for r : region_t do host_descriptor[r] := free_descriptor(0); endfor;
      for b : block_t do
        host_translation[b].variant := 0;
        host_translation[b].frame := 0;
      endfor;

      -- register then invalidate on two lanes, cold own state read
      if sc = 0 then
        request(0, register, 0, 1, 0);
        request(1, invalidate, 0, 1, 0);
      else
        host_descriptor[0].valid := true;
        host_descriptor[0].variant := 0;
        host_descriptor[0].block := 0;
        host_translation[0].frame := 1;
      endif;

      -- invalidate of a, registration of b on the block of a
      if sc = 1 then
        request(0, invalidate, 0, 0, 0);
        request(1, register, 1, 0, 0);
      endif;

      -- refill across invalidate and re-registration
      if sc = 2 then
        request(0, invalidate, 0, 0, 0);
        request(1, register, 0, 1, 0);
      endif;

      -- refused requests
      if sc = 3 then
        request(0, invalidate, 0, 1, 0);
        request(1, register, 0, 1, 1);
      endif;

      -- single-bit error just before a short write phase
      if sc = 4 then
        request(0, invalidate, 0, 0, 0);
        request(1, register, 0, 1, 1);
      endif;
      errors_left := (sc = 4) ? 1 : 0;

      committed_descriptor := host_descriptor;
      committed_translation := host_translation;
      for r : region_t do
        descriptor_cache[r].present := warm & host_descriptor[r].valid;
        if descriptor_cache[r].present then
          descriptor_cache[r].data := host_descriptor[r];
        endif;
        rewrite_descriptor[r].present := false;
        landed[r] := -1;
      endfor;
      for b : block_t do
        translation_cache[b].present := warm & sc != 2 & b = 0 & sc != 0;
        if translation_cache[b].present then
          translation_cache[b].data := host_translation[b];
        endif;
        rewrite_translation[b].present := false;
      endfor;

      -- fetch-order serial reference
      expected_descriptor := host_descriptor;
      expected_translation := host_translation;
      for s : seq_t do
        d := expected_descriptor[script[s].region];
        if script[s].op = register then
          expected[s] := !d.valid;
          if expected[s] then
            d.valid := true; d.variant := script[s].variant; d.block := script[s].block;
            expected_translation[script[s].block].variant := script[s].variant;
            expected_translation[script[s].block].frame := s + 2;
          endif;
        else
          expected[s] := d.valid & d.variant = script[s].variant;
          if expected[s] then d := free_descriptor(script[s].variant); endif;
        endif;
        expected_descriptor[script[s].region] := d;
        entry[s].phase := unused;
        entry[s].range_known := false;
        entry[s].range_valid := false;
        decided[s] := false;
        completed[s] := false;
      endfor;

      for l : lane_t do
        clear_lane(l);
        lane[l].count := 0;
      endfor;
      next_fetch := 0;
      in_flight := 0;
      pending_count := 0;
      refill.busy := false;
      refill.discard := false;
      refill.returned := false;
      for p : port_t do
        lookup[p].state := lookup_idle;
        lookup[p].crossed := false;
      endfor;
      lookup[0].region := key0 / 2;
      lookup[0].variant := key0 % 2;
      lookup[1].region := key1 / 2;
      lookup[1].variant := key1 % 2;
      fetch_issued := false;
      for r : region_t do descriptor_row_written[r] := false; endfor;
      for b : block_t do translation_row_written[b] := false; endfor;
      seen := entry;
    end;
  end;
  end;
  end;
end;
