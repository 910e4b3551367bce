module fre_lane (
    input clk,
    input rst_n,

    input dispatch_valid,
    // reserved request fields are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input [255:0] dispatch_request,
    /* verilator lint_on UNUSEDSIGNAL */
    input dispatch_malformed,
    input [7:0] dispatch_queue,
    input [15:0] dispatch_slot,
    input [9:0] dispatch_pd,
    input [3:0] dispatch_entry,
    input [15:0] dispatch_age,
    input dispatch_older_same_region,
    output reg [1:0] released,
    output unsettled,

    output decision_valid,
    output decision_commit,
    output [7:0] decision_queue,
    output [15:0] decision_slot,
    output [15:0] decision_region,
    // a refusal stays offered to the front's report until taken
    output reg refusal_valid,
    output [15:0] refusal_region,
    output [15:0] refusal_latency,
    input refusal_taken,

    // tracker query, answered two cycles after its grant
    output reg query_request,
    output reg [3:0] query_entry,
    input query_grant,
    input answer_valid,
    input answer_write_ok,
    input answer_stream_ok,
    input answer_older_same,
    input answer_state,
    input [7:0] answer_variant,
    input [15:0] answer_first_block,
    input [15:0] answer_last_block,

    output reg state_known_valid,
    output reg [3:0] state_known_entry,
    output reg state_known_state,
    output reg [7:0] state_known_variant,
    output reg [15:0] state_known_first_block,
    output reg [15:0] state_known_last_block,
    output reg write_start_valid,
    output reg [3:0] write_start_entry,
    output reg retire_valid,
    output reg [3:0] retire_entry,
    output reg acked_valid,
    output reg [3:0] acked_entry,

    output probe_valid,
    output [15:0] probe_region,
    input probe_grant,
    input probe_result_valid,
    input probe_hit,
    input probe_state,
    input [7:0] probe_variant,
    input [15:0] probe_first_block,
    input [15:0] probe_last_block,

    // commit fields are zero unless the front has selected this lane
    output commit_valid,
    input commit_select,
    output [3:0] commit_entry,
    output [15:0] commit_region,
    output [15:0] commit_latency,
    output [255:0] commit_data,
    input commit_grant,

    output xlat_request,
    output [19:2] xlat_index,
    output [3:0] xlat_mask,
    output [7:0] xlat_variant,
    output [143:0] xlat_frames,
    input xlat_grant,

    output read_cmd_valid,
    input read_cmd_ready,
    output [25:5] read_cmd_address,
    output [1:0] read_cmd_bursts,
    input read_valid,
    input [63:0] read_data,
    input read_last,

    output write_cmd_valid,
    input write_cmd_ready,
    output [25:5] write_cmd_address,
    output write_valid,
    input write_ready,
    output [63:0] write_data,
    input write_ack,

    // the record is zero unless the front offers this lane's completion
    output completion_valid,
    input completion_select,
    output [127:0] completion_data,
    input completion_ready
);

    localparam PHASE_FREE = 3'd0, PHASE_STAGE = 3'd1, PHASE_WRITE = 3'd2, PHASE_COMMIT = 3'd3,
               PHASE_STREAM = 3'd4, PHASE_TAIL = 3'd5, PHASE_REFUSE = 3'd6;
    localparam QUERY_WRITE = 2'd0, QUERY_DESCRIPTOR = 2'd1, QUERY_STREAM = 2'd2;
    localparam STATUS_DONE = 8'h00, STATUS_NOT_FREE = 8'h01, STATUS_KEY = 8'h02,
               STATUS_MALFORMED = 8'h03, STATUS_BAD_ENTRY = 8'h04;

    function [15:0] last_block;
        input [15:0] first;
        input [9:0] pages;
        begin
            if (pages == 10'd0)
                last_block = first;
            else
                last_block = first + {10'd0, pages[9:4]} + {15'd0, pages[3:0] != 4'd0} - 16'd1;
        end
    endfunction

    function [255:0] descriptor;
        input valid;
        input [2:0] page_size;
        input [3:0] access;
        input [7:0] variant;
        input [5:0] region_tag;
        input [9:0] pd;
        input [31:0] length;
        input [47:0] start;
        input [15:0] block;
        input [9:0] pages;
        input [7:0] queue;
        input [15:0] tag;
        begin
            if (valid)
                descriptor = {64'd0,
                              16'd0, tag, 8'd0, queue, 6'd0, pages,
                              block, start,
                              length, pd, region_tag, variant, access, page_size, 1'b1};
            else
                descriptor = {64'd0, 64'd0, 64'd0, 32'd0, 10'd0, region_tag, variant, 8'd0};
        end
    endfunction

    // per-half request
    reg [2:0] phase [0:1];
    reg malformed [0:1];
    reg invalidate [0:1];
    (* ram_style = "logic" *)
    reg [7:0] opcode [0:1];
    reg [7:0] variant [0:1];
    reg [15:0] region [0:1];
    reg [15:0] tag [0:1];
    reg [3:0] access [0:1];
    reg [2:0] page_size [0:1];
    reg [47:0] start [0:1];
    reg [31:0] length [0:1];
    reg [9:0] pages [0:1];
    (* ram_style = "logic" *)
    reg [25:7] list [0:1];
    reg [15:0] block [0:1];
    reg [7:0] queue [0:1];
    reg [15:0] slot [0:1];
    reg [9:0] pd [0:1];
    reg [3:0] entry [0:1];
    reg [15:0] age [0:1];
    reg [7:0] status [0:1];
    reg [15:0] latency [0:1];

    // per-half state source and staging
    reg older_at_dispatch [0:1];
    reg write_ok_seen [0:1];
    reg stream_ok_seen [0:1];
    reg state_requested [0:1];
    reg probe_want [0:1];
    reg host_want [0:1];
    reg host_issued [0:1];
    reg state_have [0:1];
    reg state_valid [0:1];
    reg [7:0] state_variant [0:1];
    reg [15:0] state_first [0:1];
    reg [15:0] state_last [0:1];
    reg [5:0] chunks_issued [0:1];
    reg staged [0:1];
    reg bad_entry [0:1];

    reg older_half;
    reg work_half;

    wire valid0 = phase[0] != PHASE_FREE;
    wire valid1 = phase[1] != PHASE_FREE;
    wire oldest = (valid0 && valid1) ? older_half : !valid0;
    wire youngest = !oldest;
    wire dispatch_half = valid0 ? 1'b1 : 1'b0;

    wire [5:0] chunks_total0 = pages[0][9:4] + {5'd0, pages[0][3:0] != 4'd0};
    wire [5:0] chunks_total1 = pages[1][9:4] + {5'd0, pages[1][3:0] != 4'd0};
    wire [7:0] groups0 = pages[0][9:2] + {7'd0, pages[0][1:0] != 2'd0};
    wire [7:0] groups1 = pages[1][9:2] + {7'd0, pages[1][1:0] != 2'd0};

    // head: the oldest undecided half; a younger one decides only once the older one is streaming
    reg head_exists;
    reg head;
    always @(*) begin
        head_exists = 1'b0;
        head = oldest;
        if (phase[oldest] == PHASE_STAGE) begin
            head_exists = 1'b1;
        end else if (phase[youngest] == PHASE_STAGE &&
                     (phase[oldest] == PHASE_STREAM || phase[oldest] == PHASE_TAIL)) begin
            head_exists = 1'b1;
            head = youngest;
        end
    end

    // tail (descriptor write buffer), one entry for the request that each half last held
    reg tail_valid [0:1];
    reg tail_reported [0:1];
    reg tail_pointer;
    (* ram_style = "logic" *)
    reg [3:0] tail_entry [0:1];
    (* ram_style = "logic" *)
    reg tail_invalidate [0:1];
    (* ram_style = "logic" *)
    reg [7:0] tail_variant [0:1];
    (* ram_style = "logic" *)
    reg [15:0] tail_region [0:1];
    (* ram_style = "logic" *)
    reg [15:0] tail_tag [0:1];
    (* ram_style = "logic" *)
    reg [3:0] tail_access [0:1];
    (* ram_style = "logic" *)
    reg [2:0] tail_page_size [0:1];
    (* ram_style = "logic" *)
    reg [47:0] tail_start [0:1];
    (* ram_style = "logic" *)
    reg [31:0] tail_length [0:1];
    (* ram_style = "logic" *)
    reg [9:0] tail_pages [0:1];
    (* ram_style = "logic" *)
    reg [15:0] tail_block [0:1];
    (* ram_style = "logic" *)
    reg [7:0] tail_queue [0:1];
    (* ram_style = "logic" *)
    reg [15:0] tail_slot [0:1];
    (* ram_style = "logic" *)
    reg [9:0] tail_pd [0:1];
    (* ram_style = "logic" *)
    reg [15:0] tail_latency [0:1];
    (* ram_style = "logic" *)
    reg [7:0] tail_end [0:1];
    reg tail_ok;
    reg tail_written;

    wire tail_head_valid = tail_valid[tail_pointer];

    // write port bookkeeping. The counters wrap, so only the sign of a distance is used.
    reg [7:0] xlat_issued;
    reg [7:0] xlat_acked;
    reg [15:0] owner_descriptor;
    reg [4:0] owner_count;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] tail_distance0 = xlat_acked - tail_end[0];
    wire [7:0] tail_distance1 = xlat_acked - tail_end[1];
    /* verilator lint_on UNUSEDSIGNAL */
    wire tail_xlat_done = tail_pointer ? !tail_distance1[7] : !tail_distance0[7];

    // translation-table writes acknowledged, reported once per registration in the tail
    wire acked_ready0 = tail_valid[0] && !tail_invalidate[0] && !tail_distance0[7] && !tail_reported[0];
    wire acked_ready1 = tail_valid[1] && !tail_invalidate[1] && !tail_distance1[7] && !tail_reported[1];

    // completion queue
    (* ram_style = "logic" *)
    reg [95:0] completion_queue [0:1];
    reg completion_write_pointer, completion_read_pointer;
    reg [1:0] completion_count;
    reg completion_reserved;
    wire completion_room = ({1'b0, completion_count} + {2'd0, completion_reserved}) < 3'd2;

    // query sequencer
    reg query_waiting;
    reg [1:0] query_kind;
    reg [1:0] query_last;
    reg [1:0] query_last_other;
    reg query_half;

    // probe sequencer
    reg probe_active;
    reg probe_waiting;
    reg probe_half;

    // read sequencer
    (* ram_style = "logic" *)
    reg [6:0] read_owner [0:3];
    reg [1:0] read_owner_write, read_owner_read;
    reg [2:0] read_owner_count;
    // one page-list read in flight
    reg list_reading;
    reg [3:0] read_beat;
    reg read_state_value;
    reg [7:0] read_state_variant;
    reg [15:0] read_state_first;

    // write phase and streaming
    reg xlat_loaded;
    reg [7:0] xlat_group;
    reg stream_reading;
    reg stream_loaded;
    reg [7:0] stream_group;
    reg [143:0] stream_buffer;
    reg [1:0] write_state;
    reg write_descriptor;
    reg [1:0] write_beat;

    // page-list buffer, four banks by entry index
    wire [143:0] list_read_data;
    reg list_write;
    reg [1:0] list_write_bank;
    reg [7:0] list_write_address;
    reg [35:0] list_write_data;
    wire xlat_active = phase[work_half] == PHASE_WRITE && !invalidate[work_half];
    wire [7:0] work_groups = work_half ? groups1 : groups0;
    // the read register holds the group on offer until the front takes it
    wire xlat_last = xlat_group == work_groups - 8'd1;
    wire xlat_read = xlat_active && (!xlat_loaded || (xlat_grant && !xlat_last));
    wire [6:0] xlat_read_group = xlat_loaded ? xlat_group[6:0] + 7'd1 : 7'd0;
    wire stream_candidate = phase[oldest] == PHASE_STREAM;

    wire stream_read = stream_candidate && !stream_reading && !stream_loaded && !xlat_active &&
                       stream_ok_seen[oldest];
    wire [7:0] list_read_address = xlat_read ? {work_half, xlat_read_group} : {oldest, stream_group[6:0]};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            fre_ram_sdp #(.WIDTH(36), .DEPTH(256), .ADDR_WIDTH(8)) list_ram (
                .clk(clk),
                .write_enable(list_write && list_write_bank == bank),
                .write_address(list_write_address),
                .write_data(list_write_data),
                .read_enable(xlat_read || stream_read),
                .read_address(list_read_address),
                .read_data(list_read_data[36*bank +: 36])
            );
        end
    endgenerate

    // decision
    wire head_ready = head_exists &&
                      (malformed[head] ||
                       (write_ok_seen[head] && state_have[head] && (invalidate[head] || staged[head])));
    reg [7:0] head_status;
    always @(*) begin
        if (malformed[head])
            head_status = STATUS_MALFORMED;
        else if (invalidate[head])
            head_status = (state_valid[head] && state_variant[head] == variant[head]) ? STATUS_DONE : STATUS_KEY;
        else if (state_valid[head])
            head_status = STATUS_NOT_FREE;
        else if (bad_entry[head])
            head_status = STATUS_BAD_ENTRY;
        else
            head_status = STATUS_DONE;
    end
    wire decide = head_ready && (head_status == STATUS_DONE || !refusal_valid);
    wire [15:0] head_last = last_block(block[head], pages[head]);
    wire [15:0] read_last_block = last_block(read_state_first, read_data[9:0]);
    wire refuse_now = decide && head_status != STATUS_DONE;
    // a refusal is reported one cycle after it is decided, and its latency counts to the report
    wire [15:0] refuse_latency = (age[head] == 16'hFFFF) ? 16'hFFFF : age[head] + 16'd1;
    wire commit_fire = commit_valid && commit_grant;
    wire commit_half = work_half;

    // a refusal is reported one cycle late, a commit in its own cycle; the two never meet
    reg refused;
    reg [7:0] refused_queue;
    reg [15:0] refused_slot;
    reg [15:0] refused_region;
    reg [15:0] refused_latency;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
            refusal_valid <= 1'b0;
        end else begin
            refused <= refuse_now;
            if (refuse_now)
                refusal_valid <= 1'b1;
            else if (refusal_taken)
                refusal_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (refuse_now) begin
            refused_queue <= queue[head];
            refused_slot <= slot[head];
            refused_region <= region[head];
            refused_latency <= refuse_latency;
        end
    end

    assign decision_valid = refused || commit_fire;
    assign decision_commit = commit_fire;
    assign decision_queue = commit_fire ? queue[work_half] : refused_queue;
    assign decision_slot = commit_fire ? slot[work_half] : refused_slot;
    assign decision_region = commit_fire ? region[work_half] : refused_region;
    assign refusal_region = refused_region;
    assign refusal_latency = refused_latency;

    // commit fields are gated by the front's choice so that the lanes' buses merge with an or;
    // the region is not, because the front keeps it from the cycle of its choice. The cache fills
    // in the region tag itself.
    assign commit_valid = phase[work_half] == PHASE_COMMIT;
    assign commit_entry = commit_select ? entry[commit_half] : 4'd0;
    assign commit_region = region[commit_half];
    assign commit_latency = commit_select ? age[commit_half] : 16'd0;
    assign commit_data = commit_select ?
                         descriptor(!invalidate[commit_half], page_size[commit_half], access[commit_half],
                                    variant[commit_half], 6'd0, pd[commit_half],
                                    length[commit_half], start[commit_half], block[commit_half],
                                    pages[commit_half], queue[commit_half], tag[commit_half]) : 256'd0;

    // translation-cache writes, one group of four entries on offer at a time
    assign xlat_request = xlat_active && xlat_loaded;
    assign xlat_index = {block[work_half], 2'b00} + {10'd0, xlat_group};
    wire [1:0] work_tail = pages[work_half][1:0];
    assign xlat_mask = (!xlat_last || work_tail == 2'd0) ? 4'b1111 :
                       {1'b0, work_tail == 2'd3, work_tail != 2'd1, 1'b1};
    assign xlat_variant = variant[work_half];
    assign xlat_frames = list_read_data;

    // probe bus
    assign probe_valid = probe_active;
    assign probe_region = region[probe_half];

    // read command selection, oldest half first
    reg read_pick_valid;
    reg read_pick_half;
    reg read_pick_state;
    reg [4:0] read_pick_chunk;
    reg [25:5] read_pick_address;
    reg [1:0] read_pick_bursts;
    reg [9:0] read_remaining;
    reg candidate_half;
    always @(*) begin : read_select
        integer i;
        read_pick_valid = 1'b0;
        read_pick_half = oldest;
        read_pick_state = 1'b0;
        read_pick_chunk = 5'd0;
        read_remaining = 10'd0;
        candidate_half = 1'b0;
        for (i = 1; i >= 0; i = i - 1) begin
            candidate_half = i[0] ? youngest : oldest;
            if (phase[candidate_half] != PHASE_FREE) begin
                if (host_want[candidate_half] && !host_issued[candidate_half]) begin
                    read_pick_valid = 1'b1;
                    read_pick_half = candidate_half;
                    read_pick_state = 1'b1;
                end else if (phase[candidate_half] == PHASE_STAGE && !malformed[candidate_half] &&
                             !invalidate[candidate_half] && !list_reading &&
                             (older_at_dispatch[candidate_half] || state_have[candidate_half] ||
                              host_issued[candidate_half]) &&
                             chunks_issued[candidate_half] != (candidate_half ? chunks_total1 : chunks_total0)) begin
                    read_pick_valid = 1'b1;
                    read_pick_half = candidate_half;
                    read_pick_state = 1'b0;
                    read_pick_chunk = chunks_issued[candidate_half][4:0];
                end
            end
        end
        read_remaining = pages[read_pick_half] - {read_pick_chunk, 4'd0};
        read_pick_address = read_pick_state ? {5'd0, region[read_pick_half]} :
                            {list[read_pick_half] + {14'd0, read_pick_chunk}, 2'b00};
        read_pick_bursts = read_pick_state ? 2'd0 :
                           (read_remaining >= 10'd16) ? 2'd3 : read_remaining[3:2] - {1'b0, read_remaining[1:0] == 2'd0};
    end
    // the chosen read waits in a register, so the dma sees flops and its grant does not reach back
    // into the choice; the choice counts as issued when it is loaded
    reg read_held;
    reg read_held_half;
    reg read_held_state;
    reg [4:0] read_held_chunk;
    reg [25:5] read_held_address;
    reg [1:0] read_held_bursts;

    assign read_cmd_valid = read_held && read_owner_count != 3'd4;
    assign read_cmd_address = read_held_address;
    assign read_cmd_bursts = read_held_bursts;
    wire read_fire = read_cmd_valid && read_cmd_ready;
    wire read_load = read_pick_valid && (!read_held || read_fire);

    // read return
    wire [6:0] read_head = read_owner[read_owner_read];
    wire read_head_half = read_head[6];
    wire read_head_state = read_head[5];
    wire [8:0] read_index = {read_head[4:0], read_beat};
    wire [18:0] align_mask = ~(19'h7FFFF << (5'd12 + {2'd0, page_size[read_head_half]}));
    wire read_entry_bad = read_data[63:48] != 16'd0 || (read_data[18:0] & align_mask) != 19'd0;
    wire read_entry_live = {1'b0, read_index} < pages[read_head_half];

    always @(*) begin
        list_write = read_valid && !read_head_state && read_entry_live;
        list_write_bank = read_index[1:0];
        list_write_address = {read_head_half, read_index[8:2]};
        list_write_data = read_data[47:12];
    end

    // write port data
    wire [1:0] stream_word = write_beat;
    wire [1:0] stream_tail = pages[oldest][1:0];
    wire stream_entry_live = stream_group != (oldest ? groups1 : groups0) - 8'd1 || stream_tail == 2'd0 ||
                             stream_word < stream_tail;
    wire [35:0] stream_frame = stream_buffer[36*stream_word +: 36];
    wire [255:0] tail_descriptor = descriptor(!tail_invalidate[tail_pointer], tail_page_size[tail_pointer],
                                              tail_access[tail_pointer], tail_variant[tail_pointer],
                                              tail_region[tail_pointer][15:10], tail_pd[tail_pointer],
                                              tail_length[tail_pointer], tail_start[tail_pointer],
                                              tail_block[tail_pointer], tail_pages[tail_pointer],
                                              tail_queue[tail_pointer], tail_tag[tail_pointer]);
    assign write_cmd_valid = write_state == 2'd1;
    assign write_cmd_address = write_descriptor ? {5'd0, tail_region[tail_pointer]} :
                               21'h080000 + {3'd0, block[oldest], 2'b00} + {13'd0, stream_group};
    assign write_valid = write_state == 2'd2;
    assign write_data = write_descriptor ? tail_descriptor[64*write_beat +: 64] :
                        stream_entry_live ? {16'd0, stream_frame, 4'd0, variant[oldest]} : 64'd0;
    wire write_command_fire = write_cmd_valid && write_cmd_ready;
    wire write_beat_fire = write_valid && write_ready;
    wire owner_ack_descriptor = owner_descriptor[0];
    wire ack_descriptor = write_ack && owner_ack_descriptor;

    // refusal completes once the retire bus and a completion place are free
    wire refuse_half_exists = (phase[0] == PHASE_REFUSE) || (phase[1] == PHASE_REFUSE);
    wire refuse_half = phase[1] == PHASE_REFUSE;
    wire refuse_finish = refuse_half_exists && !ack_descriptor && completion_room;

    // a registration's acknowledgements are reported before its descriptor-table write is posted
    wire descriptor_write_ready = tail_head_valid && !tail_written && tail_ok && tail_xlat_done &&
                                  (tail_invalidate[tail_pointer] || tail_reported[tail_pointer]) &&
                                  completion_room && !refuse_half_exists && owner_count != 5'd16;
    wire stream_write_ready = stream_loaded && owner_count != 5'd16;

    // completion output
    wire [95:0] completion_head = completion_queue[completion_read_pointer];
    assign completion_valid = completion_count != 2'd0;
    assign completion_data = completion_select ?
                             {16'd0, completion_head[95:80], 8'd0, completion_head[79:56],
                              completion_head[55:40], 8'd0, completion_head[39:32], completion_head[31:0]} : 128'd0;

    wire tail_move = phase[oldest] == PHASE_TAIL && !tail_valid[oldest];

    // a half that a younger request would wait for
    assign unsettled = (phase[0] != PHASE_FREE && phase[0] != PHASE_STREAM && phase[0] != PHASE_TAIL) ||
                       (phase[1] != PHASE_FREE && phase[1] != PHASE_STREAM && phase[1] != PHASE_TAIL);

    // tracker queries for the head's write phase, the tail's descriptor-table write and the
    // oldest half's translation-table writes
    wire [2:0] query_needed = {phase[oldest] == PHASE_STREAM && !stream_ok_seen[oldest],
                               tail_head_valid && !tail_ok,
                               head_exists && !malformed[head] && !write_ok_seen[head]};
    // the head is asked at least every other query, the other two kinds take turns
    wire query_write_first = query_needed[QUERY_WRITE] &&
                             (query_last != QUERY_WRITE || !(query_needed[QUERY_DESCRIPTOR] || query_needed[QUERY_STREAM]));
    wire query_stream_first = query_needed[QUERY_STREAM] &&
                              (!query_needed[QUERY_DESCRIPTOR] || query_last_other == QUERY_DESCRIPTOR);
    wire query_pick_valid = |query_needed;
    wire [1:0] query_pick_kind = query_write_first ? QUERY_WRITE :
                                 query_stream_first ? QUERY_STREAM : QUERY_DESCRIPTOR;
    wire query_pick_half = query_pick_kind == QUERY_WRITE ? head : oldest;
    wire query_answer = query_waiting && answer_valid;

    // control
    always @(posedge clk or negedge rst_n) begin : control
        integer i;
        if (!rst_n) begin
            older_half <= 1'b0;
            work_half <= 1'b0;
            released <= 2'd0;
            state_known_valid <= 1'b0;
            write_start_valid <= 1'b0;
            retire_valid <= 1'b0;
            acked_valid <= 1'b0;
            query_request <= 1'b0;
            query_waiting <= 1'b0;
            query_kind <= QUERY_WRITE;
            query_last <= QUERY_WRITE;
            query_last_other <= QUERY_DESCRIPTOR;
            query_half <= 1'b0;
            probe_active <= 1'b0;
            probe_waiting <= 1'b0;
            probe_half <= 1'b0;
            read_owner_write <= 2'd0;
            read_owner_read <= 2'd0;
            read_owner_count <= 3'd0;
            read_held <= 1'b0;
            list_reading <= 1'b0;
            read_beat <= 4'd0;
            xlat_loaded <= 1'b0;
            stream_reading <= 1'b0;
            stream_loaded <= 1'b0;
            stream_group <= 8'd0;
            write_state <= 2'd0;
            write_descriptor <= 1'b0;
            write_beat <= 2'd0;
            xlat_issued <= 8'd0;
            xlat_acked <= 8'd0;
            owner_descriptor <= 16'd0;
            owner_count <= 5'd0;
            tail_pointer <= 1'b0;
            tail_ok <= 1'b0;
            tail_written <= 1'b0;
            completion_write_pointer <= 1'b0;
            completion_read_pointer <= 1'b0;
            completion_count <= 2'd0;
            completion_reserved <= 1'b0;
            for (i = 0; i < 2; i = i + 1) begin
                phase[i] <= PHASE_FREE;
                older_at_dispatch[i] <= 1'b0;
                write_ok_seen[i] <= 1'b0;
                stream_ok_seen[i] <= 1'b0;
                state_requested[i] <= 1'b0;
                probe_want[i] <= 1'b0;
                host_want[i] <= 1'b0;
                host_issued[i] <= 1'b0;
                state_have[i] <= 1'b0;
                staged[i] <= 1'b0;
                bad_entry[i] <= 1'b0;
                tail_valid[i] <= 1'b0;
                tail_reported[i] <= 1'b0;
            end
        end else begin
            released <= 2'd0;
            write_start_valid <= 1'b0;
            retire_valid <= 1'b0;
            acked_valid <= 1'b0;

            state_known_valid <= 1'b0;

            // dispatch into the free half
            if (dispatch_valid) begin
                phase[dispatch_half] <= PHASE_STAGE;
                older_half <= valid0 || valid1 ? !dispatch_half : dispatch_half;
                older_at_dispatch[dispatch_half] <= !dispatch_malformed && dispatch_older_same_region;
                write_ok_seen[dispatch_half] <= 1'b0;
                stream_ok_seen[dispatch_half] <= 1'b0;
                state_requested[dispatch_half] <= !dispatch_malformed && !dispatch_older_same_region;
                probe_want[dispatch_half] <= !dispatch_malformed && !dispatch_older_same_region;
                host_want[dispatch_half] <= 1'b0;
                host_issued[dispatch_half] <= 1'b0;
                state_have[dispatch_half] <= 1'b0;
                staged[dispatch_half] <= 1'b0;
                bad_entry[dispatch_half] <= 1'b0;
            end

            // tracker queries, one outstanding
            if (query_request) begin
                if (query_grant) begin
                    query_request <= 1'b0;
                    query_waiting <= 1'b1;
                end
            end else if (query_waiting) begin
                if (answer_valid) begin
                    query_waiting <= 1'b0;
                    case (query_kind)
                        QUERY_WRITE: begin
                            if (answer_write_ok) begin
                                write_ok_seen[query_half] <= 1'b1;
                                if (answer_older_same) begin
                                    state_have[query_half] <= 1'b1;
                                end else if (!state_requested[query_half]) begin
                                    probe_want[query_half] <= 1'b1;
                                    state_requested[query_half] <= 1'b1;
                                end
                            end
                        end
                        QUERY_DESCRIPTOR: begin
                            if (!answer_older_same)
                                tail_ok <= 1'b1;
                        end
                        QUERY_STREAM: begin
                            if (answer_stream_ok)
                                stream_ok_seen[query_half] <= 1'b1;
                        end
                        default: ;
                    endcase
                end
            end else if (query_pick_valid) begin
                query_request <= 1'b1;
                query_kind <= query_pick_kind;
                query_last <= query_pick_kind;
                if (query_pick_kind != QUERY_WRITE)
                    query_last_other <= query_pick_kind;
                query_half <= query_pick_half;
            end

            // descriptor probe, one outstanding
            if (probe_active) begin
                if (probe_grant) begin
                    probe_active <= 1'b0;
                    probe_waiting <= 1'b1;
                end
            end else if (!probe_waiting) begin
                if (probe_want[oldest] && phase[oldest] != PHASE_FREE) begin
                    probe_active <= 1'b1;
                    probe_half <= oldest;
                    probe_want[oldest] <= 1'b0;
                end else if (probe_want[youngest] && phase[youngest] != PHASE_FREE) begin
                    probe_active <= 1'b1;
                    probe_half <= youngest;
                    probe_want[youngest] <= 1'b0;
                end
            end
            if (probe_waiting && probe_result_valid) begin
                probe_waiting <= 1'b0;
                if (probe_hit)
                    state_have[probe_half] <= 1'b1;
                else
                    host_want[probe_half] <= 1'b1;
            end

            // read commands
            if (read_fire)
                read_owner_write <= read_owner_write + 2'd1;
            if (read_load) begin
                read_held <= 1'b1;
                if (read_pick_state)
                    host_issued[read_pick_half] <= 1'b1;
            end else if (read_fire)
                read_held <= 1'b0;

            // read data
            if (read_valid) begin
                read_beat <= read_beat + 4'd1;
                if (read_head_state) begin
                    if (read_beat == 4'd2)
                        state_have[read_head_half] <= 1'b1;
                end else if (read_entry_live && read_entry_bad) begin
                    bad_entry[read_head_half] <= 1'b1;
                end
                if (read_last) begin
                    read_beat <= 4'd0;
                    read_owner_read <= read_owner_read + 2'd1;
                    if (!read_head_state &&
                        {1'b0, read_head[4:0]} == (read_head_half ? chunks_total1 : chunks_total0) - 6'd1)
                        staged[read_head_half] <= 1'b1;
                end
            end
            read_owner_count <= read_owner_count + {2'd0, read_fire} - {2'd0, read_valid && read_last};
            if (read_load && !read_pick_state)
                list_reading <= 1'b1;
            else if (read_valid && read_last && !read_head_state)
                list_reading <= 1'b0;

            // decision
            if (decide) begin
                if (!malformed[head])
                    state_known_valid <= 1'b1;
                if (head_status == STATUS_DONE) begin
                    write_start_valid <= 1'b1;
                    phase[head] <= PHASE_WRITE;
                    work_half <= head;
                    xlat_loaded <= 1'b0;
                end else begin
                    phase[head] <= PHASE_REFUSE;
                end
            end

            // translation-cache writes, four entries at a time
            if (phase[work_half] == PHASE_WRITE && invalidate[work_half])
                phase[work_half] <= PHASE_COMMIT;
            if (xlat_active) begin
                if (!xlat_loaded)
                    xlat_loaded <= 1'b1;
                else if (xlat_grant && xlat_last)
                    phase[work_half] <= PHASE_COMMIT;
            end

            // commit
            if (commit_fire)
                phase[commit_half] <= invalidate[commit_half] ? PHASE_TAIL : PHASE_STREAM;

            // translation-table writes from the page-list buffer
            stream_reading <= stream_read;
            if (stream_reading)
                stream_loaded <= 1'b1;

            case (write_state)
                2'd0: begin
                    if (descriptor_write_ready) begin
                        write_state <= 2'd1;
                        write_descriptor <= 1'b1;
                        completion_reserved <= 1'b1;
                        tail_written <= 1'b1;
                    end else if (stream_write_ready) begin
                        write_state <= 2'd1;
                        write_descriptor <= 1'b0;
                    end
                end
                2'd1: begin
                    if (write_command_fire) begin
                        write_state <= 2'd2;
                        write_beat <= 2'd0;
                    end
                end
                default: begin
                    if (write_beat_fire) begin
                        write_beat <= write_beat + 2'd1;
                        if (write_beat == 2'd3) begin
                            write_state <= 2'd0;
                            if (!write_descriptor) begin
                                stream_loaded <= 1'b0;
                                if (stream_group == (oldest ? groups1 : groups0) - 8'd1) begin
                                    stream_group <= 8'd0;
                                    phase[oldest] <= PHASE_TAIL;
                                end else begin
                                    stream_group <= stream_group + 8'd1;
                                end
                            end
                        end
                    end
                end
            endcase
            if (write_command_fire && !write_descriptor)
                xlat_issued <= xlat_issued + 8'd1;

            // write acknowledgements, in command order
            if (write_ack) begin
                owner_descriptor <= {1'b0, owner_descriptor[15:1]};
                if (!owner_ack_descriptor)
                    xlat_acked <= xlat_acked + 8'd1;
            end
            if (write_command_fire)
                owner_descriptor[owner_count[3:0] - {3'd0, write_ack}] <= write_descriptor;
            owner_count <= owner_count + {4'd0, write_command_fire} - {4'd0, write_ack};

            // acknowledged translation-table writes
            if (acked_ready0 && (!acked_ready1 || !tail_pointer)) begin
                acked_valid <= 1'b1;
                tail_reported[0] <= 1'b1;
            end else if (acked_ready1) begin
                acked_valid <= 1'b1;
                tail_reported[1] <= 1'b1;
            end

            // committed request into the descriptor write buffer
            if (tail_move) begin
                phase[oldest] <= PHASE_FREE;
                tail_valid[oldest] <= 1'b1;
                tail_reported[oldest] <= 1'b0;
            end

            // descriptor acknowledged: retire and complete
            if (ack_descriptor) begin
                tail_valid[tail_pointer] <= 1'b0;
                tail_ok <= 1'b0;
                tail_written <= 1'b0;
                completion_reserved <= 1'b0;
                retire_valid <= 1'b1;
            end else if (refuse_finish) begin
                phase[refuse_half] <= PHASE_FREE;
                retire_valid <= !malformed[refuse_half];
            end
            if (ack_descriptor)
                tail_pointer <= !tail_pointer;
            else if (tail_move && !tail_valid[tail_pointer])
                tail_pointer <= oldest;
            if (ack_descriptor || refuse_finish)
                completion_write_pointer <= !completion_write_pointer;
            if (completion_valid && completion_ready)
                completion_read_pointer <= !completion_read_pointer;
            completion_count <= completion_count + {1'b0, ack_descriptor || refuse_finish} -
                                {1'b0, completion_valid && completion_ready};
            released <= {1'b0, tail_move} + {1'b0, refuse_finish && !ack_descriptor};
        end
    end

    // data, written only where the control above says so
    always @(posedge clk) begin : data
        integer i;
        for (i = 0; i < 2; i = i + 1)
            if (phase[i] != PHASE_FREE && age[i] != 16'hFFFF)
                age[i] <= age[i] + 16'd1;

        if (dispatch_valid) begin
            malformed[dispatch_half] <= dispatch_malformed;
            invalidate[dispatch_half] <= dispatch_request[7:0] == 8'h02;
            opcode[dispatch_half] <= dispatch_request[7:0];
            variant[dispatch_half] <= dispatch_request[15:8];
            region[dispatch_half] <= dispatch_request[31:16];
            tag[dispatch_half] <= dispatch_request[47:32];
            access[dispatch_half] <= dispatch_request[51:48];
            page_size[dispatch_half] <= dispatch_request[54:52];
            start[dispatch_half] <= dispatch_request[111:64];
            length[dispatch_half] <= dispatch_request[159:128];
            pages[dispatch_half] <= dispatch_request[169:160];
            list[dispatch_half] <= dispatch_request[217:199];
            block[dispatch_half] <= dispatch_request[239:224];
            queue[dispatch_half] <= dispatch_queue;
            slot[dispatch_half] <= dispatch_slot;
            pd[dispatch_half] <= dispatch_pd;
            entry[dispatch_half] <= dispatch_entry;
            age[dispatch_half] <= (dispatch_age == 16'hFFFF) ? 16'hFFFF : dispatch_age + 16'd1;
            chunks_issued[dispatch_half] <= 6'd0;
        end

        if (query_answer && query_kind == QUERY_WRITE && answer_write_ok && answer_older_same) begin
            state_valid[query_half] <= answer_state;
            state_variant[query_half] <= answer_variant;
            state_first[query_half] <= answer_first_block;
            state_last[query_half] <= answer_last_block;
        end

        if (probe_waiting && probe_result_valid && probe_hit) begin
            state_valid[probe_half] <= probe_state;
            state_variant[probe_half] <= probe_variant;
            state_first[probe_half] <= probe_first_block;
            state_last[probe_half] <= probe_last_block;
        end

        if (read_fire)
            read_owner[read_owner_write] <= {read_held_half, read_held_state, read_held_chunk};
        if (read_load) begin
            read_held_half <= read_pick_half;
            read_held_state <= read_pick_state;
            read_held_chunk <= read_pick_chunk;
            read_held_address <= read_pick_address;
            read_held_bursts <= read_pick_bursts;
            if (!read_pick_state)
                chunks_issued[read_pick_half] <= chunks_issued[read_pick_half] + 6'd1;
        end

        if (read_valid && read_head_state) begin
            if (read_beat == 4'd0) begin
                read_state_value <= read_data[0];
                read_state_variant <= read_data[15:8];
            end
            if (read_beat == 4'd1)
                read_state_first <= read_data[63:48];
            if (read_beat == 4'd2) begin
                state_valid[read_head_half] <= read_state_value;
                state_variant[read_head_half] <= read_state_variant;
                state_first[read_head_half] <= read_state_first;
                state_last[read_head_half] <= read_last_block;
            end
        end

        if (decide) begin
            status[head] <= head_status;
            state_known_entry <= entry[head];
            write_start_entry <= entry[head];
            if (head_status == STATUS_DONE) begin
                state_known_state <= !invalidate[head];
                state_known_variant <= variant[head];
                state_known_first_block <= invalidate[head] ? state_first[head] : block[head];
                state_known_last_block <= invalidate[head] ? state_last[head] : head_last;
                xlat_group <= 8'd0;
            end else begin
                state_known_state <= state_valid[head];
                state_known_variant <= state_variant[head];
                state_known_first_block <= state_first[head];
                state_known_last_block <= state_last[head];
                latency[head] <= refuse_latency;
            end
        end

        if (xlat_active && xlat_loaded && xlat_grant && !xlat_last)
            xlat_group <= xlat_group + 8'd1;

        if (commit_fire)
            latency[commit_half] <= age[commit_half];

        if (stream_reading)
            stream_buffer <= list_read_data;

        if (acked_ready0 && (!acked_ready1 || !tail_pointer))
            acked_entry <= tail_entry[0];
        else if (acked_ready1)
            acked_entry <= tail_entry[1];

        if (!query_request && !query_waiting)
            query_entry <= query_pick_kind == QUERY_DESCRIPTOR ? tail_entry[tail_pointer] : entry[query_pick_half];

        for (i = 0; i < 2; i = i + 1)
            if (tail_move && oldest == i[0]) begin
                tail_entry[i] <= entry[i];
                tail_invalidate[i] <= invalidate[i];
                tail_variant[i] <= variant[i];
                tail_region[i] <= region[i];
                tail_tag[i] <= tag[i];
                tail_access[i] <= access[i];
                tail_page_size[i] <= page_size[i];
                tail_start[i] <= start[i];
                tail_length[i] <= length[i];
                tail_pages[i] <= pages[i];
                tail_block[i] <= block[i];
                tail_queue[i] <= queue[i];
                tail_slot[i] <= slot[i];
                tail_pd[i] <= pd[i];
                tail_latency[i] <= latency[i];
                tail_end[i] <= xlat_issued;
            end

        if (ack_descriptor) begin
            retire_entry <= tail_entry[tail_pointer];
            completion_queue[completion_write_pointer] <=
                {tail_latency[tail_pointer], tail_variant[tail_pointer], tail_region[tail_pointer],
                 tail_slot[tail_pointer], tail_queue[tail_pointer],
                 tail_tag[tail_pointer], tail_invalidate[tail_pointer] ? 8'h02 : 8'h01, STATUS_DONE};
        end else if (refuse_finish) begin
            retire_entry <= entry[refuse_half];
            completion_queue[completion_write_pointer] <=
                {latency[refuse_half], variant[refuse_half], region[refuse_half],
                 slot[refuse_half], queue[refuse_half],
                 tag[refuse_half], opcode[refuse_half], status[refuse_half]};
        end
    end

endmodule
