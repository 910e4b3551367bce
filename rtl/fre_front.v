module fre_front (
    input clk,
    input rst_n,

    // register bus side
    input queue_config_write,
    input [7:0] queue_config_index,
    input [25:5] queue_config_base,
    input [3:0] queue_config_size_log2,
    input [9:0] queue_config_pd,
    input queue_config_enable,
    input [7:0] queue_status_index,
    input queue_status_refresh,
    output [15:0] queue_status_producer,
    output [15:0] queue_status_consumer,
    output [25:5] queue_status_base,
    output [3:0] queue_status_size_log2,
    output [9:0] queue_status_pd,
    output queue_status_enable,
    output queue_status_loaded,
    output queue_ready,
    input fetch_enable,
    output reg stat_registered,
    output reg stat_invalidated,
    output reg stat_refused,
    output reg visibility_latency_valid,
    output reg [15:0] visibility_latency,

    // host port
    input doorbell_valid,
    input [7:0] doorbell_queue,
    input [15:0] doorbell_producer,
    input completion_slot_free,
    output completion_reserve,
    output completion_valid,
    output [127:0] completion_data,
    input completion_ready,

    // allocation
    output alloc_valid,
    input alloc_ready,
    input [3:0] alloc_entry,
    output alloc_op,
    output [15:0] alloc_region,
    output [7:0] alloc_variant,
    output alloc_range_known,
    output [15:0] alloc_first_block,
    output [15:0] alloc_last_block,


    // tracker, one query and one answer shared by the lanes
    input alloc_older_same_region,
    output query_valid,
    output [1:0] query_lane,
    output [3:0] query_entry,
    input answer_valid,
    input [1:0] answer_lane,
    input answer_write_ok,
    input answer_stream_ok,
    input answer_older_same,
    input answer_state,
    input [7:0] answer_variant,
    input [15:0] answer_first_block,
    input [15:0] answer_last_block,
    output [3:0] state_known_valid,
    output [15:0] state_known_entry,
    output [3:0] state_known_state,
    output [31:0] state_known_variant,
    output [63:0] state_known_first_block,
    output [63:0] state_known_last_block,
    output [3:0] write_start_valid,
    output [15:0] write_start_entry,
    output [3:0] retire_valid,
    output [15:0] retire_entry,
    output [3:0] acked_valid,
    output [15:0] acked_entry,

    // caches, one probe, one commit and one translation write shared by the lanes
    output probe_valid,
    output [1:0] probe_lane,
    output [15:0] probe_region,
    input probe_grant,
    input probe_result_valid,
    input [1:0] probe_result_lane,
    input probe_result_hit,
    // only state, variant and range of the old descriptor are used
    /* verilator lint_off UNUSEDSIGNAL */
    input [255:0] probe_result_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output commit_valid,
    output [3:0] commit_entry,
    output [15:0] commit_region,
    output [255:0] commit_data,
    input commit_grant,
    output commit_next_valid,
    output xlat_write_valid,
    output [19:2] xlat_write_index,
    output [3:0] xlat_write_mask,
    output [255:0] xlat_write_data,
    input xlat_write_grant,

    // request fetch
    output fetch_cmd_valid,
    input fetch_cmd_ready,
    output fetch_cmd_write,
    output [25:5] fetch_cmd_address,
    output [1:0] fetch_cmd_bursts,
    output fetch_write_valid,
    input fetch_write_ready,
    output [63:0] fetch_write_data,
    input fetch_read_valid,
    input [63:0] fetch_read_data,
    input fetch_read_last,
    input fetch_ack,

    // lane reads; each requester port is complete, so one direction of it is unused
    /* verilator lint_off UNUSEDSIGNAL */
    output lane0_read_cmd_valid, input lane0_read_cmd_ready, output lane0_read_cmd_write,
    output [25:5] lane0_read_cmd_address, output [1:0] lane0_read_cmd_bursts,
    output lane0_read_write_valid, input lane0_read_write_ready, output [63:0] lane0_read_write_data,
    input lane0_read_read_valid, input [63:0] lane0_read_read_data, input lane0_read_read_last, input lane0_read_ack,
    output lane1_read_cmd_valid, input lane1_read_cmd_ready, output lane1_read_cmd_write,
    output [25:5] lane1_read_cmd_address, output [1:0] lane1_read_cmd_bursts,
    output lane1_read_write_valid, input lane1_read_write_ready, output [63:0] lane1_read_write_data,
    input lane1_read_read_valid, input [63:0] lane1_read_read_data, input lane1_read_read_last, input lane1_read_ack,
    output lane2_read_cmd_valid, input lane2_read_cmd_ready, output lane2_read_cmd_write,
    output [25:5] lane2_read_cmd_address, output [1:0] lane2_read_cmd_bursts,
    output lane2_read_write_valid, input lane2_read_write_ready, output [63:0] lane2_read_write_data,
    input lane2_read_read_valid, input [63:0] lane2_read_read_data, input lane2_read_read_last, input lane2_read_ack,
    output lane3_read_cmd_valid, input lane3_read_cmd_ready, output lane3_read_cmd_write,
    output [25:5] lane3_read_cmd_address, output [1:0] lane3_read_cmd_bursts,
    output lane3_read_write_valid, input lane3_read_write_ready, output [63:0] lane3_read_write_data,
    input lane3_read_read_valid, input [63:0] lane3_read_read_data, input lane3_read_read_last, input lane3_read_ack,

    // lane writes
    output lane0_write_cmd_valid, input lane0_write_cmd_ready, output lane0_write_cmd_write,
    output [25:5] lane0_write_cmd_address, output [1:0] lane0_write_cmd_bursts,
    output lane0_write_write_valid, input lane0_write_write_ready, output [63:0] lane0_write_write_data,
    input lane0_write_read_valid, input [63:0] lane0_write_read_data, input lane0_write_read_last, input lane0_write_ack,
    output lane1_write_cmd_valid, input lane1_write_cmd_ready, output lane1_write_cmd_write,
    output [25:5] lane1_write_cmd_address, output [1:0] lane1_write_cmd_bursts,
    output lane1_write_write_valid, input lane1_write_write_ready, output [63:0] lane1_write_write_data,
    input lane1_write_read_valid, input [63:0] lane1_write_read_data, input lane1_write_read_last, input lane1_write_ack,
    output lane2_write_cmd_valid, input lane2_write_cmd_ready, output lane2_write_cmd_write,
    output [25:5] lane2_write_cmd_address, output [1:0] lane2_write_cmd_bursts,
    output lane2_write_write_valid, input lane2_write_write_ready, output [63:0] lane2_write_write_data,
    input lane2_write_read_valid, input [63:0] lane2_write_read_data, input lane2_write_read_last, input lane2_write_ack,
    output lane3_write_cmd_valid, input lane3_write_cmd_ready, output lane3_write_cmd_write,
    output [25:5] lane3_write_cmd_address, output [1:0] lane3_write_cmd_bursts,
    output lane3_write_write_valid, input lane3_write_write_ready, output [63:0] lane3_write_write_data,
    input lane3_write_read_valid, input [63:0] lane3_write_read_data, input lane3_write_read_last, input lane3_write_ack,

    /* verilator lint_on UNUSEDSIGNAL */

    // testbench probes and trace
    output probe_decision,
    output [7:0] probe_decision_queue,
    output [15:0] probe_decision_slot,
    output [15:0] probe_decision_region,
    output probe_decision_commit,
    output trigger_commit_valid,
    output [15:0] trigger_commit_region,
    output trigger_refusal,
    output reg [95:0] trace_front
);

    // lane read and write ports gathered
    wire [3:0] read_cmd_valid, read_cmd_ready, read_valid, read_last;
    wire [83:0] read_cmd_address;
    wire [7:0] read_cmd_bursts;
    wire [255:0] read_data;
    wire [3:0] write_cmd_valid, write_cmd_ready, write_valid, write_ready, write_ack;
    wire [83:0] write_cmd_address;
    wire [255:0] write_data;

    assign read_cmd_ready = {lane3_read_cmd_ready, lane2_read_cmd_ready, lane1_read_cmd_ready, lane0_read_cmd_ready};
    assign read_valid = {lane3_read_read_valid, lane2_read_read_valid, lane1_read_read_valid, lane0_read_read_valid};
    assign read_last = {lane3_read_read_last, lane2_read_read_last, lane1_read_read_last, lane0_read_read_last};
    assign read_data = {lane3_read_read_data, lane2_read_read_data, lane1_read_read_data, lane0_read_read_data};
    assign write_cmd_ready = {lane3_write_cmd_ready, lane2_write_cmd_ready, lane1_write_cmd_ready, lane0_write_cmd_ready};
    assign write_ready = {lane3_write_write_ready, lane2_write_write_ready, lane1_write_write_ready, lane0_write_write_ready};
    assign write_ack = {lane3_write_ack, lane2_write_ack, lane1_write_ack, lane0_write_ack};

    assign {lane3_read_cmd_valid, lane2_read_cmd_valid, lane1_read_cmd_valid, lane0_read_cmd_valid} = read_cmd_valid;
    assign {lane3_read_cmd_address, lane2_read_cmd_address, lane1_read_cmd_address, lane0_read_cmd_address} = read_cmd_address;
    assign {lane3_read_cmd_bursts, lane2_read_cmd_bursts, lane1_read_cmd_bursts, lane0_read_cmd_bursts} = read_cmd_bursts;
    assign {lane3_read_cmd_write, lane2_read_cmd_write, lane1_read_cmd_write, lane0_read_cmd_write} = 4'b0000;
    assign {lane3_read_write_valid, lane2_read_write_valid, lane1_read_write_valid, lane0_read_write_valid} = 4'b0000;
    assign {lane3_read_write_data, lane2_read_write_data, lane1_read_write_data, lane0_read_write_data} = 256'd0;

    assign {lane3_write_cmd_valid, lane2_write_cmd_valid, lane1_write_cmd_valid, lane0_write_cmd_valid} = write_cmd_valid;
    assign {lane3_write_cmd_address, lane2_write_cmd_address, lane1_write_cmd_address, lane0_write_cmd_address} = write_cmd_address;
    assign {lane3_write_cmd_bursts, lane2_write_cmd_bursts, lane1_write_cmd_bursts, lane0_write_cmd_bursts} = 8'd0;
    assign {lane3_write_cmd_write, lane2_write_cmd_write, lane1_write_cmd_write, lane0_write_cmd_write} = 4'b1111;
    assign {lane3_write_write_valid, lane2_write_write_valid, lane1_write_write_valid, lane0_write_write_valid} = write_valid;
    assign {lane3_write_write_data, lane2_write_write_data, lane1_write_write_data, lane0_write_write_data} = write_data;

    // scheduler
    wire [3:0] dispatch_valid;
    wire [255:0] dispatch_request;
    wire dispatch_malformed;
    wire [7:0] dispatch_queue;
    wire [15:0] dispatch_slot;
    wire [9:0] dispatch_pd;
    wire [3:0] dispatch_entry;
    wire [15:0] dispatch_age;
    // the lanes no longer order their writes by fetch sequence
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] dispatch_sequence;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0] lane_released;
    wire [3:0] lane_unsettled;
    wire [3:0] lane_decision;
    wire probe_fetch_issue;
    wire [7:0] probe_fetch_queue;
    wire [15:0] probe_fetch_slot;

    fre_sched sched (
        .clk(clk),
        .rst_n(rst_n),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .queue_config_write(queue_config_write),
        .queue_config_index(queue_config_index),
        .queue_config_base(queue_config_base),
        .queue_config_size_log2(queue_config_size_log2),
        .queue_config_pd(queue_config_pd),
        .queue_config_enable(queue_config_enable),
        .queue_status_index(queue_status_index),
        .queue_status_refresh(queue_status_refresh),
        .queue_status_producer(queue_status_producer),
        .queue_status_consumer(queue_status_consumer),
        .queue_status_base(queue_status_base),
        .queue_status_size_log2(queue_status_size_log2),
        .queue_status_pd(queue_status_pd),
        .queue_status_enable(queue_status_enable),
        .queue_status_loaded(queue_status_loaded),
        .queue_ready(queue_ready),
        .fetch_enable(fetch_enable),
        .completion_slot_free(completion_slot_free),
        .completion_reserve(completion_reserve),
        .fetch_cmd_valid(fetch_cmd_valid),
        .fetch_cmd_ready(fetch_cmd_ready),
        .fetch_cmd_write(fetch_cmd_write),
        .fetch_cmd_address(fetch_cmd_address),
        .fetch_cmd_bursts(fetch_cmd_bursts),
        .fetch_write_valid(fetch_write_valid),
        .fetch_write_ready(fetch_write_ready),
        .fetch_write_data(fetch_write_data),
        .fetch_read_valid(fetch_read_valid),
        .fetch_read_data(fetch_read_data),
        .fetch_read_last(fetch_read_last),
        .fetch_ack(fetch_ack),
        .alloc_valid(alloc_valid),
        .alloc_ready(alloc_ready),
        .alloc_entry(alloc_entry),
        .alloc_op(alloc_op),
        .alloc_region(alloc_region),
        .alloc_variant(alloc_variant),
        .alloc_range_known(alloc_range_known),
        .alloc_first_block(alloc_first_block),
        .alloc_last_block(alloc_last_block),
        .lane_released(lane_released),
        .lane_unsettled(lane_unsettled),
        .lane_decision(lane_decision),
        .dispatch_valid(dispatch_valid),
        .dispatch_request(dispatch_request),
        .dispatch_malformed(dispatch_malformed),
        .dispatch_queue(dispatch_queue),
        .dispatch_slot(dispatch_slot),
        .dispatch_pd(dispatch_pd),
        .dispatch_entry(dispatch_entry),
        .dispatch_age(dispatch_age),
        .dispatch_sequence(dispatch_sequence),
        .probe_fetch_issue(probe_fetch_issue),
        .probe_fetch_queue(probe_fetch_queue),
        .probe_fetch_slot(probe_fetch_slot)
    );

    // lanes
    // the lanes' decisions as they are taken, read by the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] decision_commit;
    wire [63:0] decision_region;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] decision_queue;
    wire [63:0] decision_slot;
    wire [3:0] lane_refusal;
    wire [3:0] lane_refusal_taken;
    wire [63:0] lane_refusal_region;
    wire [63:0] lane_refusal_latency;
    wire [63:0] lane_commit_latency;
    wire [3:0] lane_completion_valid;
    wire [511:0] lane_completion_data;
    reg [3:0] lane_completion_ready;
    reg [3:0] completion_select;

    wire [3:0] lane_query_request;
    wire [15:0] lane_query_entry;
    reg [3:0] lane_query_grant;
    wire [3:0] lane_probe_valid;
    wire [63:0] lane_probe_region;
    reg [3:0] lane_probe_grant;
    wire [3:0] lane_commit_valid;
    reg [3:0] commit_select;
    wire [15:0] lane_commit_entry;
    wire [63:0] lane_commit_region;
    wire [1023:0] lane_commit_data;
    wire [3:0] lane_commit_grant;
    wire [3:0] lane_xlat_request;
    wire [71:0] lane_xlat_index;
    wire [15:0] lane_xlat_mask;
    wire [31:0] lane_xlat_variant;
    wire [575:0] lane_xlat_frames;
    reg [3:0] lane_xlat_grant;

    // old descriptor of a probe, decoded once for every lane
    wire probe_state = probe_result_data[0];
    wire [7:0] probe_variant = probe_result_data[15:8];
    wire [15:0] probe_first_block = probe_result_data[127:112];
    wire [9:0] probe_pages = probe_result_data[137:128];
    wire [15:0] probe_last_block = (probe_pages == 10'd0) ? probe_first_block :
                                   probe_first_block + {10'd0, probe_pages[9:4]} + {15'd0, probe_pages[3:0] != 4'd0} - 16'd1;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lanes
            fre_lane lane (
                .clk(clk),
                .rst_n(rst_n),
                .dispatch_valid(dispatch_valid[l]),
                .dispatch_request(dispatch_request),
                .dispatch_malformed(dispatch_malformed),
                .dispatch_queue(dispatch_queue),
                .dispatch_slot(dispatch_slot),
                .dispatch_pd(dispatch_pd),
                .dispatch_entry(dispatch_entry),
                .dispatch_age(dispatch_age),
                .dispatch_older_same_region(alloc_older_same_region),
                .released(lane_released[2*l +: 2]),
                .unsettled(lane_unsettled[l]),
                .decision_valid(lane_decision[l]),
                .decision_commit(decision_commit[l]),
                .decision_queue(decision_queue[8*l +: 8]),
                .decision_slot(decision_slot[16*l +: 16]),
                .decision_region(decision_region[16*l +: 16]),
                .refusal_valid(lane_refusal[l]),
                .refusal_region(lane_refusal_region[16*l +: 16]),
                .refusal_latency(lane_refusal_latency[16*l +: 16]),
                .refusal_taken(lane_refusal_taken[l]),
                .query_request(lane_query_request[l]),
                .query_entry(lane_query_entry[4*l +: 4]),
                .query_grant(lane_query_grant[l]),
                .answer_valid(answer_valid && answer_lane == l),
                .answer_write_ok(answer_write_ok),
                .answer_stream_ok(answer_stream_ok),
                .answer_older_same(answer_older_same),
                .answer_state(answer_state),
                .answer_variant(answer_variant),
                .answer_first_block(answer_first_block),
                .answer_last_block(answer_last_block),
                .state_known_valid(state_known_valid[l]),
                .state_known_entry(state_known_entry[4*l +: 4]),
                .state_known_state(state_known_state[l]),
                .state_known_variant(state_known_variant[8*l +: 8]),
                .state_known_first_block(state_known_first_block[16*l +: 16]),
                .state_known_last_block(state_known_last_block[16*l +: 16]),
                .write_start_valid(write_start_valid[l]),
                .write_start_entry(write_start_entry[4*l +: 4]),
                .retire_valid(retire_valid[l]),
                .retire_entry(retire_entry[4*l +: 4]),
                .acked_valid(acked_valid[l]),
                .acked_entry(acked_entry[4*l +: 4]),
                .probe_valid(lane_probe_valid[l]),
                .probe_region(lane_probe_region[16*l +: 16]),
                .probe_grant(lane_probe_grant[l]),
                .probe_result_valid(probe_result_valid && probe_result_lane == l),
                .probe_hit(probe_result_hit),
                .probe_state(probe_state),
                .probe_variant(probe_variant),
                .probe_first_block(probe_first_block),
                .probe_last_block(probe_last_block),
                .commit_valid(lane_commit_valid[l]),
                .commit_select(commit_select[l]),
                .commit_entry(lane_commit_entry[4*l +: 4]),
                .commit_region(lane_commit_region[16*l +: 16]),
                .commit_latency(lane_commit_latency[16*l +: 16]),
                .commit_data(lane_commit_data[256*l +: 256]),
                .commit_grant(lane_commit_grant[l]),
                .xlat_request(lane_xlat_request[l]),
                .xlat_index(lane_xlat_index[18*l +: 18]),
                .xlat_mask(lane_xlat_mask[4*l +: 4]),
                .xlat_variant(lane_xlat_variant[8*l +: 8]),
                .xlat_frames(lane_xlat_frames[144*l +: 144]),
                .xlat_grant(lane_xlat_grant[l]),
                .read_cmd_valid(read_cmd_valid[l]),
                .read_cmd_ready(read_cmd_ready[l]),
                .read_cmd_address(read_cmd_address[21*l +: 21]),
                .read_cmd_bursts(read_cmd_bursts[2*l +: 2]),
                .read_valid(read_valid[l]),
                .read_data(read_data[64*l +: 64]),
                .read_last(read_last[l]),
                .write_cmd_valid(write_cmd_valid[l]),
                .write_cmd_ready(write_cmd_ready[l]),
                .write_cmd_address(write_cmd_address[21*l +: 21]),
                .write_valid(write_valid[l]),
                .write_ready(write_ready[l]),
                .write_data(write_data[64*l +: 64]),
                .write_ack(write_ack[l]),
                .completion_valid(lane_completion_valid[l]),
                .completion_select(completion_select[l]),
                .completion_data(lane_completion_data[128*l +: 128]),
                .completion_ready(lane_completion_ready[l])
            );
        end
    endgenerate

    // tracker queries, round robin, straight into the tracker's query register
    reg [1:0] query_pointer;
    reg [1:0] query_pick;
    reg query_found;
    always @(*) begin : query_select
        integer i;
        reg [1:0] candidate;
        query_pick = 2'd0;
        query_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = query_pointer + i[1:0];
            if (lane_query_request[candidate]) begin
                query_pick = candidate;
                query_found = 1'b1;
            end
        end
        lane_query_grant = query_found ? 4'b1 << query_pick : 4'b0;
    end
    assign query_valid = query_found;
    assign query_lane = query_pick;
    assign query_entry = lane_query_entry[4*query_pick +: 4];

    // probes, round robin into one register that the descriptor cache serves
    reg [1:0] probe_pointer;
    reg probe_held;
    reg [1:0] probe_held_lane;
    reg [15:0] probe_held_region;
    reg [1:0] probe_pick;
    reg probe_found;
    always @(*) begin : probe_select
        integer i;
        reg [1:0] candidate;
        probe_pick = 2'd0;
        probe_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = probe_pointer + i[1:0];
            if (lane_probe_valid[candidate]) begin
                probe_pick = candidate;
                probe_found = 1'b1;
            end
        end
        lane_probe_grant = probe_found && !probe_held ? 4'b1 << probe_pick : 4'b0;
    end
    assign probe_valid = probe_held;
    assign probe_lane = probe_held_lane;
    assign probe_region = probe_held_region;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            query_pointer <= 2'd0;
            probe_pointer <= 2'd0;
            probe_held <= 1'b0;
        end else begin
            if (query_found)
                query_pointer <= query_pick + 2'd1;
            if (!probe_held && probe_found) begin
                probe_held <= 1'b1;
                probe_pointer <= probe_pick + 2'd1;
            end else if (probe_grant) begin
                probe_held <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!probe_held) begin
            probe_held_lane <= probe_pick;
            probe_held_region <= lane_probe_region[16*probe_pick +: 16];
        end
    end

    // translation writes go straight from the chosen lane's page-list buffer into a two-entry
    // queue. A lane is granted only while an entry is free, so the grant never depends on the
    // cache in the same cycle.
    reg [1:0] xlat_pointer;
    reg [1:0] xlat_pick;
    reg xlat_found;
    reg [1:0] queue_valid;
    reg queue_write, queue_read;
    (* ram_style = "logic" *)
    reg [1:0] queue_lane [0:1];
    (* ram_style = "logic" *)
    reg [173:0] queue_data [0:1];
    wire queue_space = !(queue_valid[0] && queue_valid[1]);
    always @(*) begin : xlat_select
        integer i;
        reg [1:0] candidate;
        xlat_pick = 2'd0;
        xlat_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = xlat_pointer + i[1:0];
            if (lane_xlat_request[candidate]) begin
                xlat_pick = candidate;
                xlat_found = 1'b1;
            end
        end
        lane_xlat_grant = xlat_found && queue_space ? 4'b1 << xlat_pick : 4'b0;
    end

    reg [173:0] xlat_taken;
    always @(*) begin : xlat_merge
        integer i;
        xlat_taken = 174'd0;
        for (i = 0; i < 4; i = i + 1)
            if (lane_xlat_grant[i])
                xlat_taken = xlat_taken | {lane_xlat_index[18*i +: 18], lane_xlat_mask[4*i +: 4],
                                           lane_xlat_variant[8*i +: 8], lane_xlat_frames[144*i +: 144]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xlat_pointer <= 2'd0;
            queue_valid <= 2'b00;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
        end else begin
            if (|lane_xlat_grant) begin
                xlat_pointer <= xlat_pick + 2'd1;
                queue_write <= !queue_write;
            end
            if (xlat_write_grant) begin
                queue_read <= !queue_read;
            end
            if (|lane_xlat_grant)
                queue_valid[queue_write] <= 1'b1;
            if (xlat_write_grant)
                queue_valid[queue_read] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (|lane_xlat_grant) begin
            queue_lane[queue_write] <= xlat_pick;
            queue_data[queue_write] <= xlat_taken;
        end
    end

    wire [173:0] queue_head = queue_data[queue_read];
    wire [143:0] queue_frames = queue_head[143:0];
    wire [7:0] queue_variant = queue_head[151:144];
    assign xlat_write_valid = queue_valid[queue_read];
    assign {xlat_write_index, xlat_write_mask} = queue_head[173:152];
    assign xlat_write_data = {16'd0, queue_frames[143:108], 4'd0, queue_variant,
                              16'd0, queue_frames[107:72], 4'd0, queue_variant,
                              16'd0, queue_frames[71:36], 4'd0, queue_variant,
                              16'd0, queue_frames[35:0], 4'd0, queue_variant};

    // lanes whose translation writes have not all reached the cache
    reg [3:0] xlat_pending;
    always @(*) begin : pending_lanes
        integer k;
        xlat_pending = 4'd0;
        for (k = 0; k < 2; k = k + 1)
            if (queue_valid[k])
                xlat_pending[queue_lane[k]] = 1'b1;
    end

    // commits share the descriptor write port with refill installs. A lane commits only once
    // its translation writes have reached the cache. The lane is chosen a cycle ahead, and in that
    // cycle the cache reserves the next one, so the grant comes from a register on
    // both sides. The chosen lane drives its commit fields only when chosen; its region is kept
    // here from the choice.
    reg [1:0] commit_pointer;
    reg pick_valid;
    reg [1:0] pick_lane;
    reg [15:0] pick_region;
    // the chosen lane was ready when chosen and cannot gain a group while it offers its commit
    wire [3:0] commit_ready = lane_commit_valid & ~xlat_pending;
    wire commit_go = pick_valid;
    assign lane_commit_grant = commit_go && commit_grant ? 4'b1 << pick_lane : 4'b0;

    reg [3:0] commit_next;
    reg commit_found;
    reg [1:0] commit_lane;
    always @(*) begin : commit_select_next
        integer i;
        reg [1:0] candidate;
        // the lane chosen now is never chosen again for the next cycle: it commits, or it is held
        commit_next = commit_ready & ~(commit_go ? 4'b1 << pick_lane : 4'b0);
        commit_found = 1'b0;
        commit_lane = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = commit_pointer + i[1:0];
            if (commit_next[candidate]) begin
                commit_found = 1'b1;
                commit_lane = candidate;
            end
        end
    end

    // the commit presented next cycle: the one held, or the one chosen now
    wire commit_hold = commit_go && !commit_grant;
    wire [15:0] commit_found_region = lane_commit_region[16*commit_lane +: 16];
    assign commit_next_valid = commit_hold || commit_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pointer <= 2'd0;
            pick_valid <= 1'b0;
            pick_lane <= 2'd0;
            commit_select <= 4'd0;
        end else begin
            if (|lane_commit_grant)
                commit_pointer <= pick_lane + 2'd1;
            if (!commit_hold) begin
                pick_valid <= commit_found;
                pick_lane <= commit_lane;
                commit_select <= commit_found ? 4'b1 << commit_lane : 4'd0;
            end
        end
    end

    always @(posedge clk)
        if (!commit_hold)
            pick_region <= commit_found_region;

    // only the chosen lane drives its commit fields
    assign commit_valid = commit_go;
    assign commit_entry = lane_commit_entry[3:0] | lane_commit_entry[7:4] |
                          lane_commit_entry[11:8] | lane_commit_entry[15:12];
    assign commit_region = pick_region;
    assign commit_data = lane_commit_data[255:0] | lane_commit_data[511:256] |
                         lane_commit_data[767:512] | lane_commit_data[1023:768];
    wire [15:0] commit_latency = lane_commit_latency[15:0] | lane_commit_latency[31:16] |
                                 lane_commit_latency[47:32] | lane_commit_latency[63:48];

    // completions, round robin over lanes. The lane on offer is registered and only it drives its
    // record, which stays offered until taken because the host port copies it a word a cycle.
    reg [1:0] completion_pointer;
    reg completion_offer;
    reg [1:0] completion_lane;
    reg [1:0] completion_pick;
    reg completion_found;
    always @(*) begin : completion_choice
        integer i;
        reg [1:0] candidate;
        completion_pick = 2'd0;
        completion_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = completion_pointer + i[1:0];
            if (lane_completion_valid[candidate]) begin
                completion_pick = candidate;
                completion_found = 1'b1;
            end
        end
        lane_completion_ready = completion_offer && completion_ready ? 4'b1 << completion_lane : 4'd0;
    end
    assign completion_valid = completion_offer;
    assign completion_data = lane_completion_data[127:0] | lane_completion_data[255:128] |
                             lane_completion_data[383:256] | lane_completion_data[511:384];
    wire completion_fire = completion_valid && completion_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            completion_pointer <= 2'd0;
            completion_offer <= 1'b0;
            completion_lane <= 2'd0;
            completion_select <= 4'd0;
        end else if (!completion_offer) begin
            completion_offer <= completion_found;
            completion_lane <= completion_pick;
            completion_select <= completion_found ? 4'b1 << completion_pick : 4'd0;
            if (completion_found)
                completion_pointer <= completion_pick + 2'd1;
        end else if (completion_ready) begin
            completion_offer <= 1'b0;
            completion_select <= 4'd0;
        end
    end

    // decisions for the trace and the visibility register, one a cycle. A commit is reported in
    // its grant cycle, known here from the grant; a refusal waits in its lane until reported.
    wire commit_now = |lane_commit_grant;
    reg [1:0] decision_pointer;
    reg [1:0] refusal_lane;
    reg refusal_found;
    always @(*) begin : decision_select
        integer i;
        reg [1:0] candidate;
        refusal_lane = 2'd0;
        refusal_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = decision_pointer + i[1:0];
            if (lane_refusal[candidate]) begin
                refusal_lane = candidate;
                refusal_found = 1'b1;
            end
        end
    end

    assign lane_refusal_taken = !commit_now && refusal_found ? 4'b1 << refusal_lane : 4'b0;
    wire [1:0] decision_lane = commit_now ? pick_lane : refusal_lane;
    assign probe_decision = commit_now || refusal_found;
    assign probe_decision_commit = commit_now;
    assign probe_decision_region = commit_now ? commit_region : lane_refusal_region[16*refusal_lane +: 16];
    wire [15:0] probe_decision_latency = commit_now ? commit_latency : lane_refusal_latency[16*refusal_lane +: 16];
    assign trigger_commit_valid = commit_now;
    assign trigger_commit_region = commit_region;
    assign trigger_refusal = probe_decision && !commit_now;

    // queue and slot of the decision, for the testbench only
    assign probe_decision_queue = decision_queue[8*decision_lane +: 8];
    assign probe_decision_slot = decision_slot[16*decision_lane +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decision_pointer <= 2'd0;
        else if (|lane_refusal_taken)
            decision_pointer <= refusal_lane + 2'd1;
    end

    // event pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_registered <= 1'b0;
            stat_invalidated <= 1'b0;
            stat_refused <= 1'b0;
            visibility_latency_valid <= 1'b0;
        end else begin
            stat_registered <= completion_fire && completion_data[7:0] == 8'h00 && completion_data[15:8] == 8'h01;
            stat_invalidated <= completion_fire && completion_data[7:0] == 8'h00 && completion_data[15:8] == 8'h02;
            stat_refused <= completion_fire && completion_data[7:0] != 8'h00;
            visibility_latency_valid <= probe_decision && probe_decision_commit;
        end
    end

    always @(posedge clk)
        if (probe_decision && probe_decision_commit)
            visibility_latency <= probe_decision_latency;

    // trace record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_front <= 96'd0;
        end else begin
            trace_front[0] <= probe_fetch_issue;
            trace_front[8:1] <= probe_fetch_queue;
            trace_front[24:9] <= probe_fetch_slot;
            trace_front[25] <= dispatch_valid != 4'd0;
            trace_front[27:26] <= {dispatch_valid[3] | dispatch_valid[2], dispatch_valid[3] | dispatch_valid[1]};
            trace_front[31:28] <= dispatch_entry;
            trace_front[35:32] <= write_start_valid;
            trace_front[39:36] <= lane_commit_grant;
            trace_front[43:40] <= retire_valid;
            trace_front[47:44] <= state_known_valid;
            trace_front[48] <= probe_decision;
            trace_front[49] <= probe_decision_commit;
            trace_front[51:50] <= decision_lane;
            trace_front[67:52] <= probe_decision_region;
            trace_front[83:68] <= probe_decision_latency;
            trace_front[84] <= completion_fire;
            trace_front[92:85] <= completion_data[7:0];
            trace_front[93] <= alloc_valid && !alloc_ready;
            trace_front[94] <= |lane_xlat_grant;
            trace_front[95] <= |lane_probe_grant;
        end
    end

endmodule
