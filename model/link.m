-- broken variants, selected by the make target
const
  BUG_PADDING : 0;
  BUG_RESEND : 0;
  BUG_WRAP : 0;
  BUG_UNASKED : 0;

  -- 1 allows a second fault in each run
  TWO_FAULTS : 0;

  PACKETS : 2;
  COMPLETIONS : 2;
  MODULUS : 8;
  DOWN_START : 7;
  UP_START : 7;
  PAYLOAD : 1;

  -- a sequence word that forms a valid header announces a frame this long, longer than the rest of
  -- its packet and one SYNC together
  ALIAS_LENGTH : 8;
  FRAME_MAX : 8;
  FILLER : FRAME_MAX - 1;

  FAULTS : TWO_FAULTS + 1;
  TIMEOUT_LIMIT : FAULTS + 1;
  REPLY_LIMIT : 4 * FAULTS + 2;

  CHIP_DEPTH : 6;
  CROSS_DEPTH : 2;
  UP_DEPTH : 2;

type
  packet_t : 0..PACKETS-1;
  packet_count_t : 0..PACKETS;
  completion_t : 0..COMPLETIONS-1;
  completion_count_t : 0..COMPLETIONS;
  number_t : 0..MODULUS-1;
  payload_t : 0..PAYLOAD-1;
  frame_position_t : 0..FRAME_MAX;
  tx_position_t : 0..FILLER+PAYLOAD+3;
  fault_count_t : 0..FAULTS;
  timeout_count_t : 0..TIMEOUT_LIMIT+1;
  reply_count_t : 0..REPLY_LIMIT+1;

  -- packet 0 may have a plain sequence word, one that forms a valid header, or landing data that
  -- forms a SYNC followed by a zero word
  first_packet_t : enum { p_plain, p_alias, p_sync_data };

  -- the acknowledgement word of SYNC and ACK is one value, so it is one kind. A payload that forms a
  -- SYNC and a zero word is one word of its own kind.
  word_kind_t : enum { w_header, w_sequence, w_payload, w_sync_data, w_check, w_sync_header, w_ack_header,
                       w_acknowledge, w_sync_check, w_ack_check, w_filler };

  word_t : record
    kind : word_kind_t;
    packet : packet_t;
    index : payload_t;
    ack : completion_count_t;
  end;

  item_kind_t : enum { i_packet, i_sync, i_ack, i_error };

  item_t : record
    kind : item_kind_t;
    packet : packet_t;
    ack : completion_count_t;
  end;

  up_kind_t : enum { u_completion, u_reply, u_nak };

  up_t : record
    kind : up_kind_t;
    completion : completion_t;
    reported : packet_count_t;
    oldest : completion_count_t;
  end;

  frame_kind_t : enum { f_idle, f_packet, f_sync, f_ack, f_alias };
  tx_kind_t : enum { t_idle, t_packet, t_sync, t_ack };

var
  aliasing : array [packet_t] of boolean;
  sync_data : boolean;
  faults : fault_count_t;
  timeouts : timeout_count_t;
  replies : reply_count_t;

  -- chip receive buffer
  chip : array [0..CHIP_DEPTH-1] of word_t;
  chip_count : 0..CHIP_DEPTH;

  -- bridge PHY framer
  hunting : boolean;
  hunt_test : boolean;
  hunt_header : boolean;
  hunt_previous : word_t;
  frame : frame_kind_t;
  frame_packet : packet_t;
  frame_position : frame_position_t;
  frame_good : boolean;
  frame_ack : completion_count_t;

  -- crossing FIFO
  cross : array [0..CROSS_DEPTH-1] of item_t;
  cross_count : 0..CROSS_DEPTH;

  -- host port
  accepted : packet_count_t;
  sync_pending : boolean;
  nak_pending : boolean;
  nak_sent : boolean;
  nak_number : packet_count_t;
  generated : completion_count_t;
  oldest : completion_count_t;
  send_pointer : completion_count_t;

  -- chip transmit buffer, whole packets because of the check word
  up : array [0..UP_DEPTH-1] of up_t;
  up_count : 0..UP_DEPTH;

  -- host
  down_acked : packet_count_t;
  down_next : packet_count_t;
  down_sent : packet_count_t;
  up_expected : completion_count_t;
  ack_pending : boolean;
  sync_needed : boolean;
  sync_waiting : boolean;
  tx : tx_kind_t;
  tx_packet : packet_t;
  tx_position : tx_position_t;
  tx_ack : completion_count_t;

