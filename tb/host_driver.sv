`timescale 1ns/1ps

`ifndef TB_CORE
`define TB_CORE tb_top.dut.core
`endif

module host_driver (
  input engine_clock,
  input bridge_clock
);

  localparam integer RING_WORDS = 1 << 20;
  localparam integer REQUESTS = 1 << 16;
  localparam integer REGIONS = 1 << 16;
  localparam integer SYNC_REPLY_TIMEOUT = 4000;
  localparam integer ACK_TIMEOUT = 6000;
  localparam integer READ_TIMEOUT = 50000;
  // replies to the host's own SYNCs in a row that may name one packet resent since the reply
  // before, while acknowledgements flow, before the driver reports that every resend is dropped
  localparam integer RESEND_LIMIT = 8;
  // numbered packets start only while the chip holds fewer words than this, as a driver that keeps
  // a bounded transfer in flight, so that acknowledgements never queue behind a full buffer
  localparam integer DOWN_WINDOW = 256;
  // zero words ahead of every SYNC, one fewer than the longest frame, so that a frame left open by a
  // lost header ends before the SYNC
  localparam integer SYNC_FILLER = 35;

  localparam [7:0] MEM_WRITE = 8'h01;
  localparam [7:0] DOORBELL = 8'h02;
  localparam [7:0] REG_WRITE = 8'h03;
  localparam [7:0] REG_READ = 8'h04;
  localparam [7:0] SYNC = 8'h05;
  localparam [7:0] ACK = 8'h06;
  localparam [7:0] COMPLETION = 8'h81;
  localparam [7:0] REG_DATA = 8'h84;
  localparam [7:0] SYNC_REPLY = 8'h85;
  localparam [7:0] NAK = 8'h86;

  integer errors;
  integer messages;

  task automatic error(input string text);
    errors = errors + 1;
    if (messages < 40)
      $display("host: error at cycle %0d: %s", tb_top.cycle, text);
    messages = messages + 1;
  endtask

  function automatic [31:0] hash32(input [31:0] value);
    reg [31:0] x;
    x = value;
    x = ((x >> 16) ^ x) * 32'h45d9f3b;
    x = ((x >> 16) ^ x) * 32'h45d9f3b;
    x = (x >> 16) ^ x;
    hash32 = x;
  endfunction

  integer random_seed;
  function automatic integer random_below(input integer limit);
    random_below = limit <= 1 ? 0 : $unsigned($random(random_seed)) % limit;
  endfunction

  // the link draws its gaps from its own stream, so that link timing never changes the traffic
  integer link_seed;
  function automatic integer link_below(input integer limit);
    link_below = limit <= 1 ? 0 : $unsigned($random(link_seed)) % limit;
  endfunction

  // downstream packets, kept until acknowledged
  reg [31:0] ring [0:RING_WORDS-1];
  integer packet_start [0:65535];
  integer packet_length [0:65535];
  reg [7:0] packet_type [0:65535];
  reg packet_logged [0:65535];
  integer ring_top;
  integer down_top;
  integer down_acked;
  integer down_next;
  integer down_sent;
  integer last_ack_progress;

  // upstream
  integer up_expected;
  reg ack_pending;
  reg acks_enabled;
  integer last_up_cycle;
  reg [31:0] up_words [0:7];
  reg [7:0] up_word_marks;
  integer up_count;
  integer up_needed;
  reg up_marked;
  longint check_failures;
  longint duplicates;
  longint gaps;
  longint naks;

  // the last NAK's number, while no SYNC_REPLY and no lost upstream frame has come since
  reg nak_open;
  reg [15:0] nak_number;

  // the packet named by the last replies to the host's own SYNCs, and how many named it in a row
  integer resend_number;
  integer resend_repeats;

  // upstream hunt: after a failed frame the host takes nothing until the last four words read form
  // a whole SYNC_REPLY or NAK
  reg up_hunting;
  reg [31:0] hunt_words [0:3];
  reg [3:0] hunt_marks;
  integer hunt_count;

  // words still to be framed, with those of a failed frame put back ahead of the rest
  reg [31:0] pending_words [0:15];
  reg [15:0] pending_marks;
  integer pending_head;
  integer pending_count;

  // no upstream packet has passed its check since the link returned
  reg up_returned;

  // link control
  reg sync_needed;
  reg sync_waiting;
  integer sync_sent_cycle;
  longint unasked_replies;
  reg engine_down;
  reg link_down;
  integer epoch;
  integer down_gap_percent;
  integer up_gap_percent;

  // recovery bound of a case, 0 for none
  integer recovery_limit;
  longint sync_replies;
  longint drops_seen;
  reg link_was_down;
  reg recovery_open;
  string recovery_event;
  integer recovery_start;
  integer recovery_target;
  longint recovery_replies;

  initial begin
    recovery_limit = 0;
    sync_replies = 0;
    drops_seen = 0;
    link_was_down = 1'b0;
    recovery_open = 1'b0;
  end

  // register reads
  reg [31:0] read_data [0:255];
  reg read_done [0:255];
  reg [15:0] read_tag_of [0:255];
  reg [11:0] read_address_of [0:255];
  longint read_pushed [0:255];
  longint read_arrived [0:255];
  integer read_tag;
  integer last_read_tag;

  // VISIBILITY_MAX as the completions since its last clear give it, known while no clear met
  // requests in flight
  longint visibility_register;
  reg visibility_known;

  // transmit state
  reg tx_active;
  integer tx_kind;
  integer tx_seq;
  integer tx_position;
  integer tx_length;
  integer tx_filler;
  reg [31:0] tx_header0;
  reg [31:0] tx_header1;
  reg [31:0] tx_word;
  reg [31:0] tx_check;
  longint packets_sent;
  longint words_sent;
  longint words_received;
  longint words_discarded;

  integer i;
  reg trace;

  initial begin
    trace = $test$plusargs("host_trace");
    errors = 0;
    messages = 0;
    random_seed = 1;
    link_seed = 7;
    ring_top = 0;
    down_top = 0;
    down_acked = 0;
    down_next = 0;
    down_sent = 0;
    last_ack_progress = 0;
    up_expected = 0;
    ack_pending = 1'b0;
    acks_enabled = 1'b1;
    last_up_cycle = 0;
    up_count = 0;
    up_needed = 0;
    up_marked = 1'b0;
    up_word_marks = 8'h0;
    check_failures = 0;
    up_hunting = 1'b0;
    hunt_count = 0;
    hunt_marks = 4'h0;
    pending_head = 0;
    pending_count = 0;
    pending_marks = 16'h0;
    up_returned = 1'b0;
    unasked_replies = 0;
    duplicates = 0;
    gaps = 0;
    naks = 0;
    nak_open = 1'b0;
    nak_number = 16'h0;
    resend_number = -1;
    resend_repeats = 0;
    sync_needed = 1'b0;
    sync_waiting = 1'b0;
    sync_sent_cycle = 0;
    engine_down = 1'b0;
    link_down = 1'b0;
    epoch = 0;
    down_gap_percent = 0;
    up_gap_percent = 0;
    read_tag = 0;
    tx_active = 1'b0;
    packets_sent = 0;
    words_sent = 0;
    words_received = 0;
    words_discarded = 0;
    for (i = 0; i < 256; i = i + 1) begin
      read_done[i] = 1'b0;
      read_tag_of[i] = 16'h0;
    end
    for (i = 0; i < 65536; i = i + 1)
      packet_logged[i] = 1'b0;
    request_init();
  end

  function automatic integer unwrap(input integer base, input [15:0] value);
    integer difference;
    difference = (value - base[15:0]) & 16'hffff;
    if (difference >= 32768)
      difference = difference - 65536;
    unwrap = base + difference;
  endfunction

  // the payload travels by value: Icarus may run another process at the call of a task, so a
  // payload left in a shared scratch array could be overwritten before it is copied
  localparam integer PAYLOAD_WORDS = 33;

  task automatic send_packet(input [7:0] kind, input integer length, input [32*PAYLOAD_WORDS-1:0] words);
    integer k;
    while (engine_down)
      @(posedge engine_clock);
    while (down_top - down_acked >= 30000 || ring_top - packet_start[down_acked & 16'hffff] + length + 2 >= RING_WORDS && down_top != down_acked)
      @(posedge engine_clock);
    packet_start[down_top & 16'hffff] = ring_top;
    packet_length[down_top & 16'hffff] = length;
    packet_type[down_top & 16'hffff] = kind;
    packet_logged[down_top & 16'hffff] = 1'b0;
    for (k = 0; k < length; k = k + 1)
      ring[(ring_top + k) % RING_WORDS] = words[32 * k +: 32];
    ring_top = ring_top + length;
    down_top = down_top + 1;
  endtask

  reg [15:0] acked_upstream;
  initial acked_upstream = 16'hffff;

  function automatic [31:0] ack_word;
    ack_word = {acks_enabled ? up_expected[15:0] - 16'd1 : acked_upstream, 16'h0};
  endfunction

  task automatic set_acknowledgements(input reg enable);
    if (!enable)
      acked_upstream = up_expected[15:0] - 16'd1;
    acks_enabled = enable;
  endtask

  // the bridge side runs once per chip edge, after the chip has moved its own words, receiving
  // before sending
  always @(tb_top.bridge.host_turn) begin
    receive_step();
    transmit_step();
  end

  // transmitter: one word a bridge cycle at most, nothing while the link is lost
  task automatic transmit_step;
    if (!tb_top.bridge.running || engine_down || link_down || tb_top.bridge.reset_n !== 1'b1) begin
      tx_active = 1'b0;
    end else begin
      if (!tx_active) begin
        if (sync_needed && !sync_waiting) begin
          tx_kind = 1;
          tx_header0 = {16'd0, 8'd0, SYNC};
          tx_header1 = ack_word();
          tx_length = SYNC_FILLER + 3;
          tx_active = 1'b1;
          sync_waiting = 1'b1;
          sync_needed = 1'b0;
          sync_sent_cycle = tb_top.cycle;
        end else if (!sync_waiting && down_next < down_top && tb_top.bridge.DOWN_DEPTH - tb_top.bridge.down_space() < DOWN_WINDOW) begin
          tx_kind = 0;
          tx_seq = down_next;
          tx_length = packet_length[tx_seq & 16'hffff] + 3;
          tx_header0 = {packet_length[tx_seq & 16'hffff][15:0], 8'd0, packet_type[tx_seq & 16'hffff]};
          tx_header1 = ack_word() | tx_seq[15:0];
          tx_active = 1'b1;
          down_next = down_next + 1;
          if (down_next > down_sent)
            down_sent = down_next;
          if (acks_enabled)
            ack_pending = 1'b0;
          if (packet_type[tx_seq & 16'hffff] == DOORBELL && !packet_logged[tx_seq & 16'hffff]) begin
            $fdisplay(tb_top.events, "D %0d %h %h", tb_top.cycle,
                      ring[packet_start[tx_seq & 16'hffff] % RING_WORDS][7:0],
                      ring[packet_start[tx_seq & 16'hffff] % RING_WORDS][31:16]);
          end
          packet_logged[tx_seq & 16'hffff] = 1'b1;
          packets_sent = packets_sent + 1;
        end else if (ack_pending && acks_enabled && tb_top.cycle - last_up_cycle > 4) begin
          tx_kind = 2;
          tx_header0 = {16'd0, 8'd0, ACK};
          tx_header1 = ack_word();
          tx_length = 3;
          tx_active = 1'b1;
          ack_pending = 1'b0;
        end
        tx_position = 0;
        tx_filler = tx_kind == 1 ? SYNC_FILLER : 0;
        if (tx_active && trace)
          $display("host: cycle %0d sends %h %h, %0d words", tb_top.cycle, tx_header0, tx_header1, tx_length);
      end
      // the check word closes every packet: each word is added to the check rotated left by one
      if (tx_active && tb_top.bridge.down_space() > 0 && link_below(100) >= down_gap_percent) begin
        if (tx_position < tx_filler)
          tx_word = 32'd0;
        else if (tx_position == tx_filler)
          tx_word = tx_header0;
        else if (tx_position == tx_filler + 1)
          tx_word = tx_header1;
        else if (tx_position == tx_length - 1)
          tx_word = tx_check;
        else
          tx_word = ring[(packet_start[tx_seq & 16'hffff] + tx_position - 2) % RING_WORDS];
        tx_check = tx_position == tx_filler ? tx_word : {tx_check[30:0], tx_check[31]} + tx_word;
        tb_top.bridge.host_push(tx_word);
        words_sent = words_sent + 1;
        tx_position = tx_position + 1;
        if (tx_position == tx_length) begin
          tx_active = 1'b0;
          if (tx_kind == 0 && packet_type[tx_seq & 16'hffff] == REG_READ)
            read_pushed[ring[packet_start[tx_seq & 16'hffff] % RING_WORDS][23:16]] = tb_top.cycle;
        end
      end
    end
  endtask

  // receiver
  reg [31:0] word_in;
  task automatic receive_step;
    if (tb_top.bridge.up_available() > 0 && !engine_down && link_down) begin
      tb_top.bridge.host_pop(word_in);
      words_discarded = words_discarded + 1;
    end else if (tb_top.bridge.up_available() > 0 && !engine_down && link_below(100) >= up_gap_percent) begin
      tb_top.bridge.host_pop(word_in);
      words_received = words_received + 1;
      pending_push(1'b0, word_in, tb_top.bridge.popped_marked);
      while (pending_count > 0)
        receive_word();
    end
  endtask

  task automatic pending_push(input reg front, input [31:0] word, input reg mark);
    integer slot;
    if (pending_count >= 16)
      error("upstream words to frame overflow");
    else begin
      if (front) begin
        pending_head = (pending_head + 15) % 16;
        slot = pending_head;
      end else
        slot = (pending_head + pending_count) % 16;
      pending_words[slot] = word;
      pending_marks[slot] = mark;
      pending_count = pending_count + 1;
    end
  endtask

  function automatic [31:0] check_of(input [31:0] header, input [31:0] second, input [31:0] third);
    reg [31:0] check;
    check = {header[30:0], header[31]} + second;
    check_of = {check[30:0], check[31]} + third;
  endfunction

  task automatic receive_word;
    reg [31:0] word;
    reg mark;
    word = pending_words[pending_head];
    mark = pending_marks[pending_head];
    pending_head = (pending_head + 1) % 16;
    pending_count = pending_count - 1;

    if (up_hunting) begin
      if (hunt_count == 4)
        words_discarded = words_discarded + 1;
      else
        hunt_count = hunt_count + 1;
      hunt_words[0] = hunt_words[1];
      hunt_words[1] = hunt_words[2];
      hunt_words[2] = hunt_words[3];
      hunt_words[3] = word;
      hunt_marks = {mark, hunt_marks[3:1]};
      if (hunt_count == 4 && (hunt_words[0] == {16'd1, 8'd0, SYNC_REPLY} || hunt_words[0] == {16'd1, 8'd0, NAK}) &&
          hunt_words[1][15:0] == 16'h0 && check_of(hunt_words[0], hunt_words[1], hunt_words[2]) == hunt_words[3]) begin
        up_hunting = 1'b0;
        up_words[0] = hunt_words[0];
        up_words[1] = hunt_words[1];
        up_words[2] = hunt_words[2];
        up_words[3] = hunt_words[3];
        up_word_marks = {4'h0, hunt_marks};
        up_marked = |hunt_marks;
        up_needed = 4;
        receive_checked();
      end
    end else if (up_count == 0) begin
      if (word[15:8] != 8'h0 ||
          !((word[7:0] == COMPLETION && word[31:16] == 16'd4) ||
            (word[7:0] == REG_DATA && word[31:16] == 16'd2) ||
            (word[7:0] == SYNC_REPLY && word[31:16] == 16'd1) ||
            (word[7:0] == NAK && word[31:16] == 16'd1))) begin
        // the tail of a packet cut by a link loss is expected until the resynchronization
        if (sync_needed || sync_waiting)
          words_discarded = words_discarded + 1;
        else
          error($sformatf("upstream word %h is not a packet header", word));
        if (!sync_waiting)
          sync_needed = 1'b1;
        start_hunt();
      end else begin
        up_words[0] = word;
        up_word_marks = {7'h0, mark};
        up_count = 1;
        up_needed = word[31:16] + 3;
        up_marked = mark;
      end
    end else begin
      up_words[up_count] = word;
      up_word_marks[up_count] = mark;
      up_count = up_count + 1;
      up_marked = up_marked || mark;
      if (up_count == up_needed) begin
        up_count = 0;
        receive_checked();
      end
    end
  endtask

  // a frame lost upstream may have been the SYNC_REPLY that ends a NAK's hold
  task automatic start_hunt;
    up_hunting = 1'b1;
    hunt_count = 0;
    nak_open = 1'b0;
  endtask

  // a packet whose check word fails is dropped and answered with a SYNC. Only a word that the
  // chip model changed on purpose, or a packet cut over a cable pull, may fail it, and a changed
  // word must never pass.
  task automatic receive_checked;
    integer k;
    reg [31:0] check;
    check = up_words[0];
    for (k = 1; k < up_needed - 1; k = k + 1)
      check = {check[30:0], check[31]} + up_words[k];
    if (check != up_words[up_needed - 1]) begin
      check_failures = check_failures + 1;
      if (up_marked)
        $display("host: cycle %0d: upstream packet %h %h with a changed word fails its check word and is dropped",
                 tb_top.cycle, up_words[0], up_words[1]);
      else if (up_returned)
        $display("host: cycle %0d: upstream frame %h %h after a return of the link fails its check word and is dropped",
                 tb_top.cycle, up_words[0], up_words[1]);
      else
        error($sformatf("upstream packet %h %h fails its check word", up_words[0], up_words[1]));
      if (!sync_waiting)
        sync_needed = 1'b1;

      // the frame may have taken the first words of the reply, so the hunt starts after its header
      start_hunt();
      for (k = up_needed - 1; k >= 1; k = k - 1)
        pending_push(1'b1, up_words[k], up_word_marks[k]);
    end else if (up_marked)
      error($sformatf("upstream packet %h %h passes its check word with a changed word", up_words[0], up_words[1]));
    else begin
      up_returned = 1'b0;
      receive_packet();
    end
    up_marked = 1'b0;
  endtask

  task automatic take_acknowledgement(input [15:0] value);
    integer acked;
    acked = unwrap(down_acked, value + 16'd1);
    if (acked > down_sent && acked > down_acked)
      error($sformatf("acknowledgement %h of a packet not yet sent", value));
    else if (acked > down_acked) begin
      down_acked = acked;
      last_ack_progress = tb_top.cycle;
    end
  endtask

  task automatic receive_packet;
    integer sequence_number;
    integer next_expected;
    last_up_cycle = tb_top.cycle;
    if (trace)
      $display("host: cycle %0d receives %h %h %h", tb_top.cycle, up_words[0], up_words[1], up_words[2]);
    if (up_words[0][7:0] == SYNC_REPLY) begin
      if (up_words[1][15:0] != 16'h0)
        error("sync reply with a nonzero sequence field");
      next_expected = unwrap(down_acked, up_words[2][15:0]);

      // an engine that drops an in-sequence packet on every resend never moves the link on
      if (sync_waiting && acks_enabled && down_next > next_expected && next_expected == resend_number) begin
        resend_repeats = resend_repeats + 1;
        if (resend_repeats == RESEND_LIMIT)
          error($sformatf("%0d SYNC_REPLYs in a row name downstream packet %h of type %h, resent after each: every resend of it is dropped",
                          resend_repeats, next_expected[15:0], packet_type[next_expected & 16'hffff]));
      end else if (sync_waiting) begin
        resend_number = next_expected;
        resend_repeats = 1;
      end
      if (next_expected < down_acked || next_expected > down_top)
        error($sformatf("sync reply expects %h, outside the packets sent", up_words[2][15:0]));
      else begin
        if (next_expected > down_acked) begin
          down_acked = next_expected;
          last_ack_progress = tb_top.cycle;
        end
        if (sync_waiting)
          down_next = next_expected;
      end
      if (unwrap(up_expected, up_words[2][31:16]) > up_expected)
        error($sformatf("sync reply names upstream packet %h as unacknowledged, beyond the packets received", up_words[2][31:16]));

      // a SYNC has reached the engine
      nak_open = 1'b0;

      // a reply that no SYNC of ours awaits may answer a SYNC found in data by a hunting PHY, so the
      // resend waits for the reply to a SYNC of our own, which goes with its filler
      if (sync_waiting) begin
        sync_waiting = 1'b0;
        sync_replies = sync_replies + 1;
      end else begin
        unasked_replies = unasked_replies + 1;
        sync_needed = 1'b1;
        if (unasked_replies <= 20)
          $display("host: cycle %0d: SYNC_REPLY %h with no SYNC unanswered, resend held for the reply to a new SYNC",
                   tb_top.cycle, up_words[2]);
      end
    end else if (up_words[0][7:0] == NAK) begin
      // a NAK only asks for a SYNC, whose reply then gives the number to resend from
      naks = naks + 1;
      if (up_words[1][15:0] != 16'h0 || up_words[2][31:16] != 16'h0)
        error("NAK with a nonzero sequence or reserved field");
      if (nak_open && up_words[2][15:0] == nak_number)
        error($sformatf("a second NAK names %h with no SYNC_REPLY since the first, so no SYNC reached the engine between them",
                        nak_number));
      nak_open = 1'b1;
      nak_number = up_words[2][15:0];
      if (!sync_waiting)
        sync_needed = 1'b1;
    end else begin
      take_acknowledgement(up_words[1][31:16]);
      sequence_number = unwrap(up_expected, up_words[1][15:0]);
      if (sequence_number < up_expected)
        duplicates = duplicates + 1;
      else if (sequence_number > up_expected) begin
        gaps = gaps + 1;
        if (!sync_waiting)
          sync_needed = 1'b1;
      end else begin
        up_expected = up_expected + 1;
        ack_pending = 1'b1;
        if (up_words[0][7:0] == COMPLETION)
          receive_completion(up_words[2], up_words[3], up_words[4], up_words[5]);
        else begin
          if (up_words[2][11:0] != read_address_of[up_words[2][23:16]])
            error($sformatf("REG_DATA of read tag %h names address %h, the read was of %h", up_words[2][31:16],
                            up_words[2][11:0], read_address_of[up_words[2][23:16]]));
          read_arrived[up_words[2][23:16]] = tb_top.cycle;
          read_data[up_words[2][23:16]] = up_words[3];
          read_tag_of[up_words[2][23:16]] = up_words[2][31:16];
          read_done[up_words[2][23:16]] = 1'b1;
        end
      end
    end
  endtask

  // link supervision
  always @(posedge engine_clock) begin
    if (!engine_down && !link_down) begin
      if (sync_waiting && tb_top.cycle - sync_sent_cycle > SYNC_REPLY_TIMEOUT) begin
        sync_waiting = 1'b0;
        sync_needed = 1'b1;
      end
      if (down_acked < down_next && tb_top.cycle - last_ack_progress > ACK_TIMEOUT && !sync_waiting) begin
        sync_needed = 1'b1;
        last_ack_progress = tb_top.cycle;
      end
    end
  end

  // after a lost downstream word or a return of the link, a SYNC_REPLY and the acknowledgement of
  // every packet sent before the event must arrive within the case's bound
  always @(posedge engine_clock) begin
    if (engine_down)
      recovery_open = 1'b0;
    else if (tb_top.bridge.dropped_words != drops_seen || (link_was_down && !link_down)) begin
      if (!recovery_open) begin
        recovery_start = tb_top.cycle;
        if (tb_top.bridge.dropped_words != drops_seen)
          recovery_event = "a lost word";
        else
          recovery_event = "a return of the link";
      end
      recovery_open = recovery_limit > 0;
      recovery_target = down_next;
      recovery_replies = sync_replies;
    end else if (recovery_open && sync_replies > recovery_replies && down_acked >= recovery_target) begin
      recovery_open = 1'b0;
      $display("host: cycle %0d: link recovered %0d cycles after %s", tb_top.cycle, tb_top.cycle - recovery_start,
               recovery_event);
    end else if (recovery_open && tb_top.cycle - recovery_start > recovery_limit) begin
      recovery_open = 1'b0;
      error($sformatf("link not recovered within %0d cycles of %s at cycle %0d", recovery_limit, recovery_event,
                      recovery_start));
    end
    drops_seen = tb_top.bridge.dropped_words;
    link_was_down = link_down;
  end

  // link numbers after an engine reset
  // set_link_numbers arms numbers other than 0 for the next engine reset. The host port's counters
  // are forced to them while that reset holds and released on the first falling edge after it, so
  // a wrap of the numbers is reached without a long run.
  reg [15:0] down_start;
  reg [15:0] up_start;
  reg numbers_armed;
  reg numbers_forced;
  reg numbers_applied;

  initial begin
    down_start = 16'd0;
    up_start = 16'd0;
    numbers_armed = 1'b0;
    numbers_forced = 1'b0;
    numbers_applied = 1'b0;
  end

  task automatic set_link_numbers(input [15:0] down, input [15:0] up);
    down_start = down;
    up_start = up;
    numbers_armed = 1'b1;
  endtask

  always @(negedge engine_clock) begin
    if (numbers_armed && !numbers_forced && `TB_CORE.host.rst_n === 1'b0) begin
      force `TB_CORE.host.sequence_expected = down_start;
      force `TB_CORE.host.next_sequence = up_start;
      force `TB_CORE.host.oldest = up_start;
      force `TB_CORE.host.ack_target = up_start;
      force `TB_CORE.host.send_pointer = up_start;
      numbers_forced = 1'b1;
      numbers_applied = 1'b1;
    end else if (numbers_forced && `TB_CORE.host.rst_n === 1'b1) begin
      release `TB_CORE.host.sequence_expected;
      release `TB_CORE.host.next_sequence;
      release `TB_CORE.host.oldest;
      release `TB_CORE.host.ack_target;
      release `TB_CORE.host.send_pointer;
      numbers_forced = 1'b0;
      numbers_armed = 1'b0;
    end
  end

  // both directions restart after an engine reset, from 0 or from the armed numbers
  task automatic link_restart;
    integer down;
    integer up;
    down = numbers_applied ? down_start : 0;
    up = numbers_applied ? up_start : 0;
    numbers_applied = 1'b0;
    down_top = down;
    down_acked = down;
    down_next = down;
    down_sent = down;
    last_ack_progress = tb_top.cycle;
    ring_top = 0;
    up_expected = up;
    up_count = 0;
    ack_pending = 1'b0;
    nak_open = 1'b0;
    resend_number = -1;
    resend_repeats = 0;
    acked_upstream = up[15:0] - 16'd1;
  endtask

  task automatic link_lost;
    link_down = 1'b1;
    nak_open = 1'b0;
    tx_active = 1'b0;
    up_count = 0;
    up_hunting = 1'b0;
    pending_count = 0;
  endtask

  task automatic link_restored;
    link_down = 1'b0;
    nak_open = 1'b0;
    up_count = 0;
    up_hunting = 1'b0;
    pending_count = 0;
    up_returned = 1'b1;
    sync_waiting = 1'b0;
    sync_needed = 1'b1;
    last_ack_progress = tb_top.cycle;
  endtask

  task automatic wait_synchronized;
    integer start;
    start = tb_top.cycle;
    while ((sync_needed || sync_waiting || link_down || engine_down) && tb_top.cycle - start < 50000)
      @(posedge engine_clock);
    if (sync_needed || sync_waiting)
      error("no sync reply");
  endtask

  // registers; the address word goes out whole, so a case can set the bits that the port ignores
  task automatic reg_write(input [31:0] address, input [31:0] data);
    if (address[11:0] == 12'h068)
      visibility_cleared();
    send_packet(REG_WRITE, 2, {data, address});
  endtask

  // one raw landing write of 8 or 32 words, outside the request flow; the address word goes out
  // whole, so a case can set the bits that the port ignores
  task automatic mem_write(input [31:0] address, input integer count, input [1023:0] data);
    send_packet(MEM_WRITE, count + 1, {data, address});
  endtask

  task automatic reg_read(input [15:0] address, output [31:0] data);
    integer start;
    integer tag;
    integer read_epoch;
    reg done;
    done = 1'b0;
    while (!done) begin
      tag = read_tag;
      read_tag = (read_tag + 1) & 16'hffff;
      read_done[tag & 255] = 1'b0;
      read_address_of[tag & 255] = address[11:0];
      read_pushed[tag & 255] = -1;
      read_epoch = epoch;
      last_read_tag = tag & 255;
      send_packet(REG_READ, 1, {tag[15:0], address});
      start = tb_top.cycle;
      while (!(read_done[tag & 255] && read_tag_of[tag & 255] == tag[15:0]) && tb_top.cycle - start < READ_TIMEOUT && read_epoch == epoch)
        @(posedge engine_clock);
      if (read_epoch != epoch)
        wait (!engine_down);
      else begin
        done = 1'b1;
        if (!read_done[tag & 255]) begin
          error($sformatf("no reply to the read of register %h", address));
          data = 32'hx;
        end else
          data = read_data[tag & 255];
      end
    end
  endtask

  `include "host_requests.svh"

endmodule
