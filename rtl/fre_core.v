module fre_core #(
    parameter SDRAM_READ_LATENCY = 5,
    parameter BRIDGE_INPUT_LATENCY = 1
) (
    input clk,
    input rst_n,
    input sdr_clk,
    input sdr_rst_n,
    input brg_clk,
    input brg_rst_n,
    output sdram_cke,
    output sdram_cs_n,
    output sdram_ras_n,
    output sdram_cas_n,
    output sdram_we_n,
    output [1:0] sdram_ba,
    output [12:0] sdram_address,
    output [3:0] sdram_dqm,
    output [31:0] sdram_dq_out,
    output sdram_dq_enable,
    input [31:0] sdram_dq_in,
    output [31:0] bridge_data_out,
    output [3:0] bridge_be_out,
    output bridge_data_enable,
    input [31:0] bridge_data_in,
    input [3:0] bridge_be_in,
    input bridge_rxf_n,
    input bridge_txe_n,
    output bridge_rd_n,
    output bridge_wr_n,
    output bridge_oe_n,
    input bridge_alive,
    output sdram_idle,
    output [3:0] status_led
);

    wire reg_tick;

    // testbench probes, read by hierarchical name only
    /* verilator lint_off UNUSEDSIGNAL */
    wire probe_decision;
    wire probe_decision_commit;
    wire [7:0] probe_decision_queue;
    wire [15:0] probe_decision_region;
    wire [15:0] probe_decision_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] alloc_entry;
    wire alloc_older_same_region;
    wire query_valid;
    wire [1:0] query_lane;
    wire [3:0] query_entry;
    wire answer_valid;
    wire [1:0] answer_lane;
    wire answer_write_ok;
    wire answer_stream_ok;
    wire answer_older_same;
    wire answer_state;
    wire [7:0] answer_variant;
    wire [15:0] answer_first_block;
    wire [15:0] answer_last_block;
    wire [3:0] acked_valid;
    wire [15:0] acked_entry;
    wire probe_valid;
    wire [1:0] probe_lane;
    wire [15:0] probe_region;
    wire probe_grant;
    wire probe_result_valid;
    wire [1:0] probe_result_lane;
    wire probe_result_hit;
    wire [255:0] probe_result_data;
    wire commit_valid;
    wire [3:0] commit_entry;
    wire [15:0] commit_region;
    wire [255:0] commit_data;
    wire commit_grant;
    wire commit_next_valid;
    wire xlat_write_valid;
    wire [19:2] xlat_write_index;
    wire [3:0] xlat_write_mask;
    wire [255:0] xlat_write_data;
    wire xlat_write_grant;
    wire [15:0] alloc_first_block;
    wire [15:0] alloc_last_block;
    wire alloc_op;
    wire alloc_range_known;
    wire alloc_ready;
    wire [15:0] alloc_region;
    wire alloc_valid;
    wire [7:0] alloc_variant;
    wire cache_ready;
    wire [25:5] command_address;
    wire [1:0] command_bursts;
    wire [255:0] command_data;
    wire command_present;
    wire command_ready;
    wire command_valid;
    wire command_write;
    wire [127:0] completion_data;
    wire completion_ready;
    wire completion_reserve;
    wire completion_slot_free;
    wire completion_valid;
    wire controller_idle;
    wire [15:0] doorbell_producer;
    wire [7:0] doorbell_queue;
    wire doorbell_valid;
    wire [31:0] down_data;
    wire down_ready;
    wire down_valid;
    wire fetch_ack;
    wire [25:5] fetch_cmd_address;
    wire [1:0] fetch_cmd_bursts;
    wire fetch_cmd_ready;
    wire fetch_cmd_valid;
    wire fetch_cmd_write;
    wire fetch_enable;
    wire [63:0] fetch_read_data;
    wire fetch_read_last;
    wire fetch_read_valid;
    wire [63:0] fetch_write_data;
    wire fetch_write_ready;
    wire fetch_write_valid;
    wire [3:0] generator_enable;
    wire [4*8-1:0] generator_interval;
    wire inject_arm;
    wire inject_done;
    wire [71:0] inject_mask;
    wire [1:0] inject_target;
    wire [127:0] key_write_data;
    wire [5:0] key_write_index;
    wire [1:0] key_write_port;
    wire key_write_valid;
    wire landing_ack;
    wire [25:5] landing_cmd_address;
    wire [1:0] landing_cmd_bursts;
    wire landing_cmd_ready;
    wire landing_cmd_valid;
    wire landing_cmd_write;
    wire [63:0] landing_read_data;
    wire landing_read_last;
    wire landing_read_valid;
    wire [63:0] landing_write_data;
    wire landing_write_ready;
    wire landing_write_valid;
    wire lane0_read_ack;
    wire [25:5] lane0_read_cmd_address;
    wire [1:0] lane0_read_cmd_bursts;
    wire lane0_read_cmd_ready;
    wire lane0_read_cmd_valid;
    wire lane0_read_cmd_write;
    wire [63:0] lane0_read_read_data;
    wire lane0_read_read_last;
    wire lane0_read_read_valid;
    wire [63:0] lane0_read_write_data;
    wire lane0_read_write_ready;
    wire lane0_read_write_valid;
    wire lane0_write_ack;
    wire [25:5] lane0_write_cmd_address;
    wire [1:0] lane0_write_cmd_bursts;
    wire lane0_write_cmd_ready;
    wire lane0_write_cmd_valid;
    wire lane0_write_cmd_write;
    wire [63:0] lane0_write_read_data;
    wire lane0_write_read_last;
    wire lane0_write_read_valid;
    wire [63:0] lane0_write_write_data;
    wire lane0_write_write_ready;
    wire lane0_write_write_valid;
    wire lane1_read_ack;
    wire [25:5] lane1_read_cmd_address;
    wire [1:0] lane1_read_cmd_bursts;
    wire lane1_read_cmd_ready;
    wire lane1_read_cmd_valid;
    wire lane1_read_cmd_write;
    wire [63:0] lane1_read_read_data;
    wire lane1_read_read_last;
    wire lane1_read_read_valid;
    wire [63:0] lane1_read_write_data;
    wire lane1_read_write_ready;
    wire lane1_read_write_valid;
    wire lane1_write_ack;
    wire [25:5] lane1_write_cmd_address;
    wire [1:0] lane1_write_cmd_bursts;
    wire lane1_write_cmd_ready;
    wire lane1_write_cmd_valid;
    wire lane1_write_cmd_write;
    wire [63:0] lane1_write_read_data;
    wire lane1_write_read_last;
    wire lane1_write_read_valid;
    wire [63:0] lane1_write_write_data;
    wire lane1_write_write_ready;
    wire lane1_write_write_valid;
    wire lane2_read_ack;
    wire [25:5] lane2_read_cmd_address;
    wire [1:0] lane2_read_cmd_bursts;
    wire lane2_read_cmd_ready;
    wire lane2_read_cmd_valid;
    wire lane2_read_cmd_write;
    wire [63:0] lane2_read_read_data;
    wire lane2_read_read_last;
    wire lane2_read_read_valid;
    wire [63:0] lane2_read_write_data;
    wire lane2_read_write_ready;
    wire lane2_read_write_valid;
    wire lane2_write_ack;
    wire [25:5] lane2_write_cmd_address;
    wire [1:0] lane2_write_cmd_bursts;
    wire lane2_write_cmd_ready;
    wire lane2_write_cmd_valid;
    wire lane2_write_cmd_write;
    wire [63:0] lane2_write_read_data;
    wire lane2_write_read_last;
    wire lane2_write_read_valid;
    wire [63:0] lane2_write_write_data;
    wire lane2_write_write_ready;
    wire lane2_write_write_valid;
    wire lane3_read_ack;
    wire [25:5] lane3_read_cmd_address;
    wire [1:0] lane3_read_cmd_bursts;
    wire lane3_read_cmd_ready;
    wire lane3_read_cmd_valid;
    wire lane3_read_cmd_write;
    wire [63:0] lane3_read_read_data;
    wire lane3_read_read_last;
    wire lane3_read_read_valid;
    wire [63:0] lane3_read_write_data;
    wire lane3_read_write_ready;
    wire lane3_read_write_valid;
    wire lane3_write_ack;
    wire [25:5] lane3_write_cmd_address;
    wire [1:0] lane3_write_cmd_bursts;
    wire lane3_write_cmd_ready;
    wire lane3_write_cmd_valid;
    wire lane3_write_cmd_write;
    wire [63:0] lane3_write_read_data;
    wire lane3_write_read_last;
    wire lane3_write_read_valid;
    wire [63:0] lane3_write_write_data;
    wire lane3_write_write_ready;
    wire lane3_write_write_valid;
    wire link_rst_n;
    wire link_up;
    wire [25:5] queue_config_base;
    wire queue_config_enable;
    wire [7:0] queue_config_index;
    wire [9:0] queue_config_pd;
    wire [3:0] queue_config_size_log2;
    wire queue_config_write;
    wire [25:5] queue_status_base;
    wire [15:0] queue_status_consumer;
    wire queue_status_enable;
    wire [7:0] queue_status_index;
    wire queue_status_loaded;
    wire [9:0] queue_status_pd;
    wire [15:0] queue_status_producer;
    wire queue_status_refresh;
    wire [3:0] queue_status_size_log2;
    wire queue_ready;
    wire refill_ack;
    wire [25:5] refill_cmd_address;
    wire [1:0] refill_cmd_bursts;
    wire refill_cmd_ready;
    wire refill_cmd_valid;
    wire refill_cmd_write;
    wire [63:0] refill_read_data;
    wire refill_read_last;
    wire refill_read_valid;
    wire [63:0] refill_write_data;
    wire refill_write_ready;
    wire refill_write_valid;
    wire [11:0] reg_address;
    wire reg_done;
    wire [31:0] reg_read_data;
    wire reg_valid;
    wire reg_write;
    wire [31:0] reg_write_data;
    wire [15:0] retire_entry;
    wire [3:0] retire_valid;
    wire sdram_initialized;
    wire [31:0] sdram_read_data;
    wire sdram_read_valid;
    wire sdram_ready;
    wire sdram_write_done;
    wire [2:0] stat_desc_corrected;
    wire stat_desc_refill;
    wire [2:0] stat_desc_uncorrectable;
    wire stat_invalidated;
    wire [3:0] stat_lookup_done;
    wire [3:0] stat_lookup_issued;
    wire stat_refused;
    wire stat_registered;
    wire stat_translation_fault;
    wire [2:0] stat_xlat_corrected;
    wire stat_xlat_refill;
    wire [2:0] stat_xlat_uncorrectable;
    wire [15:0] state_known_entry;
    wire [63:0] state_known_first_block;
    wire [63:0] state_known_last_block;
    wire [3:0] state_known_state;
    wire [3:0] state_known_valid;
    wire [31:0] state_known_variant;
    wire trace_arm;
    wire trace_done;
    wire [95:0] trace_front;
    wire [191:0] trace_lookup;
    wire trace_manual;
    wire [10:0] trace_post;
    wire [10:0] trace_read_address;
    wire [287:0] trace_read_data;
    wire [15:0] trace_region;
    wire [2:0] trace_source;
    wire trace_start;
    wire [10:0] trace_trigger_address;
    wire trace_triggered;
    wire [15:0] trigger_commit_region;
    wire trigger_commit_valid;
    wire trigger_ecc;
    wire trigger_fault;
    wire trigger_refusal;
    wire [31:0] up_data;
    wire [5:0] up_level;
    wire up_ready;
    wire up_valid;
    wire [15:0] visibility_latency;
    wire visibility_latency_valid;
    wire warm_start;
    wire [15:0] write_start_entry;
    wire [3:0] write_start_valid;

    fre_clkdiv register_clock (
        .clk(clk),
        .rst_n(rst_n),
        .tick(reg_tick)
    );

    fre_front front (
        .clk(clk),
        .rst_n(rst_n),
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
        .stat_registered(stat_registered),
        .stat_invalidated(stat_invalidated),
        .stat_refused(stat_refused),
        .visibility_latency_valid(visibility_latency_valid),
        .visibility_latency(visibility_latency),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .completion_slot_free(completion_slot_free),
        .completion_reserve(completion_reserve),
        .completion_valid(completion_valid),
        .completion_data(completion_data),
        .completion_ready(completion_ready),
        .alloc_valid(alloc_valid),
        .alloc_ready(alloc_ready),
        .alloc_entry(alloc_entry),
        .alloc_op(alloc_op),
        .alloc_region(alloc_region),
        .alloc_variant(alloc_variant),
        .alloc_range_known(alloc_range_known),
        .alloc_first_block(alloc_first_block),
        .alloc_last_block(alloc_last_block),
        .alloc_older_same_region(alloc_older_same_region),
        .query_valid(query_valid),
        .query_lane(query_lane),
        .query_entry(query_entry),
        .answer_valid(answer_valid),
        .answer_lane(answer_lane),
        .answer_write_ok(answer_write_ok),
        .answer_stream_ok(answer_stream_ok),
        .answer_older_same(answer_older_same),
        .answer_state(answer_state),
        .answer_variant(answer_variant),
        .answer_first_block(answer_first_block),
        .answer_last_block(answer_last_block),
        .state_known_valid(state_known_valid),
        .state_known_entry(state_known_entry),
        .state_known_state(state_known_state),
        .state_known_variant(state_known_variant),
        .state_known_first_block(state_known_first_block),
        .state_known_last_block(state_known_last_block),
        .write_start_valid(write_start_valid),
        .write_start_entry(write_start_entry),
        .retire_valid(retire_valid),
        .retire_entry(retire_entry),
        .acked_valid(acked_valid),
        .acked_entry(acked_entry),
        .probe_valid(probe_valid),
        .probe_lane(probe_lane),
        .probe_region(probe_region),
        .probe_grant(probe_grant),
        .probe_result_valid(probe_result_valid),
        .probe_result_lane(probe_result_lane),
        .probe_result_hit(probe_result_hit),
        .probe_result_data(probe_result_data),
        .commit_valid(commit_valid),
        .commit_entry(commit_entry),
        .commit_region(commit_region),
        .commit_data(commit_data),
        .commit_grant(commit_grant),
        .commit_next_valid(commit_next_valid),
        .xlat_write_valid(xlat_write_valid),
        .xlat_write_index(xlat_write_index),
        .xlat_write_mask(xlat_write_mask),
        .xlat_write_data(xlat_write_data),
        .xlat_write_grant(xlat_write_grant),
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
        .lane0_read_cmd_valid(lane0_read_cmd_valid),
        .lane0_read_cmd_ready(lane0_read_cmd_ready),
        .lane0_read_cmd_write(lane0_read_cmd_write),
        .lane0_read_cmd_address(lane0_read_cmd_address),
        .lane0_read_cmd_bursts(lane0_read_cmd_bursts),
        .lane0_read_write_valid(lane0_read_write_valid),
        .lane0_read_write_ready(lane0_read_write_ready),
        .lane0_read_write_data(lane0_read_write_data),
        .lane0_read_read_valid(lane0_read_read_valid),
        .lane0_read_read_data(lane0_read_read_data),
        .lane0_read_read_last(lane0_read_read_last),
        .lane0_read_ack(lane0_read_ack),
        .lane1_read_cmd_valid(lane1_read_cmd_valid),
        .lane1_read_cmd_ready(lane1_read_cmd_ready),
        .lane1_read_cmd_write(lane1_read_cmd_write),
        .lane1_read_cmd_address(lane1_read_cmd_address),
        .lane1_read_cmd_bursts(lane1_read_cmd_bursts),
        .lane1_read_write_valid(lane1_read_write_valid),
        .lane1_read_write_ready(lane1_read_write_ready),
        .lane1_read_write_data(lane1_read_write_data),
        .lane1_read_read_valid(lane1_read_read_valid),
        .lane1_read_read_data(lane1_read_read_data),
        .lane1_read_read_last(lane1_read_read_last),
        .lane1_read_ack(lane1_read_ack),
        .lane2_read_cmd_valid(lane2_read_cmd_valid),
        .lane2_read_cmd_ready(lane2_read_cmd_ready),
        .lane2_read_cmd_write(lane2_read_cmd_write),
        .lane2_read_cmd_address(lane2_read_cmd_address),
        .lane2_read_cmd_bursts(lane2_read_cmd_bursts),
        .lane2_read_write_valid(lane2_read_write_valid),
        .lane2_read_write_ready(lane2_read_write_ready),
        .lane2_read_write_data(lane2_read_write_data),
        .lane2_read_read_valid(lane2_read_read_valid),
        .lane2_read_read_data(lane2_read_read_data),
        .lane2_read_read_last(lane2_read_read_last),
        .lane2_read_ack(lane2_read_ack),
        .lane3_read_cmd_valid(lane3_read_cmd_valid),
        .lane3_read_cmd_ready(lane3_read_cmd_ready),
        .lane3_read_cmd_write(lane3_read_cmd_write),
        .lane3_read_cmd_address(lane3_read_cmd_address),
        .lane3_read_cmd_bursts(lane3_read_cmd_bursts),
        .lane3_read_write_valid(lane3_read_write_valid),
        .lane3_read_write_ready(lane3_read_write_ready),
        .lane3_read_write_data(lane3_read_write_data),
        .lane3_read_read_valid(lane3_read_read_valid),
        .lane3_read_read_data(lane3_read_read_data),
        .lane3_read_read_last(lane3_read_read_last),
        .lane3_read_ack(lane3_read_ack),
        .lane0_write_cmd_valid(lane0_write_cmd_valid),
        .lane0_write_cmd_ready(lane0_write_cmd_ready),
        .lane0_write_cmd_write(lane0_write_cmd_write),
        .lane0_write_cmd_address(lane0_write_cmd_address),
        .lane0_write_cmd_bursts(lane0_write_cmd_bursts),
        .lane0_write_write_valid(lane0_write_write_valid),
        .lane0_write_write_ready(lane0_write_write_ready),
        .lane0_write_write_data(lane0_write_write_data),
        .lane0_write_read_valid(lane0_write_read_valid),
        .lane0_write_read_data(lane0_write_read_data),
        .lane0_write_read_last(lane0_write_read_last),
        .lane0_write_ack(lane0_write_ack),
        .lane1_write_cmd_valid(lane1_write_cmd_valid),
        .lane1_write_cmd_ready(lane1_write_cmd_ready),
        .lane1_write_cmd_write(lane1_write_cmd_write),
        .lane1_write_cmd_address(lane1_write_cmd_address),
        .lane1_write_cmd_bursts(lane1_write_cmd_bursts),
        .lane1_write_write_valid(lane1_write_write_valid),
        .lane1_write_write_ready(lane1_write_write_ready),
        .lane1_write_write_data(lane1_write_write_data),
        .lane1_write_read_valid(lane1_write_read_valid),
        .lane1_write_read_data(lane1_write_read_data),
        .lane1_write_read_last(lane1_write_read_last),
        .lane1_write_ack(lane1_write_ack),
        .lane2_write_cmd_valid(lane2_write_cmd_valid),
        .lane2_write_cmd_ready(lane2_write_cmd_ready),
        .lane2_write_cmd_write(lane2_write_cmd_write),
        .lane2_write_cmd_address(lane2_write_cmd_address),
        .lane2_write_cmd_bursts(lane2_write_cmd_bursts),
        .lane2_write_write_valid(lane2_write_write_valid),
        .lane2_write_write_ready(lane2_write_write_ready),
        .lane2_write_write_data(lane2_write_write_data),
        .lane2_write_read_valid(lane2_write_read_valid),
        .lane2_write_read_data(lane2_write_read_data),
        .lane2_write_read_last(lane2_write_read_last),
        .lane2_write_ack(lane2_write_ack),
        .lane3_write_cmd_valid(lane3_write_cmd_valid),
        .lane3_write_cmd_ready(lane3_write_cmd_ready),
        .lane3_write_cmd_write(lane3_write_cmd_write),
        .lane3_write_cmd_address(lane3_write_cmd_address),
        .lane3_write_cmd_bursts(lane3_write_cmd_bursts),
        .lane3_write_write_valid(lane3_write_write_valid),
        .lane3_write_write_ready(lane3_write_write_ready),
        .lane3_write_write_data(lane3_write_write_data),
        .lane3_write_read_valid(lane3_write_read_valid),
        .lane3_write_read_data(lane3_write_read_data),
        .lane3_write_read_last(lane3_write_read_last),
        .lane3_write_ack(lane3_write_ack),
        .probe_decision(probe_decision),
        .probe_decision_queue(probe_decision_queue),
        .probe_decision_slot(probe_decision_slot),
        .probe_decision_region(probe_decision_region),
        .probe_decision_commit(probe_decision_commit),
        .trigger_commit_valid(trigger_commit_valid),
        .trigger_commit_region(trigger_commit_region),
        .trigger_refusal(trigger_refusal),
        .trace_front(trace_front)
    );

    fre_lookup_core lookup (
        .clk(clk),
        .rst_n(rst_n),
        .alloc_valid(alloc_valid),
        .alloc_ready(alloc_ready),
        .alloc_entry(alloc_entry),
        .alloc_op(alloc_op),
        .alloc_region(alloc_region),
        .alloc_variant(alloc_variant),
        .alloc_range_known(alloc_range_known),
        .alloc_first_block(alloc_first_block),
        .alloc_last_block(alloc_last_block),
        .alloc_older_same_region(alloc_older_same_region),
        .query_valid(query_valid),
        .query_lane(query_lane),
        .query_entry(query_entry),
        .answer_valid(answer_valid),
        .answer_lane(answer_lane),
        .answer_write_ok(answer_write_ok),
        .answer_stream_ok(answer_stream_ok),
        .answer_older_same(answer_older_same),
        .answer_state(answer_state),
        .answer_variant(answer_variant),
        .answer_first_block(answer_first_block),
        .answer_last_block(answer_last_block),
        .state_known_valid(state_known_valid),
        .state_known_entry(state_known_entry),
        .state_known_state(state_known_state),
        .state_known_variant(state_known_variant),
        .state_known_first_block(state_known_first_block),
        .state_known_last_block(state_known_last_block),
        .write_start_valid(write_start_valid),
        .write_start_entry(write_start_entry),
        .retire_valid(retire_valid),
        .retire_entry(retire_entry),
        .acked_valid(acked_valid),
        .acked_entry(acked_entry),
        .probe_valid(probe_valid),
        .probe_lane(probe_lane),
        .probe_region(probe_region),
        .probe_grant(probe_grant),
        .probe_result_valid(probe_result_valid),
        .probe_result_lane(probe_result_lane),
        .probe_result_hit(probe_result_hit),
        .probe_result_data(probe_result_data),
        .commit_valid(commit_valid),
        .commit_entry(commit_entry),
        .commit_region(commit_region),
        .commit_data(commit_data),
        .commit_grant(commit_grant),
        .commit_next_valid(commit_next_valid),
        .xlat_write_valid(xlat_write_valid),
        .xlat_write_index(xlat_write_index),
        .xlat_write_mask(xlat_write_mask),
        .xlat_write_data(xlat_write_data),
        .xlat_write_grant(xlat_write_grant),
        .generator_enable(generator_enable),
        .generator_interval(generator_interval),
        .key_write_valid(key_write_valid),
        .key_write_port(key_write_port),
        .key_write_index(key_write_index),
        .key_write_data(key_write_data),
        .inject_arm(inject_arm),
        .inject_target(inject_target),
        .inject_mask(inject_mask),
        .inject_done(inject_done),
        .stat_desc_corrected(stat_desc_corrected),
        .stat_desc_uncorrectable(stat_desc_uncorrectable),
        .stat_xlat_corrected(stat_xlat_corrected),
        .stat_xlat_uncorrectable(stat_xlat_uncorrectable),
        .stat_desc_refill(stat_desc_refill),
        .stat_xlat_refill(stat_xlat_refill),
        .stat_translation_fault(stat_translation_fault),
        .stat_lookup_done(stat_lookup_done),
        .stat_lookup_issued(stat_lookup_issued),
        .cache_ready(cache_ready),
        .refill_cmd_valid(refill_cmd_valid),
        .refill_cmd_ready(refill_cmd_ready),
        .refill_cmd_write(refill_cmd_write),
        .refill_cmd_address(refill_cmd_address),
        .refill_cmd_bursts(refill_cmd_bursts),
        .refill_write_valid(refill_write_valid),
        .refill_write_ready(refill_write_ready),
        .refill_write_data(refill_write_data),
        .refill_read_valid(refill_read_valid),
        .refill_read_data(refill_read_data),
        .refill_read_last(refill_read_last),
        .refill_ack(refill_ack),
        .trace_lookup(trace_lookup),
        .trigger_ecc(trigger_ecc),
        .trigger_fault(trigger_fault)
    );

    fre_dma dma (
        .clk(clk),
        .rst_n(rst_n),
        .sdr_clk(sdr_clk),
        .sdr_rst_n(sdr_rst_n),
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
        .lane0_read_cmd_valid(lane0_read_cmd_valid),
        .lane0_read_cmd_ready(lane0_read_cmd_ready),
        .lane0_read_cmd_write(lane0_read_cmd_write),
        .lane0_read_cmd_address(lane0_read_cmd_address),
        .lane0_read_cmd_bursts(lane0_read_cmd_bursts),
        .lane0_read_write_valid(lane0_read_write_valid),
        .lane0_read_write_ready(lane0_read_write_ready),
        .lane0_read_write_data(lane0_read_write_data),
        .lane0_read_read_valid(lane0_read_read_valid),
        .lane0_read_read_data(lane0_read_read_data),
        .lane0_read_read_last(lane0_read_read_last),
        .lane0_read_ack(lane0_read_ack),
        .lane1_read_cmd_valid(lane1_read_cmd_valid),
        .lane1_read_cmd_ready(lane1_read_cmd_ready),
        .lane1_read_cmd_write(lane1_read_cmd_write),
        .lane1_read_cmd_address(lane1_read_cmd_address),
        .lane1_read_cmd_bursts(lane1_read_cmd_bursts),
        .lane1_read_write_valid(lane1_read_write_valid),
        .lane1_read_write_ready(lane1_read_write_ready),
        .lane1_read_write_data(lane1_read_write_data),
        .lane1_read_read_valid(lane1_read_read_valid),
        .lane1_read_read_data(lane1_read_read_data),
        .lane1_read_read_last(lane1_read_read_last),
        .lane1_read_ack(lane1_read_ack),
        .lane2_read_cmd_valid(lane2_read_cmd_valid),
        .lane2_read_cmd_ready(lane2_read_cmd_ready),
        .lane2_read_cmd_write(lane2_read_cmd_write),
        .lane2_read_cmd_address(lane2_read_cmd_address),
        .lane2_read_cmd_bursts(lane2_read_cmd_bursts),
        .lane2_read_write_valid(lane2_read_write_valid),
        .lane2_read_write_ready(lane2_read_write_ready),
        .lane2_read_write_data(lane2_read_write_data),
        .lane2_read_read_valid(lane2_read_read_valid),
        .lane2_read_read_data(lane2_read_read_data),
        .lane2_read_read_last(lane2_read_read_last),
        .lane2_read_ack(lane2_read_ack),
        .lane3_read_cmd_valid(lane3_read_cmd_valid),
        .lane3_read_cmd_ready(lane3_read_cmd_ready),
        .lane3_read_cmd_write(lane3_read_cmd_write),
        .lane3_read_cmd_address(lane3_read_cmd_address),
        .lane3_read_cmd_bursts(lane3_read_cmd_bursts),
        .lane3_read_write_valid(lane3_read_write_valid),
        .lane3_read_write_ready(lane3_read_write_ready),
        .lane3_read_write_data(lane3_read_write_data),
        .lane3_read_read_valid(lane3_read_read_valid),
        .lane3_read_read_data(lane3_read_read_data),
        .lane3_read_read_last(lane3_read_read_last),
        .lane3_read_ack(lane3_read_ack),
        .refill_cmd_valid(refill_cmd_valid),
        .refill_cmd_ready(refill_cmd_ready),
        .refill_cmd_write(refill_cmd_write),
        .refill_cmd_address(refill_cmd_address),
        .refill_cmd_bursts(refill_cmd_bursts),
        .refill_write_valid(refill_write_valid),
        .refill_write_ready(refill_write_ready),
        .refill_write_data(refill_write_data),
        .refill_read_valid(refill_read_valid),
        .refill_read_data(refill_read_data),
        .refill_read_last(refill_read_last),
        .refill_ack(refill_ack),
        .lane0_write_cmd_valid(lane0_write_cmd_valid),
        .lane0_write_cmd_ready(lane0_write_cmd_ready),
        .lane0_write_cmd_write(lane0_write_cmd_write),
        .lane0_write_cmd_address(lane0_write_cmd_address),
        .lane0_write_cmd_bursts(lane0_write_cmd_bursts),
        .lane0_write_write_valid(lane0_write_write_valid),
        .lane0_write_write_ready(lane0_write_write_ready),
        .lane0_write_write_data(lane0_write_write_data),
        .lane0_write_read_valid(lane0_write_read_valid),
        .lane0_write_read_data(lane0_write_read_data),
        .lane0_write_read_last(lane0_write_read_last),
        .lane0_write_ack(lane0_write_ack),
        .lane1_write_cmd_valid(lane1_write_cmd_valid),
        .lane1_write_cmd_ready(lane1_write_cmd_ready),
        .lane1_write_cmd_write(lane1_write_cmd_write),
        .lane1_write_cmd_address(lane1_write_cmd_address),
        .lane1_write_cmd_bursts(lane1_write_cmd_bursts),
        .lane1_write_write_valid(lane1_write_write_valid),
        .lane1_write_write_ready(lane1_write_write_ready),
        .lane1_write_write_data(lane1_write_write_data),
        .lane1_write_read_valid(lane1_write_read_valid),
        .lane1_write_read_data(lane1_write_read_data),
        .lane1_write_read_last(lane1_write_read_last),
        .lane1_write_ack(lane1_write_ack),
        .lane2_write_cmd_valid(lane2_write_cmd_valid),
        .lane2_write_cmd_ready(lane2_write_cmd_ready),
        .lane2_write_cmd_write(lane2_write_cmd_write),
        .lane2_write_cmd_address(lane2_write_cmd_address),
        .lane2_write_cmd_bursts(lane2_write_cmd_bursts),
        .lane2_write_write_valid(lane2_write_write_valid),
        .lane2_write_write_ready(lane2_write_write_ready),
        .lane2_write_write_data(lane2_write_write_data),
        .lane2_write_read_valid(lane2_write_read_valid),
        .lane2_write_read_data(lane2_write_read_data),
        .lane2_write_read_last(lane2_write_read_last),
        .lane2_write_ack(lane2_write_ack),
        .lane3_write_cmd_valid(lane3_write_cmd_valid),
        .lane3_write_cmd_ready(lane3_write_cmd_ready),
        .lane3_write_cmd_write(lane3_write_cmd_write),
        .lane3_write_cmd_address(lane3_write_cmd_address),
        .lane3_write_cmd_bursts(lane3_write_cmd_bursts),
        .lane3_write_write_valid(lane3_write_write_valid),
        .lane3_write_write_ready(lane3_write_write_ready),
        .lane3_write_write_data(lane3_write_write_data),
        .lane3_write_read_valid(lane3_write_read_valid),
        .lane3_write_read_data(lane3_write_read_data),
        .lane3_write_read_last(lane3_write_read_last),
        .lane3_write_ack(lane3_write_ack),
        .landing_cmd_valid(landing_cmd_valid),
        .landing_cmd_ready(landing_cmd_ready),
        .landing_cmd_write(landing_cmd_write),
        .landing_cmd_address(landing_cmd_address),
        .landing_cmd_bursts(landing_cmd_bursts),
        .landing_write_valid(landing_write_valid),
        .landing_write_ready(landing_write_ready),
        .landing_write_data(landing_write_data),
        .landing_read_valid(landing_read_valid),
        .landing_read_data(landing_read_data),
        .landing_read_last(landing_read_last),
        .landing_ack(landing_ack),
        .sdram_ready(sdram_ready),
        .sdram_idle(sdram_idle),
        .warm_start(warm_start),
        .initialized(sdram_initialized),
        .controller_idle(controller_idle),
        .command_present(command_present),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_write(command_write),
        .command_address(command_address),
        .command_bursts(command_bursts),
        .command_data(command_data),
        .read_valid(sdram_read_valid),
        .read_data(sdram_read_data),
        .write_done(sdram_write_done)
    );

    fre_sdram_ctrl #(
        .SDRAM_READ_LATENCY(SDRAM_READ_LATENCY)
    ) sdram (
        .sdr_clk(sdr_clk),
        .sdr_rst_n(sdr_rst_n),
        .warm_start(warm_start),
        .initialized(sdram_initialized),
        .idle(controller_idle),
        .command_present(command_present),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_write(command_write),
        .command_address(command_address),
        .command_bursts(command_bursts),
        .command_data(command_data),
        .read_valid(sdram_read_valid),
        .read_data(sdram_read_data),
        .write_done(sdram_write_done),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_address(sdram_address),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_enable(sdram_dq_enable),
        .sdram_dq_in(sdram_dq_in)
    );

    fre_host_port host (
        .clk(clk),
        .rst_n(rst_n),
        .reg_tick(reg_tick),
        .brg_rst_n(brg_rst_n),
        .bridge_alive(bridge_alive),
        .link_rst_n(link_rst_n),
        .link_up(link_up),
        .down_valid(down_valid),
        .down_ready(down_ready),
        .down_data(down_data),
        .up_valid(up_valid),
        .up_ready(up_ready),
        .up_data(up_data),
        .up_level(up_level),
        .landing_cmd_valid(landing_cmd_valid),
        .landing_cmd_ready(landing_cmd_ready),
        .landing_cmd_write(landing_cmd_write),
        .landing_cmd_address(landing_cmd_address),
        .landing_cmd_bursts(landing_cmd_bursts),
        .landing_write_valid(landing_write_valid),
        .landing_write_ready(landing_write_ready),
        .landing_write_data(landing_write_data),
        .landing_read_valid(landing_read_valid),
        .landing_read_data(landing_read_data),
        .landing_read_last(landing_read_last),
        .landing_ack(landing_ack),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .completion_slot_free(completion_slot_free),
        .completion_reserve(completion_reserve),
        .completion_valid(completion_valid),
        .completion_data(completion_data),
        .completion_ready(completion_ready),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_done(reg_done)
    );

    fre_bridge_phy #(.INPUT_LATENCY(BRIDGE_INPUT_LATENCY)) phy (
        .brg_clk(brg_clk),
        .brg_rst_n(brg_rst_n),
        .bridge_data_out(bridge_data_out),
        .bridge_be_out(bridge_be_out),
        .bridge_data_enable(bridge_data_enable),
        .bridge_data_in(bridge_data_in),
        .bridge_be_in(bridge_be_in),
        .bridge_rxf_n(bridge_rxf_n),
        .bridge_txe_n(bridge_txe_n),
        .bridge_rd_n(bridge_rd_n),
        .bridge_wr_n(bridge_wr_n),
        .bridge_oe_n(bridge_oe_n),
        .clk(clk),
        .link_rst_n(link_rst_n),
        .down_valid(down_valid),
        .down_ready(down_ready),
        .down_data(down_data),
        .up_valid(up_valid),
        .up_ready(up_ready),
        .up_data(up_data),
        .up_level(up_level)
    );

    fre_regs regs (
        .clk(clk),
        .rst_n(rst_n),
        .reg_tick(reg_tick),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data(reg_read_data),
        .reg_done(reg_done),
        .cache_ready(cache_ready),
        .sdram_initialized(sdram_ready),
        .link_up(link_up),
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
        .stat_registered(stat_registered),
        .stat_invalidated(stat_invalidated),
        .stat_refused(stat_refused),
        .visibility_latency_valid(visibility_latency_valid),
        .visibility_latency(visibility_latency),
        .generator_enable(generator_enable),
        .generator_interval(generator_interval),
        .key_write_valid(key_write_valid),
        .key_write_port(key_write_port),
        .key_write_index(key_write_index),
        .key_write_data(key_write_data),
        .inject_arm(inject_arm),
        .inject_target(inject_target),
        .inject_mask(inject_mask),
        .inject_done(inject_done),
        .stat_desc_corrected(stat_desc_corrected),
        .stat_desc_uncorrectable(stat_desc_uncorrectable),
        .stat_xlat_corrected(stat_xlat_corrected),
        .stat_xlat_uncorrectable(stat_xlat_uncorrectable),
        .stat_desc_refill(stat_desc_refill),
        .stat_xlat_refill(stat_xlat_refill),
        .stat_translation_fault(stat_translation_fault),
        .stat_lookup_issued(stat_lookup_issued),
        .stat_lookup_done(stat_lookup_done),
        .trace_arm(trace_arm),
        .trace_start(trace_start),
        .trace_manual(trace_manual),
        .trace_source(trace_source),
        .trace_region(trace_region),
        .trace_post(trace_post),
        .trace_read_address(trace_read_address),
        .trace_trigger_address(trace_trigger_address),
        .trace_triggered(trace_triggered),
        .trace_done(trace_done),
        .trace_read_data(trace_read_data)
    );

    fre_trace trace (
        .clk(clk),
        .rst_n(rst_n),
        .trace_record({trace_lookup, trace_front}),
        .trigger_commit_valid(trigger_commit_valid),
        .trigger_commit_region(trigger_commit_region),
        .trigger_ecc(trigger_ecc),
        .trigger_refusal(trigger_refusal),
        .trigger_fault(trigger_fault),
        .trace_arm(trace_arm),
        .trace_start(trace_start),
        .trace_manual(trace_manual),
        .trace_source(trace_source),
        .trace_region(trace_region),
        .trace_post(trace_post),
        .trace_read_address(trace_read_address),
        .trace_read_data(trace_read_data),
        .trace_trigger_address(trace_trigger_address),
        .trace_triggered(trace_triggered),
        .trace_done(trace_done)
    );

    assign status_led = {trace_triggered, link_up, sdram_ready, cache_ready};

endmodule
