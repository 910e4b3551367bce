`timescale 1ns/1ps
module bridge_model #(
  parameter integer DOWN_DEPTH = 1024,
  parameter integer UP_DEPTH = 512,
  parameter real PERIOD = 10.0,
  parameter real OUTPUT_DELAY = 1.0,
  parameter integer TXE_MIN_HIGH = 16,
  parameter integer TXE_MIN_LOW = 8,
  parameter integer TXE_RESUME = 64
) (
  output reg clk,
  inout [31:0] data,
  inout [3:0] be,
  output reg rxf_n,
  output reg txe_n,
  input rd_n,
  input wr_n,
  input oe_n,
  input reset_n,
  inout wakeup_n
);

  // host to engine, as seen by the chip: the receive buffer
  reg [31:0] down_data [0:DOWN_DEPTH-1];
  integer down_head;
  integer down_count;

  // engine to host: the transmit buffer
  reg [31:0] up_data [0:UP_DEPTH-1];
  integer up_head;
  integer up_count;

  integer errors;
  integer messages;
  longint cycles;
  longint words_down;
  longint words_up;
  longint flushed_words;

  // clock control
  reg running;
  real ppm;
  realtime edge_base;
  longint edge_count;

  // random stalls: percent of cycles that start a stall and its longest length
  integer stall_percent;
  integer stall_length;
  integer read_stall;
  integer write_stall;
  integer write_open;
  integer seed;

  event host_turn;

  reg full_hold;

  // downstream packets as the host writes them, header length plus three words each
  integer push_left;
  integer push_index;
  reg [7:0] push_type;

  // one lost downstream word: the next word that matches, after skipping drop_skip matches
  reg drop_armed;
  integer drop_type;
  integer drop_word;
  integer drop_skip;
  longint dropped_words;

  // one downstream packet lost whole: the next packet of type packet_drop_type, after skipping
  // packet_drop_skip matches
  reg packet_drop_armed;
  integer packet_drop_type;
  integer packet_drop_skip;
  reg packet_losing;
  longint dropped_packets;

  // partial packet over a cable pull: the engine reads nothing once the chosen packet starts, the
  // host writes its first hold_words words, and the next pull keeps the receive buffer
  reg hold_armed;
  integer hold_words;
  integer held_words;
  reg hold_reads;
  reg hold_full;
  reg keep_receive;

  // one changed upstream word: word corrupt_word of a packet of type corrupt_type, after skipping
  // corrupt_skip matches, is stored with corrupt_mask inverted and marked for the host
  integer up_left;
  integer up_index;
  reg [7:0] up_type;
  reg up_mark [0:UP_DEPTH-1];
  reg popped_marked;
  reg corrupt_armed;
  reg corrupt_fires;
  integer corrupt_type;
  integer corrupt_word;
  integer corrupt_skip;
  reg [31:0] corrupt_mask;
  longint corrupted_words;

  // cut upstream packet over a cable pull: the chip takes the first up_hold_words words of the next
  // COMPLETION, keeps them from the host and takes nothing more. The next pull keeps exactly these
  // words, and the host reads them once it writes again after the return.
  reg up_hold_armed;
  integer up_hold_words;
  integer up_held;
  reg up_holding;
  reg up_hold_full;
  reg up_hidden;

  reg drive;
  reg [31:0] bus_data;
  reg [3:0] bus_be;

  initial begin
    clk = 1'b0;
    rxf_n = 1'b1;
    txe_n = 1'b1;
    down_head = 0;
    down_count = 0;
    up_head = 0;
    up_count = 0;
    errors = 0;
    messages = 0;
    cycles = 0;
    words_down = 0;
    words_up = 0;
    flushed_words = 0;
    running = 1'b1;
    ppm = 0.0;
    edge_base = 0;
    edge_count = 0;
    stall_percent = 0;
    stall_length = 8;
    read_stall = 0;
    write_stall = 0;
    write_open = 0;
    seed = 1;
    drive = 1'b0;
    full_hold = 1'b0;
    push_left = 0;
    push_index = 0;
    push_type = 8'h0;
    drop_armed = 1'b0;
    drop_type = -1;
    drop_word = -1;
    drop_skip = 0;
    dropped_words = 0;
    packet_drop_armed = 1'b0;
    packet_drop_type = -1;
    packet_drop_skip = 0;
    packet_losing = 1'b0;
    dropped_packets = 0;
    hold_armed = 1'b0;
    hold_words = 0;
    held_words = 0;
    hold_reads = 1'b0;
    hold_full = 1'b0;
    keep_receive = 1'b0;
    up_left = 0;
    up_index = 0;
    up_type = 8'h0;
    popped_marked = 1'b0;
    corrupt_armed = 1'b0;
    corrupt_type = -1;
    corrupt_word = -1;
    corrupt_skip = 0;
    corrupt_mask = 32'h1;
    corrupted_words = 0;
    up_hold_armed = 1'b0;
    up_hold_words = 0;
    up_held = 0;
    up_holding = 1'b0;
    up_hold_full = 1'b0;
    up_hidden = 1'b0;
    if ($value$plusargs("bridge_drop_word=%d", drop_skip)) begin
      if (drop_skip < 1)
        violation("+bridge_drop_word counts from 1");
      drop_skip = drop_skip - 1;
      drop_armed = 1'b1;
    end
    bus_data = 32'h0;
    bus_be = 4'h0;
  end

  assign data = (!oe_n && drive) ? bus_data : 32'bz;
  assign be = (!oe_n && drive) ? bus_be : 4'bz;

  task automatic violation(input string text);
    errors = errors + 1;
    if (messages < 20)
      $display("bridge: error at %0t ns: %s", $realtime, text);
    messages = messages + 1;
  endtask

  // clock: edges are placed from a base time so that a ppm offset never accumulates rounding
  function automatic realtime edge_time(input longint count);
    edge_time = edge_base + count * (PERIOD / 2.0) / (1.0 + ppm * 1.0e-6);
  endfunction

  always begin
    if (!running) begin
      clk = 1'b0;
      wait (running);
      edge_base = $realtime;
      edge_count = 0;
    end else begin
      edge_count = edge_count + 1;
      // a negative delay would stop the clock
      if (edge_time(edge_count) < $realtime)
        violation("clock edge placed in the past");
      #(edge_time(edge_count) - $realtime);
      if (running)
        clk = ~clk;
    end
  end

  // the new rate starts at the edge already scheduled
  task automatic set_drift(input real offset_ppm);
    edge_base = edge_time(edge_count);
    edge_count = 0;
    ppm = offset_ppm;
  endtask

  // lost buffers: the chip reports empty at once
  task automatic flush;
    flushed_words = flushed_words + down_count + up_count;
    down_count = 0;
    up_count = 0;
    up_left = 0;
    drive = 1'b0;
    rxf_n = 1'b1;
    push_left = 0;
    up_hold_armed = 1'b0;
    up_holding = 1'b0;
    up_hold_full = 1'b0;
    up_hidden = 1'b0;
  endtask

  // the host starts afresh after a pull, so the framing of its writes restarts as well
  task automatic stop_clock;
    integer kept;
    running = 1'b0;
    kept = up_hold_full ? up_held : 0;
    if (keep_receive)
      $display("bridge: cable pulled at %0t ns holding %0d received words, the last %0d of them from a cut packet of type %h",
               $realtime, down_count, held_words, push_type);
    if (kept > 0)
      $display("bridge: cable pulled at %0t ns holding the first %0d words of a completion for the host", $realtime, kept);

    // the held words are the last ones taken from the engine
    flushed_words = flushed_words + up_count - kept;
    up_head = (up_head + up_count - kept) % UP_DEPTH;
    up_count = kept;
    up_hidden = kept > 0;
    if (!keep_receive) begin
      flushed_words = flushed_words + down_count;
      down_count = 0;
    end
    up_left = 0;
    drive = 1'b0;
    push_left = 0;
    up_hold_armed = 1'b0;
    up_holding = 1'b0;
    up_hold_full = 1'b0;
    rxf_n = 1'b1;
    txe_n = 1'b1;
  endtask

  task automatic start_clock;
    hold_armed = 1'b0;
    hold_reads = 1'b0;
    hold_full = 1'b0;
    keep_receive = 1'b0;
    running = 1'b1;
  endtask

  // an armed fault strikes the first match after skip further matches, and then disarms
  task automatic strike(inout reg armed, inout integer skip, input reg hit, output reg fires);
    fires = 1'b0;
    if (armed && hit) begin
      if (skip > 0)
        skip = skip - 1;
      else begin
        fires = 1'b1;
        armed = 1'b0;
      end
    end
  endtask

  task automatic arm_drop(input integer packet_type, input integer word_index, input integer skip);
    drop_type = packet_type;
    drop_word = word_index;
    drop_skip = skip;
    drop_armed = 1'b1;
  endtask

  task automatic arm_packet_drop(input integer packet_type, input integer skip);
    packet_drop_type = packet_type;
    packet_drop_skip = skip;
    packet_drop_armed = 1'b1;
  endtask

  task automatic arm_corrupt(input integer packet_type, input integer word_index, input integer skip,
                             input [31:0] mask);
    corrupt_type = packet_type;
    corrupt_word = word_index;
    corrupt_skip = skip;
    corrupt_mask = mask;
    corrupt_armed = 1'b1;
  endtask

  task automatic wait_hold(input reg upstream, output reg filled);
    integer waited;
    waited = 0;
    while (!(upstream ? up_hold_full : hold_full) && waited < 1000000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    filled = upstream ? up_hold_full : hold_full;
  endtask

  // returns once the chip holds the first words of a packet and takes no more from the host
  task automatic hold_partial(input integer words);
    reg filled;
    hold_words = words;
    held_words = 0;
    hold_armed = 1'b1;
    keep_receive = 1'b1;
    wait_hold(1'b0, filled);
    if (!filled) begin
      violation($sformatf("no packet longer than %0d words was written while a partial hold was armed", words));
      hold_armed = 1'b0;
      hold_reads = 1'b0;
      keep_receive = 1'b0;
    end
  endtask

  // returns once the chip holds the first words of a completion and takes no more from the engine
  task automatic hold_up(input integer words);
    reg filled;
    up_hold_words = words;
    up_held = 0;
    up_holding = 1'b0;
    up_hold_full = 1'b0;
    up_hold_armed = 1'b1;
    wait_hold(1'b1, filled);
    if (!filled) begin
      violation("no completion was written while an upstream hold was armed");
      up_hold_armed = 1'b0;
      up_holding = 1'b0;
    end
  endtask

  task automatic set_stalls(input integer percent, input integer length);
    stall_percent = percent;
    stall_length = length;
  endtask

  // host side, non-blocking
  function automatic integer down_space;
    down_space = running && reset_n === 1'b1 && !hold_full ? DOWN_DEPTH - down_count : 0;
  endfunction

  task automatic host_push(input [31:0] word);
    reg lost;
    reg fires;
    up_hidden = 1'b0;
    // a zero word between packets is filler ahead of a SYNC, a word of no packet
    if (push_left == 0 && word == 32'd0) begin
      if (down_count >= DOWN_DEPTH)
        violation("host pushed into a full receive buffer");
      else begin
        down_data[(down_head + down_count) % DOWN_DEPTH] = word;
        down_count = down_count + 1;
      end
      return;
    end
    if (push_left == 0) begin
      push_type = word[7:0];
      push_left = word[31:16] + 3;
      push_index = 0;
      if (hold_armed && push_left > hold_words) begin
        hold_armed = 1'b0;
        hold_reads = 1'b1;
      end
      strike(packet_drop_armed, packet_drop_skip, packet_drop_type < 0 || packet_drop_type == push_type,
             packet_losing);
      if (packet_losing) begin
        dropped_packets = dropped_packets + 1;
        $display("bridge: downstream packet %h %0d words lost whole at %0t ns", word, push_left, $realtime);
      end
    end

    lost = packet_losing;
    if (packet_losing)
      dropped_words = dropped_words + 1;
    strike(drop_armed, drop_skip, !lost && (drop_type < 0 || drop_type == push_type) &&
           (drop_word < 0 || drop_word == push_index), fires);
    if (fires) begin
      lost = 1'b1;
      dropped_words = dropped_words + 1;
      $display("bridge: downstream word %0d of a packet of type %h lost at %0t ns", push_index, push_type, $realtime);
    end

    if (lost) begin
    end else if (down_count >= DOWN_DEPTH)
      violation("host pushed into a full receive buffer");
    else begin
      down_data[(down_head + down_count) % DOWN_DEPTH] = word;
      down_count = down_count + 1;
    end

    if (hold_reads && !hold_full) begin
      held_words = held_words + 1;
      hold_full = held_words >= hold_words;
    end
    push_index = push_index + 1;
    push_left = push_left - 1;
  endtask

  function automatic integer up_available;
    up_available = !running || up_hidden ? 0 : up_count - (up_holding ? up_held : 0);
  endfunction

  task automatic host_pop(output [31:0] word);
    word = up_data[up_head];
    popped_marked = up_mark[up_head];
    up_head = (up_head + 1) % UP_DEPTH;
    up_count = up_count - 1;
  endtask

  // chip side
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (reset_n !== 1'b1) begin
      flush();
    end else begin
      if (!oe_n && !wr_n)
        violation("write strobe while the chip drives the bus");
      if (rd_n === 1'b0 && !rxf_n) begin
        if (down_count == 0)
          violation("read with an empty receive buffer");
        else begin
          down_head = (down_head + 1) % DOWN_DEPTH;
          down_count = down_count - 1;
          words_down = words_down + 1;
        end
      end
      if (wr_n === 1'b0 && !txe_n) begin
        if (^data === 1'bx || ^be === 1'bx)
          violation("unknown data written to the chip");
        if (up_count >= UP_DEPTH)
          violation("write into a full transmit buffer");
        else begin
          // the engine's packets are followed by their header length plus two words each
          if (up_left == 0) begin
            up_type = data[7:0];
            up_left = data[31:16] + 3;
            up_index = 0;
            if (up_hold_armed && up_type == 8'h81) begin
              up_hold_armed = 1'b0;
              up_holding = 1'b1;
            end
          end
          if (up_holding) begin
            up_held = up_held + 1;
            up_hold_full = up_held >= up_hold_words;
          end
          up_mark[(up_head + up_count) % UP_DEPTH] = 1'b0;
          up_data[(up_head + up_count) % UP_DEPTH] = data;
          strike(corrupt_armed, corrupt_skip, (corrupt_type < 0 || corrupt_type == up_type) &&
                 (corrupt_word < 0 || corrupt_word == up_index), corrupt_fires);
          if (corrupt_fires) begin
            corrupted_words = corrupted_words + 1;
            up_data[(up_head + up_count) % UP_DEPTH] = data ^ corrupt_mask;
            up_mark[(up_head + up_count) % UP_DEPTH] = 1'b1;
            $display("bridge: upstream word %0d of a packet of type %h changed at %0t ns", up_index, up_type, $realtime);
          end
          up_index = up_index + 1;
          up_left = up_left - 1;
          up_count = up_count + 1;
          words_up = words_up + 1;
        end
        if (be !== 4'hf)
          violation($sformatf("byte enables %b on an upstream word", be));
      end
      if (^{rd_n, wr_n, oe_n} === 1'bx)
        violation("unknown strobe");
    end

    if (stall_percent > 0) begin
      if (read_stall > 0)
        read_stall = read_stall - 1;
      else if ($unsigned($random(seed)) % 100 < stall_percent)
        read_stall = 1 + $unsigned($random(seed)) % stall_length;
      // a write stall is one block of the chip: long, and never right after another
      if (write_stall > 0) begin
        write_stall = write_stall - 1;
        write_open = 0;
      end else if (write_open >= TXE_MIN_LOW && $unsigned($random(seed)) % 100 < stall_percent)
        write_stall = TXE_MIN_HIGH + $unsigned($random(seed)) % stall_length;
      else
        write_open = write_open + 1;
    end else begin
      read_stall = 0;
      write_stall = 0;
    end

    // a full transmit buffer holds TXE_N high until a block has drained
    if (up_count >= UP_DEPTH)
      full_hold = 1'b1;
    else if (up_count <= UP_DEPTH - TXE_RESUME)
      full_hold = 1'b0;

    // the host side moves words only after this edge's own work, so their order never depends on the simulator
    -> host_turn;

    #(OUTPUT_DELAY);
    if (running) begin
      rxf_n = !(reset_n === 1'b1 && down_count > 0 && read_stall == 0 && !hold_reads);
      txe_n = !(reset_n === 1'b1 && !full_hold && write_stall == 0 && !up_hold_full);
      drive = down_count > 0;
      bus_data = down_data[down_head];
      bus_be = 4'hf;
    end
  end

endmodule
