-- broken variants, selected by the make target
const
  BUG_MERGE : 0;
  BUG_JOIN : 0;
  BUG_PIN : 0;
  BUG_RETRY : 0;
  BUG_CROSSING : 0;

  -- 1 holds a descriptor pin while its last woken lookup waits for a translation refill
  CROSSING : 1;
  -- a translation line installs without a pin when every pin entry is taken
  UNPINNED_TRANSLATION : 1;

  -- 1 puts the descriptor lines (translation lines) of regions a and b in one position
  SHARE_DESCRIPTOR : 1;
  SHARE_TRANSLATION : 0;

  -- 1 lets a translation read lose to the pair port's read of the same bank
  PAIR : 0;
  -- 1 presents a lost translation read again in the next cycle when no lookup enters stage T
  AGAIN : 1;

  LOOKUPS : 2;
  ENTRIES : 1;
  SLOTS : 2;
  PINS : 2;
  REPLAYS : 6;
  LOSSES : 2;
  HOLD : 2;

  -- start states: lookup regions as a bit mask, request on b (0 refused, 1 invalidate, 2 registration)
  FIRST_REGIONS : 0;
  LAST_REGIONS : (1 << LOOKUPS) - 1;
  FIRST_REQUEST : 0;
  LAST_REQUEST : 2;

type
  id_t : 0..LOOKUPS-1;
  port_t : 0..1;
  region_t : 0..1;
  entry_index_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  pin_t : 0..PINS-1;
  position_t : 0..1;
  list_count_t : 0..LOOKUPS;
  kind_t : enum { descriptor_line, translation_line };

  line_t : record
    kind : kind_t;
    region : region_t;
  end;

  list_t : record
    count : list_count_t;
    item : array [0..LOOKUPS-1] of id_t;
  end;

  place_t : enum { place_new, place_pipeline, place_entry, place_tracker, place_entry_wait, place_woken, place_done };

  lookup_t : record
    port : port_t;
    region : region_t;
    place : place_t;
    replays : 0..REPLAYS;
    event : boolean;
    retry : boolean;
    losses : 0..LOSSES;
  end;

  stage_t : record
    valid : boolean;
    id : id_t;
    descriptor_hit : boolean;
    translation_hit : boolean;
    lost : boolean;
  end;

  entry_state_t : enum { entry_free, entry_requesting, entry_waiting };

  miss_entry_t : record
    state : entry_state_t;
    line : line_t;
    slot : slot_t;
    list : list_t;
  end;

  port_record_t : record
    entry : array [entry_index_t] of miss_entry_t;
    tracker : list_t;
    entry_wait : list_t;
    woken : list_t;
    stage_d : stage_t;
    stage_t : stage_t;
    stage_x : stage_t;
    done_seen : array [slot_t] of boolean;
    tail : array [pin_t] of id_t;
    level : array [pin_t] of boolean;
    level_register : array [pin_t] of boolean;
    pin_kind : array [pin_t] of kind_t;
    crossing : array [pin_t] of boolean;
    crossing_entry : array [pin_t] of entry_index_t;
  end;

  slot_record_t : record
    busy : boolean;
    granted : boolean;
    line : line_t;
    returned : boolean;
    discard : boolean;
    pin : pin_t;
  end;

  pin_record_t : record
    busy : boolean;
    kind : kind_t;
    position : position_t;
    age : 0..HOLD;
  end;

  cache_line_t : record
    present : boolean;
    region : region_t;
  end;

  tracker_phase_t : enum { phase_none, phase_staging, phase_writing, phase_committed, phase_retired };

var
  lookup : array [id_t] of lookup_t;
  port : array [port_t] of port_record_t;
  slot : array [slot_t] of slot_record_t;
  pin : array [pin_t] of pin_record_t;
  done : array [slot_t] of boolean;
  done_pin : array [slot_t] of pin_t;
  descriptor_cache : array [position_t] of cache_line_t;
  translation_cache : array [position_t] of cache_line_t;
  phase : tracker_phase_t;
  registration : boolean;
  committing : boolean;
  last_granted : array [position_t] of port_t;

-- line positions