-- numbers

function down_number(count : packet_count_t) : number_t;
begin
  return (DOWN_START + count) % MODULUS;
end;

function up_number(count : completion_count_t) : number_t;
begin
  return (UP_START + count) % MODULUS;
end;

-- offset of number from the number of base, taken in the half window around it as the host does
function offset(number : number_t; base : number_t) : -MODULUS..MODULUS;
var difference : 0..MODULUS-1;
begin
  if BUG_WRAP = 1 then
    return number - base;
  endif;
  difference := (number + MODULUS - base) % MODULUS;
  if difference >= MODULUS / 2 then
    return difference - MODULUS;
  endif;
  return difference;
end;

procedure progress();
begin
  timeouts := 0;
  replies := 0;
end;

-- PHY

procedure push_item(kind : item_kind_t; packet : packet_t; ack : completion_count_t);
begin
  assert cross_count < CROSS_DEPTH "crossing FIFO overflow";
  cross[cross_count].kind := kind;
  if kind = i_packet then
    cross[cross_count].packet := packet;
  else
    undefine cross[cross_count].packet;
  endif;
  if kind = i_packet | kind = i_ack then
    cross[cross_count].ack := ack;
  else
    undefine cross[cross_count].ack;
  endif;
  cross_count := cross_count + 1;
end;

procedure clear_frame();
begin
  frame := f_idle;
  undefine frame_packet;
  undefine frame_position;
  undefine frame_good;
  undefine frame_ack;
end;

procedure start_hunt(w : word_t);
begin
  hunting := true;
  hunt_test := false;
  hunt_header := w.kind = w_sync_header;
  hunt_previous := w;
  clear_frame();
end;

procedure end_hunt();
begin
  hunting := false;
  undefine hunt_test;
  undefine hunt_header;
  undefine hunt_previous;
  clear_frame();
end;

procedure drop_frame(w : word_t);
begin
  push_item(i_error, 0, 0);
  start_hunt(w);
end;

procedure phy_reset();
begin
  hunting := true;
  hunt_test := false;
  hunt_header := false;
  undefine hunt_previous;
  clear_frame();
end;

procedure phy_word(w : word_t);
var last : frame_position_t;
begin
  if hunting | (frame = f_idle & w.kind = w_sync_data) then
    -- data that form a SYNC pass it on, and the zero word after it is hunted through with no NAK
    if w.kind = w_sync_data then
      push_item(i_sync, 0, 0);
      start_hunt(w);
    -- a SYNC is its header, any word and that word plus 0x0000000a
    elsif hunt_test & w.kind = w_sync_check & hunt_previous.kind = w_acknowledge & hunt_previous.ack = w.ack then
      push_item(i_sync, 0, 0);
      end_hunt();
    else
      hunt_test := hunt_header;
      hunt_header := w.kind = w_sync_header;
      hunt_previous := w;
    endif;

  elsif frame = f_idle then
    -- header test
    if w.kind = w_header then
      frame := f_packet;
      frame_packet := w.packet;
      frame_position := 1;
      frame_good := true;
    elsif w.kind = w_sync_header | w.kind = w_ack_header then
      frame := (w.kind = w_sync_header) ? f_sync : f_ack;
      frame_position := 1;
      frame_good := true;
    elsif w.kind = w_sequence & aliasing[w.packet] then
      frame := f_alias;
      frame_position := 1;
      frame_good := false;
    elsif w.kind = w_filler then
      -- filler is dropped and hunted through, with no NAK
      start_hunt(w);
    else
      drop_frame(w);
    endif;

  else
    -- body word, compared as its check word would compare it
    if frame = f_packet then
      last := PAYLOAD + 2;
      if frame_position = 1 then
        if w.kind = w_sequence & w.packet = frame_packet then
          frame_ack := w.ack;
        else
          frame_good := false;
        endif;
      elsif frame_position < last then
        if !((w.kind = w_payload | w.kind = w_sync_data) & w.packet = frame_packet & w.index = frame_position - 2) then
          frame_good := false;
        endif;
      elsif !(frame_good & w.kind = w_check & w.packet = frame_packet & w.ack = frame_ack) then
        frame_good := false;
      endif;
    elsif frame = f_sync | frame = f_ack then
      last := 2;
      if frame_position = 1 then
        if w.kind = w_acknowledge then
          frame_ack := w.ack;
        else
          frame_good := false;
        endif;
      elsif !(frame_good & ((frame = f_sync & w.kind = w_sync_check) | (frame = f_ack & w.kind = w_ack_check)) &
              w.ack = frame_ack) then
        frame_good := false;
      endif;
    else
      last := ALIAS_LENGTH - 1;
    endif;

    if frame_position = last then
      if !frame_good then
        drop_frame(w);
      elsif frame = f_packet then
        push_item(i_packet, frame_packet, frame_ack);
        clear_frame();
      elsif frame = f_sync then
        push_item(i_sync, 0, 0);
        clear_frame();
      else
        push_item(i_ack, 0, frame_ack);
        clear_frame();
      endif;
    else
      frame_position := frame_position + 1;
    endif;
  endif;
