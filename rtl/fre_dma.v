module fre_dma #(
    parameter COMMAND_CREDITS = 1
) (
    input clk,
    input rst_n,
    input sdr_clk,
    input sdr_rst_n,

    // every requester has the full port set; read requesters never write and write requesters never read
    /* verilator lint_off UNUSEDSIGNAL */
    input fetch_cmd_valid,
    output fetch_cmd_ready,
    input fetch_cmd_write,
    input [25:5] fetch_cmd_address,
    input [1:0] fetch_cmd_bursts,
    input fetch_write_valid,
    output fetch_write_ready,
    input [63:0] fetch_write_data,
    output fetch_read_valid,
    output [63:0] fetch_read_data,
    output fetch_read_last,
    output fetch_ack,

    input lane0_read_cmd_valid,
    output lane0_read_cmd_ready,
    input lane0_read_cmd_write,
    input [25:5] lane0_read_cmd_address,
    input [1:0] lane0_read_cmd_bursts,
    input lane0_read_write_valid,
    output lane0_read_write_ready,
    input [63:0] lane0_read_write_data,
    output lane0_read_read_valid,
    output [63:0] lane0_read_read_data,
    output lane0_read_read_last,
    output lane0_read_ack,

    input lane1_read_cmd_valid,
    output lane1_read_cmd_ready,
    input lane1_read_cmd_write,
    input [25:5] lane1_read_cmd_address,
    input [1:0] lane1_read_cmd_bursts,
    input lane1_read_write_valid,
    output lane1_read_write_ready,
    input [63:0] lane1_read_write_data,
    output lane1_read_read_valid,
    output [63:0] lane1_read_read_data,
    output lane1_read_read_last,
    output lane1_read_ack,

    input lane2_read_cmd_valid,
    output lane2_read_cmd_ready,
    input lane2_read_cmd_write,
    input [25:5] lane2_read_cmd_address,
    input [1:0] lane2_read_cmd_bursts,
    input lane2_read_write_valid,
    output lane2_read_write_ready,
    input [63:0] lane2_read_write_data,
    output lane2_read_read_valid,
    output [63:0] lane2_read_read_data,
    output lane2_read_read_last,
    output lane2_read_ack,

    input lane3_read_cmd_valid,
    output lane3_read_cmd_ready,
    input lane3_read_cmd_write,
    input [25:5] lane3_read_cmd_address,
    input [1:0] lane3_read_cmd_bursts,
    input lane3_read_write_valid,
    output lane3_read_write_ready,
    input [63:0] lane3_read_write_data,
    output lane3_read_read_valid,
    output [63:0] lane3_read_read_data,
    output lane3_read_read_last,
    output lane3_read_ack,

    input refill_cmd_valid,
    output refill_cmd_ready,
    input refill_cmd_write,
    input [25:5] refill_cmd_address,
    input [1:0] refill_cmd_bursts,
    input refill_write_valid,
    output refill_write_ready,
    input [63:0] refill_write_data,
    output refill_read_valid,
    output [63:0] refill_read_data,
    output refill_read_last,
    output refill_ack,

    input lane0_write_cmd_valid,
    output lane0_write_cmd_ready,
    input lane0_write_cmd_write,
    input [25:5] lane0_write_cmd_address,
    input [1:0] lane0_write_cmd_bursts,
    input lane0_write_write_valid,
    output lane0_write_write_ready,
    input [63:0] lane0_write_write_data,
    output lane0_write_read_valid,
    output [63:0] lane0_write_read_data,
    output lane0_write_read_last,
    output lane0_write_ack,

    input lane1_write_cmd_valid,
    output lane1_write_cmd_ready,
    input lane1_write_cmd_write,
    input [25:5] lane1_write_cmd_address,
    input [1:0] lane1_write_cmd_bursts,
    input lane1_write_write_valid,
    output lane1_write_write_ready,
    input [63:0] lane1_write_write_data,
    output lane1_write_read_valid,
    output [63:0] lane1_write_read_data,
    output lane1_write_read_last,
    output lane1_write_ack,

    input lane2_write_cmd_valid,
    output lane2_write_cmd_ready,
    input lane2_write_cmd_write,
    input [25:5] lane2_write_cmd_address,
    input [1:0] lane2_write_cmd_bursts,
    input lane2_write_write_valid,
    output lane2_write_write_ready,
    input [63:0] lane2_write_write_data,
    output lane2_write_read_valid,
    output [63:0] lane2_write_read_data,
    output lane2_write_read_last,
    output lane2_write_ack,

    input lane3_write_cmd_valid,
    output lane3_write_cmd_ready,
    input lane3_write_cmd_write,
    input [25:5] lane3_write_cmd_address,
    input [1:0] lane3_write_cmd_bursts,
    input lane3_write_write_valid,
    output lane3_write_write_ready,
    input [63:0] lane3_write_write_data,
    output lane3_write_read_valid,
    output [63:0] lane3_write_read_data,
    output lane3_write_read_last,
    output lane3_write_ack,

    input landing_cmd_valid,
    output landing_cmd_ready,
    input landing_cmd_write,
    input [25:5] landing_cmd_address,
    input [1:0] landing_cmd_bursts,
    input landing_write_valid,
    output landing_write_ready,
    input [63:0] landing_write_data,
    output landing_read_valid,
    output [63:0] landing_read_data,
    output landing_read_last,
    output landing_ack,
    output sdram_ready,
    output sdram_idle,

    output warm_start,
    input initialized,
    input controller_idle,
    output command_present,
    output command_valid,
    input command_ready,
    output command_write,
    output [25:5] command_address,
    output [1:0] command_bursts,
    output [255:0] command_data,
    input read_valid,
    input [31:0] read_data,
    input write_done
);

    localparam DATA_DEPTH = 32;

    integer slot;
    integer entry;
    integer reader;
    integer writer;
    integer held;
    integer chosen;
    integer granted;
    integer source;

    // round-robin pick without carry logic: the first request after the last grant, else the first
    function automatic [5:0] pick;
        input [5:0] requests;
        input [5:0] last;
        reg [5:0] later;
        reg found_later;
        reg found_any;
        reg [5:0] first_later;
        reg [5:0] first_any;
        integer position;
        begin
            later[0] = 1'b0;
            for (position = 1; position < 6; position = position + 1)
                later[position] = later[position-1] | last[position-1];
            later = later & requests;
            found_later = 1'b0;
            found_any = 1'b0;
            first_later = 6'd0;
            first_any = 6'd0;
            for (position = 0; position < 6; position = position + 1) begin
                first_later[position] = later[position] && !found_later;
                first_any[position] = requests[position] && !found_any;
                found_later = found_later | later[position];
                found_any = found_any | requests[position];
            end
            pick = found_later ? first_later : first_any;
        end
    endfunction

    // a read of more than one burst is compared by 128-byte group, and end_match tells whether the
    // write lies in the group after the read's first one when the read runs into it
    function automatic overlap;
        input [20:0] read_unit;
        input [1:0] read_bursts;
        input [20:0] write_unit;
        input end_match;
        begin
            if (read_bursts == 2'd0)
                overlap = write_unit == read_unit;
            else
                overlap = write_unit[20:2] == read_unit[20:2] || end_match;
        end
    endfunction

    // requesters 0 fetch, 1..4 lane reads, 5 refill, 6..9 lane writes, 10 landing
    wire [10:0] request_valid = {landing_cmd_valid, lane3_write_cmd_valid, lane2_write_cmd_valid, lane1_write_cmd_valid, lane0_write_cmd_valid, refill_cmd_valid, lane3_read_cmd_valid, lane2_read_cmd_valid, lane1_read_cmd_valid, lane0_read_cmd_valid, fetch_cmd_valid};
    wire [11*21-1:0] request_unit = {landing_cmd_address, lane3_write_cmd_address, lane2_write_cmd_address, lane1_write_cmd_address, lane0_write_cmd_address, refill_cmd_address, lane3_read_cmd_address, lane2_read_cmd_address, lane1_read_cmd_address, lane0_read_cmd_address, fetch_cmd_address};
    wire [11*2-1:0] request_bursts = {landing_cmd_bursts, lane3_write_cmd_bursts, lane2_write_cmd_bursts, lane1_write_cmd_bursts, lane0_write_cmd_bursts, refill_cmd_bursts, lane3_read_cmd_bursts, lane2_read_cmd_bursts, lane1_read_cmd_bursts, lane0_read_cmd_bursts, fetch_cmd_bursts};
    wire [4:0] beat_valid = {landing_write_valid, lane3_write_write_valid, lane2_write_write_valid, lane1_write_write_valid, lane0_write_write_valid};
    wire [5*64-1:0] beat_data = {landing_write_data, lane3_write_write_data, lane2_write_write_data, lane1_write_write_data, lane0_write_write_data};

    wire [10:0] request_ready;
    wire [4:0] beat_ready;
    reg [5:0] deliver_valid;
    reg [63:0] deliver_data;
    reg deliver_last;
    reg [4:0] ack_pulse;

    // crossing resets; the link is down while either domain is in reset
    wire link_arst_n = rst_n & sdr_rst_n;
    wire link_rst_n;
    wire link_up;

    fre_reset_sync engine_link_reset (
        .clk(clk),
        .arst_n(link_arst_n),
        .rst_n(link_rst_n)
    );

    reg link_alive;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            link_alive <= 1'b0;
        else
            link_alive <= 1'b1;
    end

    fre_sync link_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(link_alive),
        .q(link_up)
    );

    // a device initialized once needs no power-up wait after a reset of the SDRAM domain alone
    reg warm;

    fre_sync ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(initialized),
        .q(sdram_ready)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            warm <= 1'b0;
        else if (sdram_ready)
            warm <= 1'b1;
    end

    // replay log, every command sent and not yet acknowledged
    reg [7:0] log_write;
    reg [15:0] log_bursts;
    reg [31:0] log_requester;
    reg [8*21-1:0] log_unit;
    reg [3:0] log_head;
    reg [3:0] log_send;
    reg [3:0] log_tail;

    // write slots, in acceptance order
    reg [8*21-1:0] slot_unit;
    reg [8*3-1:0] slot_requester;
    reg [3:0] ring_head;
    reg [3:0] ring_send;
    reg [3:0] ring_staged;
    reg collecting;
    reg [4:0] collect_select;
    reg [1:0] collect_beat;
    reg [5:0] push_pointer;
    reg push_pending;

    // arbitration state
    reg [2:0] sent_count;
    reg sent_recent;
    reg guard_blocked;
    reg [4:0] class0_last;
    reg [4:0] write_last;
    reg class1_turn;

    // order check state
    reg [5:0] checked;
    reg [5:0] check_last;
    reg [5:0] command_seen;
    reg [6*21-1:0] seen_unit;
    reg [6*2-1:0] seen_bursts;

    // returns
    reg [4:0] response_beat;
    reg [4:0] delivered;

    wire [2:0] taken_gray;
    wire [2:0] taken_gray_seen;
    reg [2:0] taken_seen;
    always @* begin
        taken_seen[2] = taken_gray_seen[2];
        taken_seen[1] = taken_seen[2] ^ taken_gray_seen[1];
        taken_seen[0] = taken_seen[1] ^ taken_gray_seen[0];
    end

    wire command_fifo_ready;
    wire [5:0] data_level;
    wire response_valid;
    wire [64:0] response_data;
    wire [63:0] ring_read_data;

    // unsent writes, for the read order check
    reg [7:0] slot_unsent;
    reg [2:0] slot_distance;
    wire [3:0] unsent_count = ring_staged - ring_send;
    always @* begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            slot_distance = slot[2:0] - ring_send[2:0];
            slot_unsent[slot] = ({1'b0, slot_distance} < unsent_count) ||
                             (collecting && slot[2:0] == ring_staged[2:0]);
        end
    end

    // a read is checked once, one requester a cycle, against every write that is presented or
    // accepted and not yet sent; a read that has passed stays passed while its command is
    // unchanged, because a write presented later may be ordered after it
    wire [5:0] check_select = pick(request_valid[5:0] & ~checked, check_last);

    // the group after each read's first one is formed beside the pick, not behind it
    reg [5:0] unchanged;
    reg [6*19-1:0] request_next_group;
    reg [5:0] request_crosses;
    reg [2:0] request_low_end;
    always @* begin
        for (reader = 0; reader < 6; reader = reader + 1) begin
            unchanged[reader] = command_seen[reader] &&
                                request_unit[21*reader +: 21] == seen_unit[21*reader +: 21] &&
                                request_bursts[2*reader +: 2] == seen_bursts[2*reader +: 2];
            request_low_end = {1'b0, request_unit[21*reader +: 2]} + {1'b0, request_bursts[2*reader +: 2]};
            request_crosses[reader] = request_low_end[2];
            request_next_group[19*reader +: 19] = request_unit[21*reader+2 +: 19] + 19'd1;
        end
    end

    reg [20:0] check_unit;
    reg [1:0] check_bursts;
    reg check_crosses;
    reg [18:0] check_end_group;
    always @* begin
        check_unit = 21'd0;
        check_bursts = 2'd0;
        check_crosses = 1'b0;
        check_end_group = 19'd0;
        for (chosen = 0; chosen < 6; chosen = chosen + 1)
            if (check_select[chosen]) begin
                check_unit = check_unit | request_unit[21*chosen +: 21];
                check_bursts = check_bursts | request_bursts[2*chosen +: 2];
                check_crosses = check_crosses | request_crosses[chosen];
                check_end_group = check_end_group | request_next_group[19*chosen +: 19];
            end
    end

    reg check_hit;
    always @* begin
        check_hit = 1'b0;
        for (writer = 6; writer < 11; writer = writer + 1)
            if (request_valid[writer] &&
                overlap(check_unit, check_bursts, request_unit[21*writer +: 21],
                        check_crosses && request_unit[21*writer+2 +: 19] == check_end_group))
                check_hit = 1'b1;
        for (held = 0; held < 8; held = held + 1)
            if (slot_unsent[held] &&
                overlap(check_unit, check_bursts, slot_unit[21*held +: 21],
                        check_crosses && slot_unit[21*held+2 +: 19] == check_end_group))
                check_hit = 1'b1;
    end

    // a write waits for every earlier read of its units to return whole, so that a read reissued
    // after an SDRAM reset finds the data it found the first time
    reg guard_next;
    reg [2:0] log_distance;
    reg [2:0] log_low_end;
    wire [3:0] log_count = log_tail - log_head;
    wire [20:0] staged_unit = slot_unit[21*ring_send[2:0] +: 21];
    wire [18:0] staged_group_before = staged_unit[20:2] - 19'd1;
    always @* begin
        guard_next = 1'b0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            log_distance = entry[2:0] - log_head[2:0];
            log_low_end = {1'b0, log_unit[21*entry +: 2]} + {1'b0, log_bursts[2*entry +: 2]};
            if ({1'b0, log_distance} < log_count && !log_write[entry] &&
                overlap(log_unit[21*entry +: 21], log_bursts[2*entry +: 2], staged_unit,
                        log_low_end[2] && staged_group_before == log_unit[21*entry+2 +: 19]))
                guard_next = 1'b1;
        end
    end

    // send choice
    wire replaying = log_send != log_tail;
    wire [2:0] credit_used = sent_count - taken_seen;
    wire credit_ok = credit_used < COMMAND_CREDITS;
    wire log_full = log_count == 4'd8;
    wire send_ok = link_up && credit_ok && command_fifo_ready && !sent_recent;
    wire write_data_pushed = push_pointer[5:2] != ring_send;

    wire [2:0] replay_index = log_send[2:0];
    wire replay_write = log_write[replay_index];
    wire replay_ready = !replay_write || write_data_pushed;

    wire [5:0] read_eligible = request_valid[5:0] & checked & unchanged;
    wire [5:0] class0_pick = pick({1'b0, read_eligible[4:0]}, {1'b0, class0_last});
    wire class0_any = |read_eligible[4:0];
    wire staged_ready = ring_send != ring_staged && !guard_blocked && write_data_pushed;
    wire choose_staged = staged_ready && (!read_eligible[5] || class1_turn);

    wire send_replay = send_ok && replaying && replay_ready;
    wire send_new = send_ok && !replaying && !log_full;
    wire [5:0] read_grant = !send_new ? 6'd0 :
                            class0_any ? class0_pick :
                            (read_eligible[5] && !choose_staged) ? 6'b100000 : 6'd0;
    wire send_staged = send_new && !class0_any && choose_staged;

    // a ready output can be held low from outside (the testbench stalls), so a command counts as
    // taken only when its own ready output is high
    wire [10:0] ready_out = {landing_cmd_ready, lane3_write_cmd_ready, lane2_write_cmd_ready, lane1_write_cmd_ready,
                             lane0_write_cmd_ready, refill_cmd_ready, lane3_read_cmd_ready, lane2_read_cmd_ready,
                             lane1_read_cmd_ready, lane0_read_cmd_ready, fetch_cmd_ready};
    wire [5:0] read_taken = read_grant & ready_out[5:0];
    wire send_read = |read_taken;
    wire send_any = send_replay || send_read || send_staged;

    reg [20:0] grant_unit;
    reg [1:0] grant_bursts;
    reg [3:0] grant_requester;
    always @* begin
        grant_unit = 21'd0;
        grant_bursts = 2'd0;
        grant_requester = 4'd0;
        for (granted = 0; granted < 6; granted = granted + 1)
            if (read_grant[granted]) begin
                grant_unit = grant_unit | request_unit[21*granted +: 21];
                grant_bursts = grant_bursts | request_bursts[2*granted +: 2];
                grant_requester = grant_requester | granted[3:0];
            end
    end

    wire [2:0] staged_requester = slot_requester[3*ring_send[2:0] +: 3];
    wire send_write = send_replay ? replay_write : send_staged;
    wire [1:0] send_bursts = send_replay ? log_bursts[2*replay_index +: 2] :
                             send_staged ? 2'd0 : grant_bursts;
    wire [20:0] send_unit = send_replay ? log_unit[21*replay_index +: 21] :
                            send_staged ? staged_unit : grant_unit;
    wire [3:0] send_requester = send_staged ? 4'd6 + {1'b0, staged_requester} : grant_requester;

    // write intake
    assign beat_ready = collecting ? collect_select : 5'd0;
    wire beat_take = |(beat_valid & beat_ready);
    wire collect_end = beat_take && collect_beat == 2'd3;
    wire [3:0] intake_slot = ring_staged + {3'd0, collect_end};
    wire ring_room = (intake_slot - ring_head) != 4'd8;
    wire [5:0] write_pick = pick({1'b0, request_valid[10:6]}, {1'b0, write_last});
    wire [4:0] write_accept = ((!collecting || collect_end) && ring_room) ? write_pick[4:0] : 5'd0;
    wire [4:0] write_taken = write_accept & ready_out[10:6];
    wire accept = |write_taken;

    reg [20:0] accept_unit;
    reg [2:0] accept_index;
    reg [63:0] beat_word;
    always @* begin
        accept_unit = 21'd0;
        accept_index = 3'd0;
        beat_word = 64'd0;
        for (source = 0; source < 5; source = source + 1) begin
            if (write_accept[source]) begin
                accept_unit = accept_unit | request_unit[21*(source+6) +: 21];
                accept_index = accept_index | source[2:0];
            end
            if (collect_select[source])
                beat_word = beat_word | beat_data[64*source +: 64];
        end
    end

    assign request_ready = {write_accept, read_grant};

    // write data go ahead of their commands
    wire push_issue = link_up && push_pointer[5:2] != ring_staged &&
                      ({1'b0, data_level} + {6'd0, push_pending}) < DATA_DEPTH;

    fre_ram_sdp #(
        .WIDTH(64),
        .DEPTH(32),
        .ADDR_WIDTH(5)
    ) write_buffer (
        .clk(clk),
        .write_enable(beat_take),
        .write_address({ring_staged[2:0], collect_beat}),
        .write_data(beat_word),
        .read_enable(push_issue),
        .read_address(push_pointer[4:0]),
        .read_data(ring_read_data)
    );

    // returns
    wire [2:0] head_index = log_head[2:0];
    wire [3:0] head_requester = log_requester[4*head_index +: 4];
    wire [4:0] head_last_beat = {1'b0, log_bursts[2*head_index +: 2], 2'b11};
    wire response_ack = response_data[64];
    wire head_done = response_ack || response_beat == head_last_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_head <= 4'd0;
            log_send <= 4'd0;
            log_tail <= 4'd0;
            ring_head <= 4'd0;
            ring_send <= 4'd0;
            ring_staged <= 4'd0;
            collecting <= 1'b0;
            push_pointer <= 6'd0;
            push_pending <= 1'b0;
            sent_count <= 3'd0;
            sent_recent <= 1'b0;
            guard_blocked <= 1'b0;
            class0_last <= 5'b10000;
            write_last <= 5'b10000;
            class1_turn <= 1'b0;
            checked <= 6'd0;
            check_last <= 6'b100000;
            command_seen <= 6'd0;
            response_beat <= 5'd0;
            delivered <= 5'd0;
            deliver_valid <= 6'd0;
            ack_pulse <= 5'd0;
        end else begin
            guard_blocked <= guard_next;
            sent_recent <= send_any;
            deliver_valid <= 6'd0;
            ack_pulse <= 5'd0;

            // order check
            command_seen <= request_valid[5:0];
            checked <= (checked & request_valid[5:0] & unchanged & ~read_taken) | (check_hit ? 6'd0 : check_select);
            if (check_select != 6'd0)
                check_last <= check_select;

            // intake
            if (collect_end) begin
                collecting <= 1'b0;
                ring_staged <= intake_slot;
            end
            if (accept) begin
                collecting <= 1'b1;
                write_last <= write_taken;
            end

            // sends
            if (send_any) begin
                sent_count <= sent_count + 1'b1;
                log_send <= log_send + 1'b1;
                if (send_write)
                    ring_send <= ring_send + 1'b1;
                if (!send_replay)
                    log_tail <= log_tail + 1'b1;
            end
            if (send_read)
                class1_turn <= class0_any ? class1_turn : 1'b1;
            if (send_staged)
                class1_turn <= 1'b0;
            if (send_read && class0_any)
                class0_last <= class0_pick[4:0];

            // data pushes
            push_pending <= push_issue;
            if (push_issue)
                push_pointer <= push_pointer + 1'b1;

            // returns
            if (response_valid) begin
                if (response_ack) begin
                    ack_pulse <= 5'b00001 << (head_requester - 4'd6);
                    ring_head <= ring_head + 1'b1;
                end else begin
                    if (response_beat == delivered) begin
                        deliver_valid <= 6'b000001 << head_requester;
                        delivered <= delivered + 1'b1;
                    end
                    response_beat <= response_beat + 1'b1;
                end
                if (head_done) begin
                    log_head <= log_head + 1'b1;
                    response_beat <= 5'd0;
                    delivered <= 5'd0;
                end
            end

            // reissue everything unacknowledged once the link is back
            if (!link_up) begin
                log_send <= log_head;
                ring_send <= ring_head;
                push_pointer <= {ring_head, 2'b00};
                push_pending <= 1'b0;
                sent_count <= 3'd0;
                response_beat <= 5'd0;
            end
        end
    end

    // data path, no reset
    always @(posedge clk) begin
        seen_unit <= request_unit[0 +: 6*21];
        seen_bursts <= request_bursts[0 +: 6*2];

        if (beat_take)
            collect_beat <= collect_beat + 1'b1;
        if (accept) begin
            collect_select <= write_taken;
            collect_beat <= 2'd0;
            slot_unit[21*intake_slot[2:0] +: 21] <= accept_unit;
            slot_requester[3*intake_slot[2:0] +: 3] <= accept_index;
        end

        if (send_any && !send_replay) begin
            log_write[log_tail[2:0]] <= send_write;
            log_bursts[2*log_tail[2:0] +: 2] <= send_bursts;
            log_requester[4*log_tail[2:0] +: 4] <= send_requester;
            log_unit[21*log_tail[2:0] +: 21] <= send_unit;
        end

        deliver_data <= response_data[63:0];
        deliver_last <= response_beat == head_last_beat;
    end

    assign fetch_cmd_ready = request_ready[0];
    assign lane0_read_cmd_ready = request_ready[1];
    assign lane1_read_cmd_ready = request_ready[2];
    assign lane2_read_cmd_ready = request_ready[3];
    assign lane3_read_cmd_ready = request_ready[4];
    assign refill_cmd_ready = request_ready[5];
    assign lane0_write_cmd_ready = request_ready[6];
    assign lane1_write_cmd_ready = request_ready[7];
    assign lane2_write_cmd_ready = request_ready[8];
    assign lane3_write_cmd_ready = request_ready[9];
    assign landing_cmd_ready = request_ready[10];
    assign fetch_write_ready = 1'b0;
    assign fetch_read_valid = deliver_valid[0];
    assign fetch_read_data = deliver_data;
    assign fetch_read_last = deliver_last;
    assign fetch_ack = 1'b0;
    assign lane0_read_write_ready = 1'b0;
    assign lane0_read_read_valid = deliver_valid[1];
    assign lane0_read_read_data = deliver_data;
    assign lane0_read_read_last = deliver_last;
    assign lane0_read_ack = 1'b0;
    assign lane1_read_write_ready = 1'b0;
    assign lane1_read_read_valid = deliver_valid[2];
    assign lane1_read_read_data = deliver_data;
    assign lane1_read_read_last = deliver_last;
    assign lane1_read_ack = 1'b0;
    assign lane2_read_write_ready = 1'b0;
    assign lane2_read_read_valid = deliver_valid[3];
    assign lane2_read_read_data = deliver_data;
    assign lane2_read_read_last = deliver_last;
    assign lane2_read_ack = 1'b0;
    assign lane3_read_write_ready = 1'b0;
    assign lane3_read_read_valid = deliver_valid[4];
    assign lane3_read_read_data = deliver_data;
    assign lane3_read_read_last = deliver_last;
    assign lane3_read_ack = 1'b0;
    assign refill_write_ready = 1'b0;
    assign refill_read_valid = deliver_valid[5];
    assign refill_read_data = deliver_data;
    assign refill_read_last = deliver_last;
    assign refill_ack = 1'b0;
    assign lane0_write_write_ready = beat_ready[0];
    assign lane0_write_read_valid = 1'b0;
    assign lane0_write_read_data = 64'd0;
    assign lane0_write_read_last = 1'b0;
    assign lane0_write_ack = ack_pulse[0];
    assign lane1_write_write_ready = beat_ready[1];
    assign lane1_write_read_valid = 1'b0;
    assign lane1_write_read_data = 64'd0;
    assign lane1_write_read_last = 1'b0;
    assign lane1_write_ack = ack_pulse[1];
    assign lane2_write_write_ready = beat_ready[2];
    assign lane2_write_read_valid = 1'b0;
    assign lane2_write_read_data = 64'd0;
    assign lane2_write_read_last = 1'b0;
    assign lane2_write_ack = ack_pulse[2];
    assign lane3_write_write_ready = beat_ready[3];
    assign lane3_write_read_valid = 1'b0;
    assign lane3_write_read_data = 64'd0;
    assign lane3_write_read_last = 1'b0;
    assign lane3_write_ack = ack_pulse[3];
    assign landing_write_ready = beat_ready[4];
    assign landing_read_valid = 1'b0;
    assign landing_read_data = 64'd0;
    assign landing_read_last = 1'b0;
    assign landing_ack = ack_pulse[4];

    // SDRAM side, kept in one instance so that it can be placed beside the controller and the pins
    fre_dma_sdram sdram_side (
        .clk(clk),
        .link_rst_n(link_rst_n),
        .sdr_clk(sdr_clk),
        .sdr_rst_n(sdr_rst_n),
        .link_arst_n(link_arst_n),
        .command_push(send_any),
        .command_room(command_fifo_ready),
        .command_word({send_write, send_bursts, send_unit}),
        .data_push(push_pending),
        .data_word(ring_read_data),
        .data_level(data_level),
        .response_valid(response_valid),
        .response_word(response_data),
        .warm(warm),
        .taken_gray(taken_gray),
        .warm_start(warm_start),
        .controller_idle(controller_idle),
        .command_present(command_present),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_write(command_write),
        .command_address(command_address),
        .command_bursts(command_bursts),
        .command_data(command_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .write_done(write_done),
        .sdram_idle(sdram_idle)
    );

    fre_sync #(.WIDTH(3)) taken_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(taken_gray),
        .q(taken_gray_seen)
    );

endmodule