function position(kind : kind_t; region : region_t) : position_t;
begin
  if kind = descriptor_line then
    return (SHARE_DESCRIPTOR = 1) ? 0 : region;
  endif;
  return (SHARE_TRANSLATION = 1) ? 0 : region;
end;

function holds(kind : kind_t; region : region_t) : boolean;
var c : cache_line_t;
begin
  if kind = descriptor_line then
    c := descriptor_cache[position(kind, region)];
  else
    c := translation_cache[position(kind, region)];
  endif;
  return c.present & c.region = region;
end;

procedure write_line(kind : kind_t; region : region_t);
begin
  if kind = descriptor_line then
    descriptor_cache[position(kind, region)].present := true;
    descriptor_cache[position(kind, region)].region := region;
  else
    translation_cache[position(kind, region)].present := true;
    translation_cache[position(kind, region)].region := region;
  endif;
end;

-- lists

procedure append(var list : list_t; id : id_t);
begin
  assert list.count < LOOKUPS "list overflow";
  list.item[list.count] := id;
  list.count := list.count + 1;
end;

procedure empty(var list : list_t);
begin
  list.count := 0;
  for i : 0..LOOKUPS-1 do undefine list.item[i]; endfor;
end;

-- the woken list and a spliced list are in order, so the spliced tail leaves last
procedure splice(p : port_t; var list : list_t);
begin
  for i : 0..LOOKUPS-1 do
    if i < list.count then
      append(port[p].woken, list.item[i]);
      lookup[list.item[i]].place := place_woken;
    endif;
  endfor;
  empty(list);
end;

procedure pop_woken(p : port_t);
begin
  for i : 0..LOOKUPS-2 do
    if i + 1 < port[p].woken.count then port[p].woken.item[i] := port[p].woken.item[i + 1]; endif;
  endfor;
  port[p].woken.count := port[p].woken.count - 1;
  undefine port[p].woken.item[port[p].woken.count];
end;

-- tracker events

procedure wake_tracker();
begin
  for p : port_t do
    splice(p, port[p].tracker);
  endfor;
  for i : id_t do
    if lookup[i].place = place_pipeline then lookup[i].event := true; endif;
  endfor;
end;

-- one request on region b; region a has none that commits
procedure tracker_cycle(step : boolean);
begin
  if !step then return; endif;
  switch phase
  case phase_none:
    phase := phase_staging;
  case phase_staging:
    if committing then
      phase := phase_writing;
      for s : slot_t do
        if slot[s].busy & slot[s].line.region = 1 then slot[s].discard := true; endif;
      endfor;
      if registration then write_line(translation_line, 1); endif;
    else
      phase := phase_retired;
      wake_tracker();
    endif;
  case phase_writing:
    phase := phase_committed;
    write_line(descriptor_line, 1);
    wake_tracker();
  case phase_committed:
    phase := phase_retired;
    wake_tracker();
  else
  endswitch;
end;

function gate_closed(line : line_t) : boolean;
begin
  return line.region = 1 & (phase = phase_writing | phase = phase_committed);
end;

-- pins held across a refill

function crosses(p : port_t; i : pin_t; kind : kind_t) : boolean;
begin
  if port[p].pin_kind[i] = descriptor_line then
    return CROSSING = 1 & kind = translation_line;
  endif;
  return BUG_CROSSING = 1 & kind = descriptor_line;
end;

procedure release_level(p : port_t; i : pin_t);
begin
  port[p].level[i] := false;
  undefine port[p].tail[i];
  if !port[p].crossing[i] then undefine port[p].pin_kind[i]; endif;
end;

-- a woken entry arms its held pins again on the woken list, a closed answer releases them
procedure end_crossing(p : port_t; e : entry_index_t; woken : boolean);
begin
  for i : pin_t do
    if port[p].crossing[i] & port[p].crossing_entry[i] = e then
      port[p].crossing[i] := false;
      undefine port[p].crossing_entry[i];
      if woken then
        assert port[p].entry[e].list.count > 0 "held pin on an empty list";
        port[p].level[i] := true;
        port[p].tail[i] := port[p].entry[e].list.item[port[p].entry[e].list.count - 1];
      else
        undefine port[p].pin_kind[i];
      endif;
    endif;
  endfor;
end;

-- refill unit

