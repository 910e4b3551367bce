module fre_host_port #(
    parameter UP_ADDR_WIDTH = 5
) (
    input clk,
    input rst_n,
    input reg_tick,

    // link state
    input brg_rst_n,
    input bridge_alive,
    output link_rst_n,
    output link_up,

    // crossing FIFOs
    input down_valid,
    output down_ready,
    input [31:0] down_data,
    output up_valid,
    input up_ready,
    output reg [31:0] up_data,
    input [UP_ADDR_WIDTH:0] up_level,

    // landing requester
    output landing_cmd_valid,
    input landing_cmd_ready,
    output landing_cmd_write,
    output [25:5] landing_cmd_address,
    output [1:0] landing_cmd_bursts,
    output landing_write_valid,
    input landing_write_ready,
    output [63:0] landing_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    // the landing requester never reads
    input landing_read_valid,
    input [63:0] landing_read_data,
    input landing_read_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input landing_ack,

    // front
    output doorbell_valid,
    output [7:0] doorbell_queue,
    output [15:0] doorbell_producer,
    output completion_slot_free,
    input completion_reserve,
    input completion_valid,
    input [127:0] completion_data,
    output completion_ready,

    // register bus
    output reg reg_valid,
    output reg reg_write,
    output reg [11:0] reg_address,
    output reg [31:0] reg_write_data,
    input [31:0] reg_read_data,
    input reg_done
);

    localparam [7:0] TYPE_MEM_WRITE = 8'h01;
    localparam [7:0] TYPE_DOORBELL = 8'h02;
    localparam [7:0] TYPE_REG_WRITE = 8'h03;
    localparam [7:0] TYPE_REG_READ = 8'h04;
    localparam [7:0] TYPE_SYNC = 8'h05;
    localparam [7:0] TYPE_ACK = 8'h06;
    localparam [31:0] HEADER_COMPLETION = 32'h0004_0081;
    localparam [31:0] HEADER_REG_DATA = 32'h0002_0084;
    localparam [31:0] HEADER_SYNC_REPLY = 32'h0001_0085;
    localparam [31:0] HEADER_NAK = 32'h0001_0086;
    // stands in the packet stream where the bridge PHY dropped a frame
    localparam [31:0] LINK_ERROR = 32'h0000_0007;

    localparam DECODE_HEADER = 4'd0;
    localparam DECODE_SEQUENCE = 4'd1;
    localparam DECODE_DISCARD = 4'd2;
    localparam DECODE_LANDING_ADDRESS = 4'd3;
    localparam DECODE_LANDING_DATA = 4'd4;
    localparam DECODE_DOORBELL = 4'd5;
    localparam DECODE_REGISTER_ADDRESS = 4'd6;
    localparam DECODE_REGISTER_DATA = 4'd7;
    localparam DECODE_REGISTER_BUS = 4'd8;
    localparam DECODE_REGISTER_REPLY = 4'd9;

    localparam [5:0] COMPLETION_SLOTS = 6'd32;
    localparam [3:0] REPLY_SLOTS = 4'd8;
    localparam [15:0] RING_LIMIT = 16'd60;
    localparam [UP_ADDR_WIDTH:0] UP_DEPTH = 1 << UP_ADDR_WIDTH;
    localparam [UP_ADDR_WIDTH:0] UP_PACKET = 7;

    // link reset
    // the engine end of both FIFOs is reset together with the bridge end, asynchronously,
    // because the bridge pointers return to zero as soon as the bridge domain is reset
    fre_reset_sync link_reset (
        .clk(clk),
        .arst_n(rst_n & brg_rst_n & bridge_alive),
        .rst_n(link_rst_n)
    );

    reg link_ready;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            link_ready <= 1'b0;
        else
            link_ready <= 1'b1;
    end

    assign link_up = link_ready;

    // decisions use the synchronized copy, which falls cleanly two cycles after the FIFO reset
    wire link_live;

    fre_sync link_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(link_ready),
        .q(link_live)
    );

    // downstream decode
    reg [3:0] decode_state;
    reg [7:0] packet_type;
    reg [15:0] packet_length;
    reg packet_well_formed;
    reg [15:0] words_left;
    reg [15:0] sequence_expected;
    reg link_lost;

    reg ack_seen;
    reg [15:0] ack_value;
    reg sync_request;
    reg nak_request;

    reg [3:0] reply_pending;
    wire reply_pool_full = reply_pending == REPLY_SLOTS;
    reg reply_reserve;
    wire reply_stored;

    reg [2:0] bell_count;
    wire bell_full = bell_count == 3'd4;

    wire [7:0] header_type = down_data[7:0];
    wire [15:0] header_length = down_data[31:16];
    wire header_well_formed =
        (header_type == TYPE_MEM_WRITE && (header_length == 16'd9 || header_length == 16'd33)) ||
        (header_type == TYPE_DOORBELL && header_length == 16'd1) ||
        (header_type == TYPE_REG_WRITE && header_length == 16'd2) ||
        (header_type == TYPE_REG_READ && header_length == 16'd1) ||
        ((header_type == TYPE_SYNC || header_type == TYPE_ACK) && header_length == 16'd0);

    wire packet_sequenced = packet_type != TYPE_SYNC && packet_type != TYPE_ACK;
    wire sequence_match = down_data[15:0] == sequence_expected;
    wire [15:0] sequence_offset = down_data[15:0] - sequence_expected;
    wire sequence_ahead = packet_well_formed && packet_sequenced && sequence_offset != 16'd0 && !sequence_offset[15];
    wire packet_wanted = packet_well_formed && packet_sequenced && sequence_match &&
        !(packet_type == TYPE_REG_READ && reply_pool_full);

    // landing bursts are assembled whole before their command, so the DMA collects four beats
    // in four cycles and a burst cut short by a lost link is dropped without a command
    reg [25:5] landing_address;
    reg [2:0] burst_words;
    reg [31:0] low_word;
    reg [63:0] beat_data [0:7];
    reg beat_last [0:7];
    reg [3:0] beat_head;
    reg [3:0] beat_tail;
    reg [3:0] beat_commit;
    reg [25:5] command_address [0:1];
    reg command_head;
    reg command_tail;
    reg [1:0] command_count;
    reg [8:0] landing_issued;
    reg [8:0] landing_acked;
    reg landing_open;
    reg [15:0] open_sequence;

    wire [8:0] landing_queued = landing_issued + {7'd0, command_count};
    wire beat_room = beat_tail - beat_head != 4'd8;
    wire landing_room = landing_queued - landing_acked != 9'd255;
    wire landing_last_word = words_left == 16'd1;
    wire beat_pop = beat_head != beat_commit && landing_write_ready;
    wire landing_close = beat_pop && beat_last[beat_head[2:0]];
    wire landing_take = decode_state == DECODE_LANDING_DATA && down_valid && !link_lost &&
        (!burst_words[0] || beat_room) &&
        (burst_words != 3'd7 || landing_room) &&
        (!landing_last_word || !landing_open || landing_close);
    wire burst_complete = landing_take && burst_words == 3'd7;
    wire command_accept = landing_cmd_valid && landing_cmd_ready;

    assign landing_cmd_valid = command_count != 2'd0;
    assign landing_cmd_write = 1'b1;
    assign landing_cmd_address = command_address[command_head];
    assign landing_cmd_bursts = 2'd0;
    assign landing_write_valid = beat_head != beat_commit;
    assign landing_write_data = beat_data[beat_head[2:0]];

    // the acknowledged number stays below a landing write until the DMA has taken its last beat
    wire [15:0] sequence_reported = landing_open ? open_sequence : sequence_expected;

    // register accesses queue behind the bus, so later packets are decoded meanwhile
    reg register_entry_write [0:3];
    reg [11:0] register_entry_address [0:3];
    reg [31:0] register_entry_data [0:3];
    reg [1:0] register_head;
    reg [1:0] register_tail;
    reg [2:0] register_count;
    reg [11:0] write_address;
    reg [11:0] bus_address;
    reg [15:0] read_tag;
    reg [31:0] reply_data;

    wire register_room = register_count != 3'd4;
    wire bus_complete = reg_tick && reg_valid && reg_done;
    wire read_complete = bus_complete && !reg_write;

    reg take;

    always @(*) begin
        take = 1'b0;
        case (decode_state)
            DECODE_HEADER: take = down_valid && link_live;
            DECODE_SEQUENCE, DECODE_DISCARD, DECODE_LANDING_ADDRESS: take = down_valid && !link_lost;
            DECODE_LANDING_DATA: take = landing_take;
            DECODE_DOORBELL: take = down_valid && !link_lost && !bell_full;
            DECODE_REGISTER_ADDRESS: take = down_valid && !link_lost &&
                (packet_type == TYPE_REG_WRITE || register_room);
            DECODE_REGISTER_DATA: take = down_valid && !link_lost && register_room;
            default: take = 1'b0;
        endcase
    end

    assign down_ready = take;

    wire register_push = take && ((decode_state == DECODE_REGISTER_ADDRESS && packet_type == TYPE_REG_READ) ||
                                  decode_state == DECODE_REGISTER_DATA);

    always @(posedge clk) begin
        if (landing_take && burst_words[0]) begin
            beat_data[beat_tail[2:0]] <= {down_data, low_word};
            beat_last[beat_tail[2:0]] <= burst_complete && landing_last_word;
        end
        if (burst_complete)
            command_address[command_tail] <= landing_address;
        if (register_push) begin
            register_entry_write[register_tail] <= decode_state == DECODE_REGISTER_DATA;
            register_entry_address[register_tail] <= decode_state == DECODE_REGISTER_DATA ? write_address : down_data[11:0];
            register_entry_data[register_tail] <= down_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_state <= DECODE_HEADER;
            packet_type <= 8'd0;
            packet_length <= 16'd0;
            packet_well_formed <= 1'b0;
            words_left <= 16'd0;
            sequence_expected <= 16'd0;
            link_lost <= 1'b1;
            ack_seen <= 1'b0;
            ack_value <= 16'd0;
            sync_request <= 1'b0;
            nak_request <= 1'b0;
            landing_address <= 21'd0;
            burst_words <= 3'd0;
            low_word <= 32'd0;
            beat_head <= 4'd0;
            beat_tail <= 4'd0;
            beat_commit <= 4'd0;
            command_head <= 1'b0;
            command_tail <= 1'b0;
            command_count <= 2'd0;
            landing_issued <= 9'd0;
            landing_open <= 1'b0;
            open_sequence <= 16'd0;
            write_address <= 12'd0;
            bus_address <= 12'd0;
            read_tag <= 16'd0;
            reply_reserve <= 1'b0;
        end else begin
            ack_seen <= 1'b0;
            sync_request <= 1'b0;
            nak_request <= 1'b0;
            reply_reserve <= 1'b0;
            link_lost <= !link_live || (link_lost && decode_state != DECODE_HEADER);

            // landing beats and commands
            if (beat_pop)
                beat_head <= beat_head + 4'd1;
            if (landing_close)
                landing_open <= 1'b0;
            if (command_accept) begin
                command_head <= !command_head;
                landing_issued <= landing_issued + 9'd1;
            end
            command_count <= command_count + {1'b0, burst_complete} - {1'b0, command_accept};

            case (decode_state)
                DECODE_HEADER: begin
                    // a zero word marks the host's filler, which needs no NAK
                    if (take && down_data == LINK_ERROR) begin
                        nak_request <= 1'b1;
                    end else if (take && down_data != 32'd0) begin
                        packet_type <= header_type;
                        packet_length <= header_length;
                        packet_well_formed <= header_well_formed;
                        decode_state <= DECODE_SEQUENCE;
                    end
                end

                DECODE_SEQUENCE: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        // a SYNC found by the hunt can be three words of landing data, so its
                        // acknowledgement is never used
                        ack_seen <= packet_well_formed && packet_type != TYPE_SYNC;
                        ack_value <= down_data[31:16];
                        sync_request <= packet_well_formed && packet_type == TYPE_SYNC;
                        nak_request <= sequence_ahead;
                        words_left <= packet_length;
                        if (!packet_wanted)
                            decode_state <= packet_length == 16'd0 ? DECODE_HEADER : DECODE_DISCARD;
                        else if (packet_type == TYPE_MEM_WRITE)
                            decode_state <= DECODE_LANDING_ADDRESS;
                        else if (packet_type == TYPE_DOORBELL)
                            decode_state <= DECODE_DOORBELL;
                        else
                            decode_state <= DECODE_REGISTER_ADDRESS;
                    end
                end

                DECODE_DISCARD: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        words_left <= words_left - 16'd1;
                        if (words_left == 16'd1)
                            decode_state <= DECODE_HEADER;
                    end
                end

                DECODE_LANDING_ADDRESS: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        landing_address <= down_data[25:5];
                        words_left <= packet_length - 16'd1;
                        burst_words <= 3'd0;
                        decode_state <= DECODE_LANDING_DATA;
                    end
                end

                // a lost link drops the unfinished burst and leaves the packet unaccepted
                DECODE_LANDING_DATA: begin
                    if (link_lost) begin
                        beat_tail <= beat_commit;
                        decode_state <= DECODE_HEADER;
                    end else if (landing_take) begin
                        words_left <= words_left - 16'd1;
                        burst_words <= burst_words + 3'd1;
                        if (!burst_words[0])
                            low_word <= down_data;
                        else
                            beat_tail <= beat_tail + 4'd1;
                        if (burst_complete) begin
                            beat_commit <= beat_tail + 4'd1;
                            command_tail <= !command_tail;
                            landing_address <= landing_address + 21'd1;
                        end
                        if (landing_last_word) begin
                            landing_open <= 1'b1;
                            open_sequence <= sequence_expected;
                            sequence_expected <= sequence_expected + 16'd1;
                            decode_state <= DECODE_HEADER;
                        end
                    end
                end

                DECODE_DOORBELL: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        sequence_expected <= sequence_expected + 16'd1;
                        decode_state <= DECODE_HEADER;
                    end
                end

                DECODE_REGISTER_ADDRESS: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        write_address <= down_data[11:0];
                        if (packet_type == TYPE_REG_WRITE) begin
                            decode_state <= DECODE_REGISTER_DATA;
                        end else begin
                            bus_address <= down_data[11:0];
                            read_tag <= down_data[31:16];
                            reply_reserve <= 1'b1;
                            decode_state <= DECODE_REGISTER_BUS;
                        end
                    end
                end

                // a register write is accepted once queued; it reaches the bus whatever the link does
                DECODE_REGISTER_DATA: begin
                    if (link_lost) begin
                        decode_state <= DECODE_HEADER;
                    end else if (take) begin
                        sequence_expected <= sequence_expected + 16'd1;
                        decode_state <= DECODE_HEADER;
                    end
                end

                DECODE_REGISTER_BUS: begin
                    if (read_complete)
                        decode_state <= DECODE_REGISTER_REPLY;
                end

                DECODE_REGISTER_REPLY: begin
                    if (reply_stored) begin
                        sequence_expected <= sequence_expected + 16'd1;
                        decode_state <= DECODE_HEADER;
                    end
                end

                default: decode_state <= DECODE_HEADER;
            endcase
        end
    end

    // register bus master; the next access goes out in the tick that completes the last one
    wire [2:0] register_left = register_count - {2'd0, bus_complete};
    wire [1:0] register_next = bus_complete ? register_head + 2'd1 : register_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_head <= 2'd0;
            register_tail <= 2'd0;
            register_count <= 3'd0;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_address <= 12'd0;
            reg_write_data <= 32'd0;
            reply_data <= 32'd0;
        end else begin
            if (register_push)
                register_tail <= register_tail + 2'd1;
            if (bus_complete)
                register_head <= register_head + 2'd1;
            register_count <= register_count + {2'd0, register_push} - {2'd0, bus_complete};
            if (read_complete)
                reply_data <= reg_read_data;
            if (reg_tick && (bus_complete || !reg_valid)) begin
                reg_valid <= register_left != 3'd0;
                if (register_left != 3'd0) begin
                    reg_write <= register_entry_write[register_next];
                    reg_address <= register_entry_address[register_next];
                    reg_write_data <= register_entry_data[register_next];
                end
            end
        end
    end

    // doorbells wait for every landing write and register write taken before them
    reg [7:0] bell_queue [0:3];
    reg [15:0] bell_producer [0:3];
    reg [8:0] bell_target [0:3];
    reg [2:0] bell_registers [0:3];
    reg [1:0] bell_head;
    reg [1:0] bell_tail;
    wire bell_push = take && decode_state == DECODE_DOORBELL;
    wire bell_released = landing_acked - bell_target[bell_head] < 9'd256 && bell_registers[bell_head] == 3'd0;

    assign doorbell_valid = bell_count != 3'd0 && bell_released;
    assign doorbell_queue = bell_queue[bell_head];
    assign doorbell_producer = bell_producer[bell_head];

    always @(posedge clk) begin
        if (bell_push) begin
            bell_queue[bell_tail] <= down_data[7:0];
            bell_producer[bell_tail] <= down_data[31:16];
            bell_target[bell_tail] <= landing_queued;
        end
    end

    integer bell;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bell_head <= 2'd0;
            bell_tail <= 2'd0;
            bell_count <= 3'd0;
            landing_acked <= 9'd0;
            for (bell = 0; bell < 4; bell = bell + 1)
                bell_registers[bell] <= 3'd0;
        end else begin
            if (landing_ack)
                landing_acked <= landing_acked + 9'd1;
            if (bell_push)
                bell_tail <= bell_tail + 2'd1;
            if (doorbell_valid)
                bell_head <= bell_head + 2'd1;
            bell_count <= bell_count + {2'd0, bell_push} - {2'd0, doorbell_valid};
            for (bell = 0; bell < 4; bell = bell + 1)
                if (bell_push && bell_tail == bell[1:0])
                    bell_registers[bell] <= register_left;
                else if (bus_complete && bell_registers[bell] != 3'd0)
                    bell_registers[bell] <= bell_registers[bell] - 3'd1;
        end
    end

    // resend ring: entry of upstream sequence s at slot s mod 64, four words each
    reg [15:0] next_sequence;
    reg [15:0] oldest;
    reg [15:0] ack_target;
    reg [15:0] send_pointer;
    reg [63:0] entry_register;
    reg store_active;
    reg store_register;
    reg [1:0] store_word;
    reg [5:0] reserved;

    wire [15:0] ring_used = next_sequence - oldest;
    wire ring_room = ring_used < RING_LIMIT;
    wire store_last = store_register ? store_word == 2'd1 : store_word == 2'd3;
    wire store_done = store_active && store_last;
    wire reply_request = decode_state == DECODE_REGISTER_REPLY;
    reg [31:0] store_data;

    assign reply_stored = store_done && store_register;
    assign completion_ready = store_done && !store_register;
    assign completion_slot_free = reserved < COMPLETION_SLOTS;

    always @(*) begin
        if (store_register)
            store_data = store_word[0] ? reply_data : {read_tag, 4'd0, bus_address};
        else
            store_data = completion_data[32 * store_word +: 32];
    end

    wire emit_read;
    wire [7:0] emit_read_address;
    wire [31:0] ring_read_data;

    fre_ram_sdp #(
        .WIDTH(32),
        .DEPTH(256),
        .ADDR_WIDTH(8)
    ) ring (
        .clk(clk),
        .write_enable(store_active),
        .write_address({next_sequence[5:0], store_word}),
        .write_data(store_data),
        .read_enable(emit_read),
        .read_address(emit_read_address),
        .read_data(ring_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_active <= 1'b0;
            store_register <= 1'b0;
            store_word <= 2'd0;
            next_sequence <= 16'd0;
            entry_register <= 64'd0;
        end else if (store_active) begin
            store_word <= store_word + 2'd1;
            if (store_last) begin
                store_active <= 1'b0;
                next_sequence <= next_sequence + 16'd1;
                entry_register[next_sequence[5:0]] <= store_register;
            end
        end else if (reply_request) begin
            store_active <= 1'b1;
            store_register <= 1'b1;
            store_word <= 2'd0;
        end else if (completion_valid && ring_room) begin
            store_active <= 1'b1;
            store_register <= 1'b0;
            store_word <= 2'd0;
        end
    end

    // acknowledgements release entries one a cycle
    wire [15:0] ack_offset = ack_value - oldest;
    wire [15:0] target_offset = ack_target - oldest;
    wire ack_advances = ack_seen && ack_offset < ring_used && ack_offset + 16'd1 > target_offset;
    wire walking = oldest != ack_target;
    wire release_reply = walking && entry_register[oldest[5:0]];
    wire release_completion = walking && !entry_register[oldest[5:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest <= 16'd0;
            ack_target <= 16'd0;
            reserved <= 6'd0;
            reply_pending <= 4'd0;
        end else begin
            if (ack_advances)
                ack_target <= ack_value + 16'd1;
            if (walking)
                oldest <= oldest + 16'd1;
            reserved <= reserved + {5'd0, completion_reserve} - {5'd0, release_completion};
            reply_pending <= reply_pending + {3'd0, reply_reserve} - {3'd0, release_reply};
        end
    end

    // upstream emission
    reg emit_active;
    reg emit_sync;
    reg emit_nak;
    reg emit_register;
    reg [2:0] emit_index;
    reg [31:0] emit_check;
    reg sync_pending;

    // one NAK for each expected number, and again after a SYNC
    reg nak_pending;
    reg nak_sent;
    reg [15:0] nak_sequence;
    reg [15:0] emit_sequence;
    wire nak_allowed = !nak_sent || nak_sequence != sequence_reported;
    wire [2:0] emit_last = emit_sync ? 3'd3 : (emit_register ? 3'd4 : 3'd6);
    wire emit_accept = emit_active && up_ready;
    wire emit_end = emit_accept && emit_index == emit_last;
    wire up_room = up_level <= UP_DEPTH - UP_PACKET;
    wire [15:0] send_offset = send_pointer - ack_target;
    wire [15:0] send_span = next_sequence - ack_target;

    assign up_valid = emit_active;
    assign emit_read = emit_accept && !emit_sync && emit_index != 3'd0 && emit_index < emit_last - 3'd1;
    assign emit_read_address = {send_pointer[5:0], emit_index[1:0] - 2'd1};

    always @(*) begin
        if (emit_index == emit_last)
            up_data = emit_check;
        else
            case (emit_index)
                3'd0: up_data = emit_sync ? (emit_nak ? HEADER_NAK : HEADER_SYNC_REPLY) :
                    (emit_register ? HEADER_REG_DATA : HEADER_COMPLETION);
                3'd1: up_data = {emit_sequence - 16'd1, emit_sync ? 16'd0 : send_pointer};
                default: up_data = emit_sync ? {emit_nak ? 16'd0 : ack_target, emit_sequence} : ring_read_data;
            endcase
    end

    // check word, the same rotating sum as downstream
    always @(posedge clk) begin
        if (emit_accept)
            emit_check <= emit_index == 3'd0 ? up_data : {emit_check[30:0], emit_check[31]} + up_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_active <= 1'b0;
            emit_sync <= 1'b0;
            emit_nak <= 1'b0;
            emit_register <= 1'b0;
            emit_index <= 3'd0;
            sync_pending <= 1'b0;
            nak_pending <= 1'b0;
            nak_sent <= 1'b0;
            nak_sequence <= 16'd0;
            emit_sequence <= 16'd0;
            send_pointer <= 16'd0;
        end else begin
            if (!link_live)
                sync_pending <= 1'b0;
            else if (sync_request)
                sync_pending <= 1'b1;

            // a SYNC reply makes a waiting NAK pointless
            if (!link_live || sync_request)
                nak_pending <= 1'b0;
            else if (nak_request && nak_allowed)
                nak_pending <= 1'b1;
            if (sync_request)
                nak_sent <= 1'b0;

            if (emit_active) begin
                if (!link_live) begin
                    emit_active <= 1'b0;
                end else if (emit_accept) begin
                    emit_index <= emit_index + 3'd1;
                    if (emit_end) begin
                        emit_active <= 1'b0;
                        if (!emit_nak)
                            send_pointer <= emit_sync ? ack_target : send_pointer + 16'd1;
                    end
                end
            end else if (send_offset > send_span) begin
                send_pointer <= ack_target;
            end else if (link_live && up_room) begin
                // a packet reports the expected number of its first cycle throughout, so a NAK
                // carries the number that its rule recorded even when a landing closes meanwhile
                emit_index <= 3'd0;
                emit_sequence <= sequence_reported;
                if (sync_pending) begin
                    emit_active <= 1'b1;
                    emit_sync <= 1'b1;
                    emit_nak <= 1'b0;
                    if (!sync_request)
                        sync_pending <= 1'b0;
                end else if (nak_pending && !sync_request) begin
                    emit_active <= 1'b1;
                    emit_sync <= 1'b1;
                    emit_nak <= 1'b1;
                    nak_pending <= 1'b0;
                    nak_sent <= 1'b1;
                    nak_sequence <= sequence_reported;
                end else if (send_pointer != next_sequence) begin
                    emit_active <= 1'b1;
                    emit_sync <= 1'b0;
                    emit_nak <= 1'b0;
                    emit_register <= entry_register[send_pointer[5:0]];
                end
            end
        end
    end

endmodule