end;

-- host port

procedure nak_request();
begin
  if !nak_sent | nak_number != accepted then
    nak_pending := true;
  endif;
end;

-- acknowledgement field of a downstream packet: the host had taken ack upstream packets
procedure take_ack(ack : completion_count_t);
var value : number_t;
var distance : 0..MODULUS-1;
begin
  value := (UP_START + ack + MODULUS - 1) % MODULUS;
  distance := (value + MODULUS - up_number(oldest)) % MODULUS;
  if distance < generated - oldest then
    oldest := oldest + distance + 1;
  endif;
  if send_pointer < oldest then
    send_pointer := oldest;
  endif;
end;

procedure emit(kind : up_kind_t; completion : completion_t);
begin
  assert up_count < UP_DEPTH "transmit buffer overflow";
  up[up_count].kind := kind;
  if kind = u_completion then
    up[up_count].completion := completion;
  else
    undefine up[up_count].completion;
  endif;
  up[up_count].reported := accepted;
  if kind = u_reply then
    up[up_count].oldest := oldest;
  else
    undefine up[up_count].oldest;
  endif;
  up_count := up_count + 1;
end;

-- host

procedure push_word(kind : word_kind_t; packet : packet_t; index : payload_t; ack : completion_count_t);
begin
  assert chip_count < CHIP_DEPTH "receive buffer overflow";
  chip[chip_count].kind := kind;
  if kind = w_header | kind = w_sequence | kind = w_payload | kind = w_sync_data | kind = w_check then
    chip[chip_count].packet := packet;
  else
    undefine chip[chip_count].packet;
  endif;
  if kind = w_payload | kind = w_sync_data then
    chip[chip_count].index := index;
  else
    undefine chip[chip_count].index;
  endif;
  if kind = w_sequence | kind = w_check | kind = w_acknowledge | kind = w_sync_check | kind = w_ack_check then
    chip[chip_count].ack := ack;
  else
    undefine chip[chip_count].ack;
  endif;
  chip_count := chip_count + 1;
end;

function tx_length() : tx_position_t;
begin
  if tx = t_packet then
    return PAYLOAD + 3;
  elsif tx = t_sync then
    return (BUG_PADDING = 1 ? 0 : FILLER) + 3;
  endif;
  return 3;
end;

-- the word at tx_position; a SYNC follows its filler words
procedure tx_word(var kind : word_kind_t; var index : payload_t);
var position : tx_position_t;
begin
  index := 0;
  if tx = t_packet then
    if tx_position = 0 then
      kind := w_header;
    elsif tx_position = 1 then
      kind := w_sequence;
    elsif tx_position = PAYLOAD + 2 then
      kind := w_check;
    else
      kind := (tx_packet = 0 & sync_data) ? w_sync_data : w_payload;
      index := tx_position - 2;
    endif;
  else
    if tx_position + 3 < tx_length() then
      kind := w_filler;
      return;
    endif;
    position := tx_position + 3 - tx_length();
    if position = 0 then
      kind := (tx = t_sync) ? w_sync_header : w_ack_header;
    elsif position = 1 then
      kind := w_acknowledge;
    else
      kind := (tx = t_sync) ? w_sync_check : w_ack_check;
    endif;
  endif;
end;

procedure tx_stop();
begin
  tx := t_idle;
  undefine tx_packet;
  undefine tx_position;
  undefine tx_ack;
end;

procedure tx_advance();
begin
  if tx_position + 1 = tx_length() then
    tx_stop();
  else
    tx_position := tx_position + 1;
  endif;
end;