procedure free_entry(p : port_t; e : entry_index_t);
begin
  port[p].entry[e].state := entry_free;
  undefine port[p].entry[e].line;
  undefine port[p].entry[e].slot;
  empty(port[p].entry[e].list);
  splice(p, port[p].entry_wait);
end;

procedure intake(p : port_t; e : entry_index_t);
var line : line_t; found : boolean; s : slot_t;
begin
  line := port[p].entry[e].line;
  if gate_closed(line) then
    end_crossing(p, e, false);
    for i : 0..LOOKUPS-1 do
      if i < port[p].entry[e].list.count then
        append(port[p].tracker, port[p].entry[e].list.item[i]);
        lookup[port[p].entry[e].list.item[i]].place := place_tracker;
      endif;
    endfor;
    free_entry(p, e);
    return;
  endif;

  found := false;
  if BUG_MERGE = 0 then
    for t : slot_t do
      if !found & slot[t].busy & slot[t].line = line then found := true; s := t; endif;
    endfor;
  endif;
  if !found then
    -- a slot is taken again only after its done has reached the ports
    for t : slot_t do
      if !found & !slot[t].busy & !slot[t].granted & !done[t] & !port[0].done_seen[t] &
         !port[1].done_seen[t] then
        found := true; s := t;
      endif;
    endfor;
    if !found then return; endif;
    slot[s].busy := true;
    slot[s].line := line;
    slot[s].returned := false;
    slot[s].discard := false;
  endif;
  port[p].entry[e].state := entry_waiting;
  port[p].entry[e].slot := s;
end;

function pinned(kind : kind_t; where : position_t) : boolean;
begin
  return exists i : pin_t do pin[i].busy & pin[i].kind = kind & pin[i].position = where endexists;
end;

-- the next install waits until the registered grant of the last one has taken its pin
function may_install(s : slot_t) : boolean;
begin
  return slot[s].busy & slot[s].returned &
    (slot[s].discard |
     (!(exists t : slot_t do slot[t].granted endexists) &
      !pinned(slot[s].line.kind, position(slot[s].line.kind, slot[s].line.region)) &
      ((exists i : pin_t do !pin[i].busy endexists) |
       (UNPINNED_TRANSLATION = 1 & slot[s].line.kind = translation_line))));
end;

-- the grant writes the line, and the slot takes its pin and sends its done in the next cycle
procedure install(s : slot_t);
begin
  if !slot[s].discard then
    write_line(slot[s].line.kind, slot[s].line.region);
    slot[s].granted := true;
    slot[s].busy := false;
    slot[s].returned := false;
  else
    undefine done_pin[s];
    done[s] := true;
    slot[s].busy := false;
    undefine slot[s].line;
    slot[s].returned := false;
    slot[s].discard := false;
  endif;
end;

procedure take_install(s : slot_t);
var taken : boolean; k : pin_t;
begin
  taken := false;
  for i : pin_t do
    if !taken & !pin[i].busy then taken := true; k := i; endif;
  endfor;
  if taken then
    pin[k].busy := true;
    pin[k].kind := slot[s].line.kind;
    pin[k].position := position(slot[s].line.kind, slot[s].line.region);
    pin[k].age := 0;
    done_pin[s] := k;
  else
    undefine done_pin[s];
  endif;
  done[s] := true;
  slot[s].granted := false;
  undefine slot[s].line;
end;

-- levels are registered in the port, so a pin ignores them while they may still be low
procedure pin_cycle();
begin
  for i : pin_t do
    if pin[i].busy then
      if pin[i].age >= ((BUG_PIN = 1) ? 0 : HOLD) &
         forall p : port_t do !port[p].level_register[i] endforall then
        pin[i].busy := false;
        undefine pin[i].kind;
        undefine pin[i].position;
        undefine pin[i].age;
      elsif pin[i].age < HOLD then
        pin[i].age := pin[i].age + 1;
      endif;
    endif;
  endfor;
end;

-- lookup port

