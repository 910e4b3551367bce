module fre_sched (
    input clk,
    input rst_n,

    input doorbell_valid,
    input [7:0] doorbell_queue,
    input [15:0] doorbell_producer,

    input queue_config_write,
    input [7:0] queue_config_index,
    input [25:5] queue_config_base,
    input [3:0] queue_config_size_log2,
    input [9:0] queue_config_pd,
    input queue_config_enable,
    input [7:0] queue_status_index,
    input queue_status_refresh,
    output reg [15:0] queue_status_producer,
    output reg [15:0] queue_status_consumer,
    output reg [25:5] queue_status_base,
    output reg [3:0] queue_status_size_log2,
    output reg [9:0] queue_status_pd,
    output reg queue_status_enable,
    output reg queue_status_loaded,
    output queue_ready,
    input fetch_enable,

    input completion_slot_free,
    output completion_reserve,

    output fetch_cmd_valid,
    input fetch_cmd_ready,
    output fetch_cmd_write,
    output [25:5] fetch_cmd_address,
    output [1:0] fetch_cmd_bursts,
    output fetch_write_valid,
    // the fetch requester only reads
    /* verilator lint_off UNUSEDSIGNAL */
    input fetch_write_ready,
    output [63:0] fetch_write_data,
    input fetch_read_valid,
    input [63:0] fetch_read_data,
    input fetch_read_last,
    input fetch_ack,
    /* verilator lint_on UNUSEDSIGNAL */

    output alloc_valid,
    input alloc_ready,
    input [3:0] alloc_entry,
    output alloc_op,
    output [15:0] alloc_region,
    output [7:0] alloc_variant,
    output alloc_range_known,
    output [15:0] alloc_first_block,
    output [15:0] alloc_last_block,

    input [7:0] lane_released,
    input [3:0] lane_unsettled,
    input [3:0] lane_decision,

    output reg [3:0] dispatch_valid,
    output reg [255:0] dispatch_request,
    output reg dispatch_malformed,
    output reg [7:0] dispatch_queue,
    output reg [15:0] dispatch_slot,
    output reg [9:0] dispatch_pd,
    output reg [3:0] dispatch_entry,
    output reg [15:0] dispatch_age,
    output reg [7:0] dispatch_sequence,

    output probe_fetch_issue,
    output [7:0] probe_fetch_queue,
    output [15:0] probe_fetch_slot
);

    localparam OP_NONE = 3'd0, OP_CONFIG = 3'd1, OP_DOORBELL = 3'd2, OP_FETCH = 3'd3, OP_STATUS = 3'd4,
               OP_CLEAR = 3'd5, OP_REFRESH = 3'd6;

    // queue contexts cleared after reset, one row a cycle
    reg sweeping;
    reg [7:0] sweep_queue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_queue <= 8'd0;
        end else if (sweeping) begin
            sweep_queue <= sweep_queue + 8'd1;
            if (sweep_queue == 8'hFF)
                sweeping <= 1'b0;
        end
    end

    assign queue_ready = !sweeping;

    // config write holding register
    reg config_pending;
    reg [7:0] config_queue;
    reg [35:0] config_row;

    // doorbell queue
    reg [23:0] doorbell_fifo [0:3];
    reg [1:0] doorbell_write_pointer, doorbell_read_pointer;
    reg [2:0] doorbell_count;

    // fetch bookkeeping
    reg [1:0] inflight;
    reg [1:0] lane_available [0:3];
    reg [1:0] lane_pointer;
    reg fetch_holdoff;

    // queue context, row: base, size log2, pd, enable, producer, consumer
    reg [255:0] queued;
    reg [2:0] s1_kind;
    reg [7:0] s1_queue;
    reg [35:0] s1_config;
    reg [15:0] s1_producer;
    reg [15:0] s1_producer_less;
    reg last_write;
    reg [7:0] last_queue;
    reg [67:0] last_row;
    reg s2_doorbell, s2_taken, s2_work;
    reg [7:0] s2_queue;
    reg [15:0] s2_producer;
    reg [67:0] s2_row;

    reg [2:0] s0_kind;
    reg [7:0] s0_queue;
    wire [67:0] ram_read_data;
    reg ram_write;
    reg [67:0] ram_write_data;

    // queues with work in the order they are served; a queue is in the ring, at its head or
    // being fetched exactly while its queued bit is set, so the ring never holds more than 256
    reg pick_valid;
    wire [7:0] pick_queue;
    reg [7:0] ring_write_pointer, ring_read_pointer;
    reg [8:0] ring_count;
    reg ring_loading;
    wire ring_push;

    // fetch command
    reg command_valid;
    reg command_fresh;
    reg [15:0] command_wait;
    reg [25:5] command_address;
    reg [7:0] command_queue;
    reg [15:0] command_slot;
    reg [9:0] command_pd;
    reg [1:0] command_lane;

    // outstanding fetches, in order
    reg [1:0] pending_valid, pending_returned, pending_decoded, pending_malformed;
    reg [7:0] pending_queue [0:1];
    reg [15:0] pending_slot [0:1];
    reg [9:0] pending_pd [0:1];
    reg [1:0] pending_lane [0:1];
    reg [15:0] pending_age [0:1];
    reg [255:0] pending_request [0:1];
    reg pending_write_pointer, pending_return_pointer, pending_decode_pointer, pending_head;
    wire dispatch_fire;
    reg [1:0] beat;

    wire doorbell_empty = (doorbell_count == 3'd0);
    wire doorbell_push = doorbell_valid && !sweeping;
    wire command_accept = command_valid && fetch_cmd_ready;
    wire fetch_busy = command_valid || (s1_kind == OP_FETCH) || fetch_holdoff;

    // lanes with a free half and nothing undecided or uncommitted
    reg [3:0] lane_open;
    reg any_lane;
    always @(*) begin : lane_any
        integer i, k;
        any_lane = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            lane_open[i] = lane_available[i] != 2'd0 && !lane_unsettled[i] && !dispatch_valid[i];
            for (k = 0; k < 2; k = k + 1)
                if (pending_valid[k] && pending_lane[k] == i[1:0])
                    lane_open[i] = 1'b0;
            if (lane_open[i])
                any_lane = 1'b1;
        end
    end

    wire fetch_allowed = fetch_enable && completion_slot_free && (inflight < 2'd2) && any_lane &&
                         !fetch_busy && pick_valid;

    // stage 0 select; a doorbell writes its row from stage 2, so the operation behind it must not write
    wire doorbell_hold = (s1_kind == OP_DOORBELL);

    always @(*) begin
        if (sweeping) begin
            s0_kind = OP_CLEAR;
            s0_queue = sweep_queue;
        end else if (queue_status_refresh) begin
            s0_kind = OP_REFRESH;
            s0_queue = queue_status_index;
        end else if (doorbell_hold) begin
            s0_kind = OP_STATUS;
            s0_queue = queue_status_index;
        end else if (config_pending) begin
            s0_kind = OP_CONFIG;
            s0_queue = config_queue;
        end else if (!doorbell_empty) begin
            s0_kind = OP_DOORBELL;
            s0_queue = doorbell_fifo[doorbell_read_pointer][23:16];
        end else if (fetch_allowed) begin
            s0_kind = OP_FETCH;
            s0_queue = pick_queue;
        end else begin
            s0_kind = OP_STATUS;
            s0_queue = queue_status_index;
        end
    end

    wire [7:0] write_queue = s2_doorbell ? s2_queue : s1_queue;

    fre_ram_sdp #(.WIDTH(68), .DEPTH(256), .ADDR_WIDTH(8)) context_ram (
        .clk(clk),
        .write_enable(ram_write),
        .write_address(write_queue),
        .write_data(ram_write_data),
        .read_enable(1'b1),
        .read_address(s0_queue),
        .read_data(ram_read_data)
    );

    // stage 1 execute
    wire [67:0] row = (last_write && last_queue == s1_queue) ? last_row : ram_read_data;
    wire [20:0] row_base = row[20:0];
    wire [3:0] row_size = row[24:21];
    wire [9:0] row_pd = row[34:25];
    wire row_enable = row[35];
    wire [15:0] row_producer = row[51:36];
    wire [15:0] row_consumer = row[67:52];
    wire [15:0] consumer_next = row_consumer + 16'd1;
    wire [15:0] size_mask = ~(16'hFFFF << row_size);
    wire row_work = row_enable && (row_producer != row_consumer);
    wire fetch_go = (s1_kind == OP_FETCH) && row_work;
    // a doorbell is taken on an enabled queue when it leaves at most a ring of slots unfetched, so
    // an index behind the consumer or past the ring is ignored instead of refetching old slots.
    // The outcome is registered and written in stage 2, which keeps the context ram's output off
    // the ring and the row write.
    wire [15:0] doorbell_distance_less = s1_producer_less - row_consumer;
    wire doorbell_taken = row_enable && (s1_producer == row_consumer || (doorbell_distance_less & ~size_mask) == 16'd0);
    wire doorbell_work = doorbell_taken && (s1_producer != row_consumer);
    wire fetch_more = row_work && (consumer_next != row_producer);
    assign ring_push = (s2_doorbell && s2_work && !queued[s2_queue]) ||
                       (s1_kind == OP_FETCH && fetch_more);

    // prefer an idle lane, then any lane with a free half
    reg [1:0] chosen_lane, candidate;
    reg chosen_found;
    always @(*) begin : lane_choice
        integer i;
        chosen_lane = lane_pointer;
        chosen_found = 1'b0;
        candidate = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = lane_pointer + i[1:0];
            if (lane_open[candidate] && lane_available[candidate] == 2'd2) begin
                chosen_lane = candidate;
                chosen_found = 1'b1;
            end
        end
        if (!chosen_found)
            for (i = 3; i >= 0; i = i - 1) begin
                candidate = lane_pointer + i[1:0];
                if (lane_open[candidate])
                    chosen_lane = candidate;
            end
    end

    reg [67:0] s1_row_next;
    always @(*) begin
        ram_write = 1'b0;
        s1_row_next = row;
        case (s1_kind)
            OP_CONFIG: begin
                ram_write = 1'b1;
                s1_row_next = {16'd0, 16'd0, s1_config};
            end
            OP_FETCH: begin
                ram_write = row_work;
                s1_row_next = {consumer_next, row[51:0]};
            end
            OP_CLEAR: begin
                ram_write = 1'b1;
                s1_row_next = 68'd0;
            end
            default: ;
        endcase
        ram_write_data = s1_row_next;
        if (s2_doorbell) begin
            ram_write = 1'b1;
            ram_write_data = {s2_row[67:52], s2_taken ? s2_producer : s2_row[51:36], s2_row[35:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_kind <= OP_NONE;
            s1_queue <= 8'd0;
            s1_config <= 36'd0;
            s1_producer <= 16'd0;
            s1_producer_less <= 16'd0;
            last_write <= 1'b0;
            last_queue <= 8'd0;
            last_row <= 68'd0;
            s2_doorbell <= 1'b0;
            s2_taken <= 1'b0;
            s2_work <= 1'b0;
            s2_queue <= 8'd0;
            s2_producer <= 16'd0;
            s2_row <= 68'd0;
            queued <= 256'd0;
            queue_status_producer <= 16'd0;
            queue_status_consumer <= 16'd0;
            queue_status_base <= 21'd0;
            queue_status_size_log2 <= 4'd0;
            queue_status_pd <= 10'd0;
            queue_status_enable <= 1'b0;
            queue_status_loaded <= 1'b0;
        end else begin
            s1_kind <= s0_kind;
            s1_queue <= s0_queue;
            s1_config <= config_row;
            s1_producer <= doorbell_fifo[doorbell_read_pointer][15:0];
            s1_producer_less <= doorbell_fifo[doorbell_read_pointer][15:0] - 16'd1;
            last_write <= ram_write;
            last_queue <= write_queue;
            last_row <= ram_write_data;

            s2_doorbell <= s1_kind == OP_DOORBELL;
            s2_taken <= doorbell_taken;
            s2_work <= doorbell_work;
            s2_queue <= s1_queue;
            s2_producer <= s1_producer;
            s2_row <= row;

            // a configured queue keeps its place in the ring and is dropped when it comes up empty
            if (s2_doorbell && s2_work)
                queued[s2_queue] <= 1'b1;
            if (s1_kind == OP_FETCH)
                queued[s1_queue] <= fetch_more;

            // the selected queue's row as left by every operation on it; a doorbell's row is newer
            // than the row read by the operation beside it
            queue_status_loaded <= s1_kind == OP_REFRESH && s1_queue == queue_status_index;
            if (s2_doorbell && s2_queue == queue_status_index) begin
                queue_status_base <= ram_write_data[20:0];
                queue_status_size_log2 <= ram_write_data[24:21];
                queue_status_pd <= ram_write_data[34:25];
                queue_status_enable <= ram_write_data[35];
                queue_status_producer <= ram_write_data[51:36];
                queue_status_consumer <= ram_write_data[67:52];
            end else if (s1_kind != OP_NONE && s1_kind != OP_DOORBELL && s1_queue == queue_status_index) begin
                queue_status_base <= s1_row_next[20:0];
                queue_status_size_log2 <= s1_row_next[24:21];
                queue_status_pd <= s1_row_next[34:25];
                queue_status_enable <= s1_row_next[35];
                queue_status_producer <= s1_row_next[51:36];
                queue_status_consumer <= s1_row_next[67:52];
            end
        end
    end

    // config and doorbell intake
    always @(posedge clk or negedge rst_n) begin : intake
        integer i;
        if (!rst_n) begin
            config_pending <= 1'b0;
            config_queue <= 8'd0;
            config_row <= 36'd0;
            doorbell_write_pointer <= 2'd0;
            doorbell_read_pointer <= 2'd0;
            doorbell_count <= 3'd0;
            for (i = 0; i < 4; i = i + 1)
                doorbell_fifo[i] <= 24'd0;
        end else begin
            if (queue_config_write) begin
                config_pending <= 1'b1;
                config_queue <= queue_config_index;
                config_row <= {queue_config_enable, queue_config_pd, queue_config_size_log2, queue_config_base};
            end else if (s0_kind == OP_CONFIG) begin
                config_pending <= 1'b0;
            end

            // every queue is disabled while the sweep runs, so its doorbells are dropped
            if (doorbell_push) begin
                doorbell_fifo[doorbell_write_pointer] <= {doorbell_queue, doorbell_producer};
                doorbell_write_pointer <= doorbell_write_pointer + 2'd1;
            end
            if (s0_kind == OP_DOORBELL)
                doorbell_read_pointer <= doorbell_read_pointer + 2'd1;
            doorbell_count <= doorbell_count + {2'd0, doorbell_push} - {2'd0, s0_kind == OP_DOORBELL};
        end
    end

    // ready ring, read ahead into the head register
    wire ring_load = !pick_valid && !ring_loading && ring_count != 9'd0;

    fre_ram_sdp #(.WIDTH(8), .DEPTH(256), .ADDR_WIDTH(8)) ready_ring (
        .clk(clk),
        .write_enable(ring_push),
        .write_address(ring_write_pointer),
        .write_data(write_queue),
        .read_enable(ring_load),
        .read_address(ring_read_pointer),
        .read_data(pick_queue)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            ring_loading <= 1'b0;
            ring_write_pointer <= 8'd0;
            ring_read_pointer <= 8'd0;
            ring_count <= 9'd0;
        end else begin
            ring_loading <= ring_load;
            if (ring_loading)
                pick_valid <= 1'b1;
            if (s0_kind == OP_FETCH)
                pick_valid <= 1'b0;
            if (ring_push)
                ring_write_pointer <= ring_write_pointer + 8'd1;
            if (ring_load)
                ring_read_pointer <= ring_read_pointer + 8'd1;
            ring_count <= ring_count + {8'd0, ring_push} - {8'd0, ring_load};
        end
    end

    // fetch issue
    assign fetch_cmd_valid = command_valid;
    assign fetch_cmd_write = 1'b0;
    assign fetch_cmd_address = command_address;
    assign fetch_cmd_bursts = 2'd0;
    assign fetch_write_valid = 1'b0;
    assign fetch_write_data = 64'd0;
    assign completion_reserve = command_accept;
    // the visibility clock starts when the fetch is first presented, so the wait for the dma counts
    assign probe_fetch_issue = command_valid && command_fresh;
    assign probe_fetch_queue = command_queue;
    assign probe_fetch_slot = command_slot;

    reg [2:0] decisions;
    always @(*) begin : decision_count
        integer i;
        decisions = 3'd0;
        for (i = 0; i < 4; i = i + 1)
            decisions = decisions + {2'd0, lane_decision[i]};
    end

    always @(posedge clk or negedge rst_n) begin : issue
        integer i;
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_fresh <= 1'b0;
            command_wait <= 16'd0;
            command_address <= 21'd0;
            command_queue <= 8'd0;
            command_slot <= 16'd0;
            command_pd <= 10'd0;
            command_lane <= 2'd0;
            inflight <= 2'd0;
            lane_pointer <= 2'd0;
            fetch_holdoff <= 1'b0;
            for (i = 0; i < 4; i = i + 1)
                lane_available[i] <= 2'd2;
        end else begin
            fetch_holdoff <= command_accept;
            command_fresh <= fetch_go;
            if (fetch_go)
                command_wait <= 16'd0;
            else if (command_valid && !command_accept && command_wait != 16'hFFFE)
                command_wait <= command_wait + 16'd1;
            if (fetch_go) begin
                command_valid <= 1'b1;
                command_address <= row_base + {5'd0, row_consumer & size_mask};
                command_queue <= s1_queue;
                command_slot <= row_consumer;
                command_pd <= row_pd;
                command_lane <= chosen_lane;
            end else if (command_accept) begin
                command_valid <= 1'b0;
            end
            if (command_accept)
                lane_pointer <= command_lane + 2'd1;

            inflight <= inflight + {1'b0, command_accept} - decisions[1:0];
            for (i = 0; i < 4; i = i + 1)
                lane_available[i] <= lane_available[i] - {1'b0, command_accept && command_lane == i[1:0]} +
                                     lane_released[2*i +: 2];
        end
    end

    // fetch returns and decode
    // only the fields that are checked are read here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] decode_request = pending_request[pending_decode_pointer];
    wire [48:0] request_end = {1'b0, decode_request[111:64]} + {17'd0, decode_request[159:128]} - 49'd1;
    wire [25:0] request_list = decode_request[217:192];
    /* verilator lint_on UNUSEDSIGNAL */
    reg decode_stage;
    reg decode_entry;
    reg [48:12] decode_end;
    reg [47:12] decode_start;
    reg decode_zero_length;
    reg [9:0] decode_pages;
    reg [2:0] decode_page_size;
    reg decode_static_bad;
    reg decode_register;

    wire [7:0] request_opcode = decode_request[7:0];
    wire [9:0] request_pages = decode_request[169:160];
    wire [15:0] request_block = decode_request[239:224];
    wire [16:0] request_block_end = {1'b0, request_block} + {11'd0, request_pages[9:4]} +
                                    {16'd0, request_pages[3:0] != 4'd0};
    wire request_static_bad = (request_opcode != 8'h01 && request_opcode != 8'h02) ||
                              (request_opcode == 8'h01 &&
                               (request_pages == 10'd0 || request_pages > 10'd512 ||
                                request_list[6:0] != 7'd0 || request_list[25:24] != 2'd2 ||
                                request_block_end > 17'd65536));

    wire [36:0] span_first = {1'b0, decode_start} >> decode_page_size;
    wire [36:0] span_last = decode_end >> decode_page_size;
    wire [36:0] span_minus_one = span_last - span_first;
    wire span_bad = !decode_zero_length && (span_minus_one >= {27'd0, decode_pages});

    always @(posedge clk or negedge rst_n) begin : returns
        integer i;
        if (!rst_n) begin
            pending_valid <= 2'd0;
            pending_returned <= 2'd0;
            pending_decoded <= 2'd0;
            pending_malformed <= 2'd0;
            pending_write_pointer <= 1'b0;
            pending_return_pointer <= 1'b0;
            pending_decode_pointer <= 1'b0;
            pending_head <= 1'b0;
            beat <= 2'd0;
            decode_stage <= 1'b0;
            decode_entry <= 1'b0;
            decode_end <= 37'd0;
            decode_start <= 36'd0;
            decode_zero_length <= 1'b0;
            decode_pages <= 10'd0;
            decode_page_size <= 3'd0;
            decode_static_bad <= 1'b0;
            decode_register <= 1'b0;
            for (i = 0; i < 2; i = i + 1) begin
                pending_queue[i] <= 8'd0;
                pending_slot[i] <= 16'd0;
                pending_pd[i] <= 10'd0;
                pending_lane[i] <= 2'd0;
                pending_age[i] <= 16'd0;
                pending_request[i] <= 256'd0;
            end
        end else begin
            for (i = 0; i < 2; i = i + 1)
                if (pending_age[i] != 16'hFFFF)
                    pending_age[i] <= pending_age[i] + 16'd1;

            if (command_accept) begin
                pending_valid[pending_write_pointer] <= 1'b1;
                pending_returned[pending_write_pointer] <= 1'b0;
                pending_decoded[pending_write_pointer] <= 1'b0;
                pending_queue[pending_write_pointer] <= command_queue;
                pending_slot[pending_write_pointer] <= command_slot;
                pending_pd[pending_write_pointer] <= command_pd;
                pending_lane[pending_write_pointer] <= command_lane;
                pending_age[pending_write_pointer] <= command_wait + 16'd1;
                pending_write_pointer <= !pending_write_pointer;
            end

            if (fetch_read_valid) begin
                pending_request[pending_return_pointer][64*beat +: 64] <= fetch_read_data;
                beat <= beat + 2'd1;
                if (fetch_read_last) begin
                    beat <= 2'd0;
                    pending_returned[pending_return_pointer] <= 1'b1;
                    pending_return_pointer <= !pending_return_pointer;
                end
            end

            // decode over two cycles after the last beat
            decode_stage <= 1'b0;
            if (pending_valid[pending_decode_pointer] && pending_returned[pending_decode_pointer] &&
                !pending_decoded[pending_decode_pointer] && !decode_stage) begin
                decode_stage <= 1'b1;
                decode_entry <= pending_decode_pointer;
                decode_start <= decode_request[111:76];
                decode_end <= request_end[48:12];
                decode_zero_length <= decode_request[159:128] == 32'd0;
                decode_pages <= request_pages;
                decode_page_size <= decode_request[54:52];
                decode_static_bad <= request_static_bad;
                decode_register <= request_opcode == 8'h01;
            end
            if (decode_stage) begin
                pending_decoded[decode_entry] <= 1'b1;
                pending_malformed[decode_entry] <= decode_static_bad || (decode_register && span_bad);
                pending_decode_pointer <= !decode_entry;
            end

            if (dispatch_fire) begin
                pending_valid[pending_head] <= 1'b0;
                pending_head <= !pending_head;
            end
        end
    end

    // allocation and dispatch in fetch order
    wire [255:0] head_request = pending_request[pending_head];
    wire head_ready = pending_valid[pending_head] && pending_decoded[pending_head];
    wire head_malformed = pending_malformed[pending_head];
    wire [9:0] head_pages = head_request[169:160];
    wire [15:0] head_block = head_request[239:224];
    wire head_register = head_request[7:0] == 8'h01;

    assign alloc_valid = head_ready && !head_malformed;
    assign alloc_op = !head_register;
    assign alloc_region = head_request[31:16];
    assign alloc_variant = head_request[15:8];
    assign alloc_range_known = head_register;
    assign alloc_first_block = head_register ? head_block : 16'd0;
    assign alloc_last_block = head_register ? head_block + {10'd0, head_pages[9:4]} +
                              {15'd0, head_pages[3:0] != 4'd0} - 16'd1 : 16'd0;
    assign dispatch_fire = head_ready && (head_malformed || alloc_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_valid <= 4'd0;
            dispatch_request <= 256'd0;
            dispatch_malformed <= 1'b0;
            dispatch_queue <= 8'd0;
            dispatch_slot <= 16'd0;
            dispatch_pd <= 10'd0;
            dispatch_entry <= 4'd0;
            dispatch_age <= 16'd0;
            dispatch_sequence <= 8'd0;
        end else begin
            dispatch_valid <= 4'd0;
            if (dispatch_fire) begin
                dispatch_valid[pending_lane[pending_head]] <= 1'b1;
                dispatch_request <= head_request;
                dispatch_malformed <= head_malformed;
                dispatch_queue <= pending_queue[pending_head];
                dispatch_slot <= pending_slot[pending_head];
                dispatch_pd <= pending_pd[pending_head];
                dispatch_entry <= alloc_entry;
                dispatch_sequence <= dispatch_sequence + 8'd1;
                dispatch_age <= (pending_age[pending_head] == 16'hFFFF) ? 16'hFFFF :
                                pending_age[pending_head] + 16'd1;
            end
        end
    end

endmodule