-- acknowledgement field of an upstream packet: the engine had accepted reported packets
procedure host_take_ack(reported : packet_count_t);
var acked : -MODULUS..PACKETS+MODULUS;
begin
  acked := down_acked + offset(down_number(reported), down_number(down_acked));
  if acked > down_sent & acked > down_acked then
    error "the engine acknowledged a packet that the host has not sent";
  elsif acked > down_acked then
    down_acked := acked;
    progress();
  endif;
end;

function quiet() : boolean;
begin
  return chip_count = 0 & cross_count = 0 & up_count = 0 & tx = t_idle & !sync_pending & !nak_pending &
         send_pointer = generated & !sync_needed & !ack_pending & (sync_waiting | down_next = PACKETS);
end;

function all_done() : boolean;
begin
  return accepted = PACKETS & up_expected = COMPLETIONS & down_acked = PACKETS & generated = COMPLETIONS &
         quiet() & !sync_waiting;
end;

procedure pop_up();
begin
  for k : 0..UP_DEPTH-2 do
    up[k] := up[k+1];
  endfor;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure clear_chip();
begin
  for k : 0..CHIP_DEPTH-1 do
    undefine chip[k];
  endfor;
  chip_count := 0;
end;

procedure clear_cross();
begin
  for k : 0..CROSS_DEPTH-1 do
    undefine cross[k];
  endfor;
  cross_count := 0;
end;

procedure clear_up();
begin
  for k : 0..UP_DEPTH-1 do
    undefine up[k];
  endfor;
  up_count := 0;
end;

-- rules: host

rule "host starts a SYNC"
  tx = t_idle & sync_needed & !sync_waiting
==>
begin
  tx := t_sync;
  tx_position := 0;
  tx_ack := up_expected;
  sync_needed := false;
  sync_waiting := true;
end;

rule "host starts a packet"
  tx = t_idle & !sync_needed & !sync_waiting & down_next < PACKETS
==>
begin
  tx := t_packet;
  tx_packet := down_next;
  tx_position := 0;
  tx_ack := up_expected;
  down_next := down_next + 1;
  if down_next > down_sent then
    down_sent := down_next;
  endif;
  ack_pending := false;
end;

rule "host starts an ACK"
  tx = t_idle & !sync_needed & (sync_waiting | down_next = PACKETS) & ack_pending
==>
begin
  tx := t_ack;
  tx_position := 0;
  tx_ack := up_expected;
  ack_pending := false;
end;

rule "host writes a word"
  tx != t_idle & chip_count < CHIP_DEPTH
==>
var kind : word_kind_t;
var index : payload_t;
begin
  tx_word(kind, index);
  push_word(kind, (tx = t_packet) ? tx_packet : 0, index, tx_ack);
  tx_advance();
end;

rule "chip loses a word from the host"
  tx != t_idle & faults < FAULTS
==>
begin
  faults := faults + 1;
  tx_advance();
end;

rule "host receives"
  up_count > 0
==>
var packet : up_t;
var number : -MODULUS..PACKETS+MODULUS;
begin
  packet := up[0];
  pop_up();

  if packet.kind = u_reply then
    if replies <= REPLY_LIMIT then
      replies := replies + 1;
    endif;
    number := down_acked + offset(down_number(packet.reported), down_number(down_acked));
    if number < down_acked | number > PACKETS then
      error "SYNC_REPLY reports a number outside the packets sent";
    endif;
    if number > down_acked then
      down_acked := number;
      progress();
    endif;
    if offset(up_number(packet.oldest), up_number(up_expected)) > 0 then
      error "SYNC_REPLY names an upstream packet beyond those received";
    endif;

    -- a reply that no SYNC of the host awaits may answer a SYNC found in landing data, so the host
    -- resends only from the reply to a SYNC of its own
    if sync_waiting | BUG_UNASKED = 1 then
      down_next := number;
      sync_waiting := false;
    else
      sync_needed := true;
    endif;

  elsif packet.kind = u_nak then
    if !sync_waiting then
      sync_needed := true;
    endif;

  else
    host_take_ack(packet.reported);
    number := offset(up_number(packet.completion), up_number(up_expected));
    if number = 0 then
      if packet.completion != up_expected then
        error "the host accepted an upstream packet out of order";
      endif;
      up_expected := up_expected + 1;
      ack_pending := true;
      progress();
    elsif number > 0 & !sync_waiting then
      sync_needed := true;
    endif;
  endif;
end;

-- a word changed on the way up fails the check word, and the host answers with a SYNC
rule "host drops an upstream packet on its check word"
  up_count > 0 & faults < FAULTS