procedure leave(p : port_t; id : id_t; line : line_t);
var joined : boolean; e : entry_index_t;
begin
  joined := false;
  if BUG_JOIN = 0 then
    for k : entry_index_t do
      if !joined & port[p].entry[k].state != entry_free & port[p].entry[k].line = line then
        joined := true; e := k;
      endif;
    endfor;
  endif;
  if !joined then
    for k : entry_index_t do
      if !joined & port[p].entry[k].state = entry_free then
        joined := true; e := k;
        port[p].entry[e].state := entry_requesting;
        port[p].entry[e].line := line;
      endif;
    endfor;
  endif;
  if joined then
    append(port[p].entry[e].list, id);
    lookup[id].place := place_entry;
  else
    append(port[p].entry_wait, id);
    lookup[id].place := place_entry_wait;
  endif;
end;

procedure exit_stage(p : port_t);
var id : id_t; x : stage_t; line : line_t; refill : boolean;
begin
  x := port[p].stage_x;
  if !x.valid then return; endif;
  id := x.id;

  refill := false;
  if x.lost then
    append(port[p].woken, id);
    lookup[id].place := place_woken;
  elsif lookup[id].region = 1 & (phase = phase_writing | lookup[id].event) then
    if lookup[id].event then
      append(port[p].woken, id);
      lookup[id].place := place_woken;
    else
      append(port[p].tracker, id);
      lookup[id].place := place_tracker;
    endif;
  elsif !x.descriptor_hit then
    line.kind := descriptor_line; line.region := lookup[id].region;
    leave(p, id, line);
    refill := true;
  elsif !x.translation_hit then
    line.kind := translation_line; line.region := lookup[id].region;
    leave(p, id, line);
    refill := true;
  else
    lookup[id].place := place_done;
    undefine lookup[id].replays;
    undefine lookup[id].retry;
    undefine lookup[id].losses;
    lookup[id].event := false;
  endif;

  -- levels drop when the recorded tail comes back to the exit stage, unless it joins a miss entry
  -- of the other kind, which holds the pin until that entry is woken or answered closed
  for i : pin_t do
    if port[p].level[i] & port[p].tail[i] = id then
      if refill & lookup[id].place = place_entry & crosses(p, i, line.kind) then
        port[p].crossing[i] := true;
        for e : entry_index_t do
          if port[p].entry[e].state != entry_free & port[p].entry[e].line = line then
            port[p].crossing_entry[i] := e;
          endif;
        endfor;
      endif;
      release_level(p, i);
    endif;
  endfor;
  undefine port[p].stage_x;
  port[p].stage_x.valid := false;
end;

procedure issue(p : port_t; choice : 0..2);
var id : id_t; found : boolean;
begin
  found := false;
  if choice = 1 & port[p].woken.count > 0 then
    id := port[p].woken.item[0];
    pop_woken(p);
    -- region a has no request that commits, so its replays are bounded
    if lookup[id].region = 0 then
      assert lookup[id].replays < REPLAYS "lookup on region a replays without bound";
      lookup[id].replays := lookup[id].replays + 1;
    endif;
    found := true;
  elsif choice = 2 then
    for i : id_t do
      if !found & lookup[i].port = p & lookup[i].place = place_new then
        id := i; found := true;
        if lookup[id].region = 0 then lookup[id].replays := 0; endif;
        lookup[id].retry := false;
        lookup[id].losses := 0;
      endif;
    endfor;
  endif;
  if !found then return; endif;
  lookup[id].place := place_pipeline;
  lookup[id].event := false;
  port[p].stage_d.valid := true;
  port[p].stage_d.id := id;
  port[p].stage_d.descriptor_hit := holds(descriptor_line, lookup[id].region);
  undefine port[p].stage_d.translation_hit;
  port[p].stage_d.lost := false;
end;

function new_waiting(p : port_t) : boolean;
begin
  return exists i : id_t do lookup[i].port = p & lookup[i].place = place_new endexists;
end;

function reads_bank(p : port_t) : boolean;
begin
  return port[p].stage_t.valid & port[p].stage_t.descriptor_hit;
end;

function bank(p : port_t) : position_t;
begin
  return position(translation_line, lookup[port[p].stage_t.id].region);
end;

-- translation reads of both ports, a retry read first on a bank that both want
procedure translation_reads();
var lose : array [port_t] of boolean; id : id_t;
begin
  for p : port_t do lose[p] := false; endfor;
  if PAIR = 1 & reads_bank(0) & reads_bank(1) & bank(0) = bank(1) then
    if BUG_RETRY = 0 & lookup[port[0].stage_t.id].retry != lookup[port[1].stage_t.id].retry then
      lose[0] := !lookup[port[0].stage_t.id].retry;
    else
      lose[0] := last_granted[bank(0)] = 0;
    endif;
    lose[1] := !lose[0];
  endif;
  for p : port_t do
    if reads_bank(p) then
      id := port[p].stage_t.id;
      if lose[p] then
        port[p].stage_t.lost := true;
        lookup[id].retry := true;
        assert lookup[id].losses < LOSSES "translation read lost too often in a row";
        lookup[id].losses := lookup[id].losses + 1;
      else
        port[p].stage_t.translation_hit := holds(translation_line, lookup[id].region);
        lookup[id].retry := false;
        lookup[id].losses := 0;
        if PAIR = 1 then last_granted[bank(p)] := p; endif;
      endif;
    endif;
  endfor;
end;

procedure done_cycle(p : port_t);
begin
  for s : slot_t do
    if port[p].done_seen[s] then
      port[p].done_seen[s] := false;
      for e : entry_index_t do
        if port[p].entry[e].state = entry_waiting & port[p].entry[e].slot = s then
          if !isundefined(done_pin[s]) & port[p].entry[e].list.count > 0 then
            port[p].tail[done_pin[s]] := port[p].entry[e].list.item[port[p].entry[e].list.count - 1];
            port[p].level[done_pin[s]] := true;
            port[p].pin_kind[done_pin[s]] := port[p].entry[e].line.kind;
          endif;
          end_crossing(p, e, true);
          splice(p, port[p].entry[e].list);
          free_entry(p, e);
        endif;
      endfor;
    endif;
  endfor;
end;

-- properties

function all_done() : boolean;
begin
  return (forall i : id_t do lookup[i].place = place_done endforall) &
    (phase = phase_retired) &
    (forall s : slot_t do !slot[s].busy & !slot[s].granted endforall);
end;

invariant "one refill per line in flight"
  forall s : slot_t do forall t : slot_t do
    s = t | !(slot[s].busy & slot[t].busy & slot[s].line = slot[t].line)
  endforall endforall;

invariant "one miss entry per line in a port"
  forall p : port_t do forall e : entry_index_t do forall f : entry_index_t do
    e = f | port[p].entry[e].state = entry_free | port[p].entry[f].state = entry_free |
    port[p].entry[e].line != port[p].entry[f].line
  endforall endforall endforall;

invariant "every waiting lookup on a list"
  forall i : id_t do
    lookup[i].place != place_entry |
    exists e : entry_index_t do
      port[lookup[i].port].entry[e].state != entry_free &
      exists k : 0..LOOKUPS-1 do
        k < port[lookup[i].port].entry[e].list.count & port[lookup[i].port].entry[e].list.item[k] = i
      endexists
    endexists
  endforall;

-- one engine cycle