==>
begin
  faults := faults + 1;
  pop_up();
  if !sync_waiting then
    sync_needed := true;
  endif;
end;

-- time-outs are far longer than any transfer, so they fire only once the link is quiet
rule "reply time-out"
  quiet() & sync_waiting
==>
begin
  timeouts := timeouts + 1;
  sync_waiting := false;
  sync_needed := true;
end;

rule "acknowledgement time-out"
  quiet() & !sync_waiting & down_acked < down_next
==>
begin
  timeouts := timeouts + 1;
  sync_needed := true;
end;

-- rules: engine

rule "PHY reads a word"
  chip_count > 0 & cross_count < CROSS_DEPTH
==>
var w : word_t;
begin
  w := chip[0];
  for k : 0..CHIP_DEPTH-2 do
    chip[k] := chip[k+1];
  endfor;
  undefine chip[CHIP_DEPTH-1];
  chip_count := chip_count - 1;
  phy_word(w);
end;

rule "host port takes an item"
  cross_count > 0
==>
var item : item_t;
var number : number_t;
var distance : 0..MODULUS-1;
begin
  item := cross[0];
  for k : 0..CROSS_DEPTH-2 do
    cross[k] := cross[k+1];
  endfor;
  undefine cross[CROSS_DEPTH-1];
  cross_count := cross_count - 1;

  if item.kind = i_error then
    nak_request();
  elsif item.kind = i_sync then
    -- the acknowledgement of a SYNC is never used, because a hunt can find one in landing data
    sync_pending := true;
    nak_pending := false;
    nak_sent := false;
  elsif item.kind = i_ack then
    take_ack(item.ack);
  else
    take_ack(item.ack);
    number := down_number(item.packet);
    distance := (number + MODULUS - down_number(accepted)) % MODULUS;
    if distance = 0 then
      if item.packet != accepted then
        error "the engine accepted a packet out of order";
      endif;
      accepted := accepted + 1;
      progress();
    elsif distance < MODULUS / 2 then
      nak_request();
    endif;
  endif;
end;

-- each accepted packet may bring a completion, as a doorbell does
rule "engine queues a completion"
  generated < COMPLETIONS & generated < accepted
==>
begin
  generated := generated + 1;
end;

rule "host port sends"
  up_count < UP_DEPTH & (sync_pending | nak_pending | send_pointer < generated)
==>
begin
  if sync_pending then
    emit(u_reply, 0);
    sync_pending := false;
    if BUG_RESEND = 0 then
      send_pointer := oldest;
    endif;
  elsif nak_pending then
    emit(u_nak, 0);
    nak_pending := false;
    nak_sent := true;
    nak_number := accepted;
  else
    emit(u_completion, send_pointer);
    send_pointer := send_pointer + 1;
  endif;
end;

-- a cable pull stops the bridge clock. The PHY, the crossing FIFOs and the host port's link state
-- are reset, the chip's transmit buffer is lost, and its receive buffer is lost or, with hold, kept.
-- The host cuts the packet it was writing and sends SYNC when the link returns.
ruleset hold : boolean do
  rule "cable pull"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    if !hold then
      clear_chip();
    endif;
    phy_reset();
    clear_cross();
    sync_pending := false;
    nak_pending := false;
    clear_up();
    tx_stop();
    sync_waiting := false;
    sync_needed := true;
  end;
end;

rule "finished"
  all_done()
==>
begin
end;

invariant "recovery within the time-outs allowed"
  timeouts <= TIMEOUT_LIMIT;

invariant "no chain of SYNC_REPLYs without progress"
  replies <= REPLY_LIMIT;

liveness "every packet is accepted once in each direction and acknowledged"
  all_done();

ruleset first : first_packet_t do
  ruleset second : boolean do
    startstate "link"
    begin
      aliasing[0] := first = p_alias;
      aliasing[1] := second;
      sync_data := first = p_sync_data;
      faults := 0;
      timeouts := 0;
      replies := 0;
      clear_chip();
      phy_reset();
      clear_cross();
      accepted := 0;
      sync_pending := false;
      nak_pending := false;
      nak_sent := false;
      nak_number := 0;
      generated := 0;
      oldest := 0;
      send_pointer := 0;
      clear_up();
      down_acked := 0;
      down_next := 0;
      down_sent := 0;
      up_expected := 0;
      ack_pending := false;
      sync_needed := true;
      sync_waiting := false;
      tx_stop();
    end;
  end;
end;