ruleset take : 0..2 do
ruleset arrive : 0..SLOTS do
ruleset pick : 0..SLOTS do
ruleset step : boolean do
ruleset issue0 : 0..2 do
ruleset issue1 : 0..2 do
  rule "cycle"
    (take = 2 | exists e : entry_index_t do port[take].entry[e].state = entry_requesting endexists) &
    (arrive = SLOTS | (slot[arrive].busy & !slot[arrive].returned)) &
    (pick = SLOTS | may_install(pick)) &
    (issue0 != 1 | port[0].woken.count > 0) & (issue0 != 2 | new_waiting(0)) &
    (issue1 != 1 | port[1].woken.count > 0) & (issue1 != 2 | new_waiting(1)) &
    (!step | phase != phase_retired) &
    !all_done()
  ==>
  var unforced : boolean; taken : boolean;
      port_before : array [port_t] of port_record_t; slot_before : array [slot_t] of slot_record_t;
      lookup_before : array [id_t] of lookup_t; pin_before : array [pin_t] of pin_record_t;
      phase_before : tracker_phase_t;
  begin
    -- a cycle that takes every offered request, return, install and issue must change something
    unforced := (step | phase = phase_retired) &
      (pick != SLOTS | !exists s : slot_t do may_install(s) endexists) &
      (take != 2 | !exists p : port_t do exists e : entry_index_t do
         port[p].entry[e].state = entry_requesting endexists endexists) &
      (arrive != SLOTS | !exists s : slot_t do slot[s].busy & !slot[s].returned endexists) &
      (issue0 != 0 | (port[0].woken.count = 0 & !new_waiting(0))) &
      (issue1 != 0 | (port[1].woken.count = 0 & !new_waiting(1)));
    port_before := port; slot_before := slot; lookup_before := lookup; pin_before := pin;
    phase_before := phase;

    -- registered levels and done
    for p : port_t do
      for i : pin_t do
        port[p].level_register[i] := port[p].level[i] | port[p].crossing[i];
      endfor;
    endfor;
    for s : slot_t do
      if done[s] then
        for p : port_t do port[p].done_seen[s] := true; endfor;
        done[s] := false;
      endif;
    endfor;

    -- tracker, then pins, the install granted last cycle, returns and one install
    tracker_cycle(step);
    pin_cycle();
    for s : slot_t do
      if slot[s].granted then take_install(s); endif;
    endfor;
    if arrive < SLOTS then slot[arrive].returned := true; endif;
    if pick < SLOTS then install(pick); endif;

    -- intake of one request, answered in the gate cycle
    if take < 2 then
      taken := false;
      for e : entry_index_t do
        if !taken & port[take].entry[e].state = entry_requesting then
          taken := true;
          intake(take, e);
        endif;
      endfor;
    endif;

    -- ports
    for p : port_t do
      done_cycle(p);
    endfor;
    for s : slot_t do
      if !done[s] then undefine done_pin[s]; endif;
    endfor;
    for p : port_t do
      exit_stage(p);
      if AGAIN = 1 & port[p].stage_t.valid & port[p].stage_t.lost & !port[p].stage_d.valid then
        undefine port[p].stage_x;
        port[p].stage_x.valid := false;
        port[p].stage_t.lost := false;
      else
        port[p].stage_x := port[p].stage_t;
        port[p].stage_t := port[p].stage_d;
        undefine port[p].stage_d;
        port[p].stage_d.valid := false;
      endif;
    endfor;
    translation_reads();
    issue(0, issue0);
    issue(1, issue1);

    if unforced & port = port_before & slot = slot_before & lookup = lookup_before &
       pin = pin_before & phase = phase_before then
      error "no progress in a cycle without stalls";
    endif;
  end;
end; end; end; end; end; end;

-- start

ruleset regions : FIRST_REGIONS..LAST_REGIONS do
ruleset warm : boolean do
ruleset request : FIRST_REQUEST..LAST_REQUEST do
  startstate "start"
  begin
    for i : id_t do
      lookup[i].region := (regions >> i) & 1;
      lookup[i].port := i % 2;
      lookup[i].place := place_new;
      lookup[i].event := false;
    endfor;
    for p : port_t do
      for e : entry_index_t do
        port[p].entry[e].state := entry_free;
        empty(port[p].entry[e].list);
      endfor;
      empty(port[p].tracker);
      empty(port[p].entry_wait);
      empty(port[p].woken);
      port[p].stage_d.valid := false;
      port[p].stage_t.valid := false;
      port[p].stage_x.valid := false;
      for s : slot_t do port[p].done_seen[s] := false; endfor;
      for i : pin_t do
        port[p].level[i] := false;
        port[p].level_register[i] := false;
        port[p].crossing[i] := false;
      endfor;
    endfor;
    for s : slot_t do
      slot[s].busy := false;
      slot[s].granted := false;
      slot[s].returned := false;
      slot[s].discard := false;
      done[s] := false;
    endfor;
    for i : pin_t do pin[i].busy := false; endfor;
    for k : position_t do last_granted[k] := 1; endfor;

    -- region a's lines present in a warm cache
    for k : position_t do
      descriptor_cache[k].present := false;
      translation_cache[k].present := false;
    endfor;
    if warm then
      write_line(descriptor_line, 0);
      write_line(translation_line, 0);
    endif;

    -- request on b: refused, invalidate that commits, registration that commits
    phase := phase_none;
    committing := request > 0;
    registration := request = 2;
  end;
end; end; end;
