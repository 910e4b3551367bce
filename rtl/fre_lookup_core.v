module fre_lookup_core #(
    parameter DESC_LATENCY = 4,
    parameter XLAT_LATENCY = 4
) (
    input              clk,
    input              rst_n,

    input              alloc_valid,
    output             alloc_ready,
    output [3:0]       alloc_entry,
    input              alloc_op,
    input  [15:0]      alloc_region,
    // the variant of an entry never decides an order
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]       alloc_variant,
    /* verilator lint_on UNUSEDSIGNAL */
    input              alloc_range_known,
    input  [15:0]      alloc_first_block,
    input  [15:0]      alloc_last_block,

    output             alloc_older_same_region,

    input              query_valid,
    input  [1:0]       query_lane,
    input  [3:0]       query_entry,
    output             answer_valid,
    output [1:0]       answer_lane,
    output             answer_write_ok,
    output             answer_stream_ok,
    output             answer_older_same,
    output             answer_state,
    output [7:0]       answer_variant,
    output [15:0]      answer_first_block,
    output [15:0]      answer_last_block,

    input  [3:0]       state_known_valid,
    input  [15:0]      state_known_entry,
    input  [3:0]       state_known_state,
    input  [31:0]      state_known_variant,
    input  [63:0]      state_known_first_block,
    input  [63:0]      state_known_last_block,

    input  [3:0]       write_start_valid,
    input  [15:0]      write_start_entry,
    input  [3:0]       retire_valid,
    input  [15:0]      retire_entry,
    input  [3:0]       acked_valid,
    input  [15:0]      acked_entry,

    input              probe_valid,
    input  [1:0]       probe_lane,
    input  [15:0]      probe_region,
    output             probe_grant,
    output             probe_result_valid,
    output [1:0]       probe_result_lane,
    output             probe_result_hit,
    output [255:0]     probe_result_data,

    input              commit_valid,
    input  [3:0]       commit_entry,
    input  [15:0]      commit_region,
    input  [255:0]     commit_data,
    output             commit_grant,
    input              commit_next_valid,

    input              xlat_write_valid,
    input  [19:2]      xlat_write_index,
    input  [3:0]       xlat_write_mask,
    input  [255:0]     xlat_write_data,
    output             xlat_write_grant,

    input  [3:0]       generator_enable,
    input  [31:0]      generator_interval,
    input              key_write_valid,
    input  [1:0]       key_write_port,
    input  [5:0]       key_write_index,
    input  [127:0]     key_write_data,

    input              inject_arm,
    input  [1:0]       inject_target,
    input  [71:0]      inject_mask,
    output             inject_done,

    output [2:0]       stat_desc_corrected,
    output [2:0]       stat_desc_uncorrectable,
    output [2:0]       stat_xlat_corrected,
    output [2:0]       stat_xlat_uncorrectable,
    output             stat_desc_refill,
    output             stat_xlat_refill,
    output reg         stat_translation_fault,
    output [3:0]       stat_lookup_done,
    output [3:0]       stat_lookup_issued,
    output             cache_ready,

    output             refill_cmd_valid,
    input              refill_cmd_ready,
    output             refill_cmd_write,
    output [25:5]      refill_cmd_address,
    output [1:0]       refill_cmd_bursts,
    output             refill_write_valid,
    input              refill_write_ready,
    output [63:0]      refill_write_data,
    input              refill_read_valid,
    input  [63:0]      refill_read_data,
    input              refill_read_last,
    input              refill_ack,

    output [191:0]     trace_lookup,
    output             trigger_ecc,
    output             trigger_fault
);

    genvar g;

    // tracker state seen by the ports and the refill unit
    wire [15:0]  entry_live, entry_writing, entry_committed, entry_starting, entry_register, entry_range_known;
    wire [255:0] entry_region, entry_first_block, entry_last_block;
    wire [15:0]  commit_event, retire_event;

    wire alloc_fire = alloc_valid && alloc_ready;

    fre_tracker tracker (
        .clk(clk),
        .rst_n(rst_n),
        .alloc_valid(alloc_valid),
        .alloc_ready(alloc_ready),
        .alloc_entry(alloc_entry),
        .alloc_op(alloc_op),
        .alloc_region(alloc_region),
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
        .commit_fire(commit_grant),
        .commit_entry(commit_entry),
        .entry_live(entry_live),
        .entry_writing(entry_writing),
        .entry_committed(entry_committed),
        .entry_starting(entry_starting),
        .entry_register(entry_register),
        .entry_range_known(entry_range_known),
        .entry_region(entry_region),
        .entry_first_block(entry_first_block),
        .entry_last_block(entry_last_block),
        .commit_event(commit_event),
        .retire_event(retire_event)
    );

    // descriptor cache ports
    wire [3:0]   desc_read_valid, desc_read_grant;
    wire [63:0]  desc_read_region;
    wire [3:0]   desc_result_valid, desc_result_hit, desc_result_corrected, desc_result_uncorrectable;
    wire [511:0] desc_result_data;
    reg          desc_probe_valid;
    reg  [15:0]  desc_probe_region;
    wire         desc_probe_grant, desc_probe_result_valid, desc_probe_hit;
    wire         desc_probe_corrected, desc_probe_uncorrectable;
    wire [255:0] desc_probe_data;
    reg          desc_write_valid;
    reg  [15:0]  desc_write_region;
    reg  [255:0] desc_write_data;
    wire         desc_write_grant;
    reg          desc_drop_valid;
    reg  [15:0]  desc_drop_region;
    wire         desc_inject_done, xlat_inject_done;
    wire         desc_ready, xlat_ready;
    wire         desc_reserved, probe_drop_next;

    fre_desc_cache #(.READ_LATENCY(DESC_LATENCY)) desc_cache (
        .clk(clk),
        .rst_n(rst_n),
        .read_valid(desc_read_valid),
        .read_region(desc_read_region),
        .read_grant(desc_read_grant),
        .result_valid(desc_result_valid),
        .result_hit(desc_result_hit),
        .result_data(desc_result_data),
        .result_corrected(desc_result_corrected),
        .result_uncorrectable(desc_result_uncorrectable),
        .probe_valid(desc_probe_valid),
        .probe_region(desc_probe_region),
        .probe_grant(desc_probe_grant),
        .probe_result_valid(desc_probe_result_valid),
        .probe_hit(desc_probe_hit),
        .probe_data(desc_probe_data),
        .probe_corrected(desc_probe_corrected),
        .probe_uncorrectable(desc_probe_uncorrectable),
        .write_valid(desc_write_valid),
        .write_region(desc_write_region),
        .write_data(desc_write_data),
        .write_grant(desc_write_grant),
        .drop_valid(desc_drop_valid),
        .drop_region(desc_drop_region),
        .write_commit(commit_valid),
        .reserve_valid(commit_next_valid),
        .drop_next(probe_drop_next),
        .reserved(desc_reserved),
        .inject_arm(inject_arm && !inject_target[0]),
        .inject_valid(inject_target[1]),
        .inject_mask(inject_mask),
        .inject_done(desc_inject_done),
        .ready(desc_ready),
        .stat_corrected(stat_desc_corrected),
        .stat_uncorrectable(stat_desc_uncorrectable)
    );

    // translation cache ports
    wire [3:0]   xlat_read_valid, xlat_read_retry, xlat_read_grant;
    wire [79:0]  xlat_read_index;
    wire [3:0]   xlat_result_valid, xlat_result_hit, xlat_result_corrected, xlat_result_uncorrectable;
    wire [255:0] xlat_result_entry;
    reg          xlat_cache_write_valid;
    reg  [19:2]  xlat_cache_write_index;
    reg  [3:0]   xlat_cache_write_mask;
    reg  [255:0] xlat_cache_write_data;
    wire         xlat_cache_write_grant;
    reg          xlat_drop_valid;
    reg  [19:0]  xlat_drop_index;
    wire         xlat_drop_grant;

    fre_xlat_cache #(.READ_LATENCY(XLAT_LATENCY)) xlat_cache (
        .clk(clk),
        .rst_n(rst_n),
        .read_valid(xlat_read_valid),
        .read_index(xlat_read_index),
        .read_retry(xlat_read_retry),
        .read_grant(xlat_read_grant),
        .result_valid(xlat_result_valid),
        .result_hit(xlat_result_hit),
        .result_entry(xlat_result_entry),
        .result_corrected(xlat_result_corrected),
        .result_uncorrectable(xlat_result_uncorrectable),
        .write_valid(xlat_cache_write_valid),
        .write_index(xlat_cache_write_index),
        .write_mask(xlat_cache_write_mask),
        .write_data(xlat_cache_write_data),
        .write_grant(xlat_cache_write_grant),
        .drop_valid(xlat_drop_valid),
        .drop_index(xlat_drop_index),
        .drop_grant(xlat_drop_grant),
        .inject_arm(inject_arm && inject_target[0]),
        .inject_mask(inject_mask),
        .inject_done(xlat_inject_done),
        .ready(xlat_ready),
        .stat_corrected(stat_xlat_corrected),
        .stat_uncorrectable(stat_xlat_uncorrectable)
    );

    assign inject_done = inject_target[0] ? xlat_inject_done : desc_inject_done;
    assign cache_ready = desc_ready && xlat_ready;

    // refill unit
    wire [3:0]   refill_request_valid, refill_request_kind, refill_request_ready;
    wire [63:0]  refill_request_region;
    wire [79:0]  refill_request_index;
    wire [3:0]   refill_answer_valid, refill_done;
    wire         refill_answer_closed, refill_pin_valid, refill_pin_translation;
    wire [1:0]   refill_answer_slot, refill_pin_slot, refill_pin;
    wire [15:0]  pin_hold;
    wire         desc_install_valid, xlat_install_valid;
    reg          desc_install_grant, xlat_install_grant;
    wire [15:0]  desc_install_region;
    wire [19:2]  xlat_install_index;
    wire [255:0] desc_install_data, xlat_install_data;

    fre_refill refill (
        .clk(clk),
        .rst_n(rst_n),
        .request_valid(refill_request_valid),
        .request_kind(refill_request_kind),
        .request_region(refill_request_region),
        .request_index(refill_request_index),
        .request_ready(refill_request_ready),
        .answer_valid(refill_answer_valid),
        .answer_closed(refill_answer_closed),
        .answer_slot(refill_answer_slot),
        .done(refill_done),
        .pin_valid(refill_pin_valid),
        .pin_slot(refill_pin_slot),
        .pin_index(refill_pin),
        .pin_translation(refill_pin_translation),
        .pin_hold(pin_hold),
        .tracker_live(entry_live),
        .tracker_writing(entry_writing),
        .tracker_committed(entry_committed),
        .tracker_starting(entry_starting),
        .tracker_register(entry_register),
        .tracker_range_known(entry_range_known),
        .tracker_region(entry_region),
        .tracker_first_block(entry_first_block),
        .tracker_last_block(entry_last_block),
        .alloc_fire(alloc_fire),
        .alloc_entry(alloc_entry),
        .alloc_op(alloc_op),
        .alloc_region(alloc_region),
        .alloc_range_known(alloc_range_known),
        .alloc_first_block(alloc_first_block),
        .alloc_last_block(alloc_last_block),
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
        .desc_install_valid(desc_install_valid),
        .desc_install_region(desc_install_region),
        .desc_install_data(desc_install_data),
        .desc_install_grant(desc_install_grant),
        .xlat_install_valid(xlat_install_valid),
        .xlat_install_index(xlat_install_index),
        .xlat_install_data(xlat_install_data),
        .xlat_install_grant(xlat_install_grant),
        .stat_desc_refill(stat_desc_refill),
        .stat_xlat_refill(stat_xlat_refill)
    );

    // lookup ports and their generators
    wire [3:0]  port_desc_drop_valid, port_xlat_drop_valid, fault_event, port_response_valid;
    wire [63:0] port_desc_drop_region;
    wire [79:0] port_xlat_drop_index;
    reg  [3:0]  port_desc_drop_grant, port_xlat_drop_grant;

    generate
        for (g = 0; g < 4; g = g + 1) begin : ports
            localparam [1:0] INDEX = g;
            wire        lookup_valid, lookup_ready;
            wire [7:0]  lookup_tag, lookup_variant;
            wire [15:0] lookup_region, lookup_length;
            wire [9:0]  lookup_pd;
            wire [47:0] lookup_va;
            wire [3:0]  lookup_access;
            wire [7:0]  response_tag;
            // responses leave through the testbench probes, the counters and the trace
            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0]  response_status;
            wire [47:0] response_address;
            wire        ecc_event;
            /* verilator lint_on UNUSEDSIGNAL */

            fre_lookup_gen #(.SEED(32'h1234_5679 * (g + 1))) generator (
                .clk(clk),
                .rst_n(rst_n),
                .enable(generator_enable[g]),
                .interval(generator_interval[8*g +: 8]),
                .key_write_valid(key_write_valid && key_write_port == INDEX),
                .key_write_index(key_write_index),
                .key_write_data(key_write_data),
                .lookup_valid(lookup_valid),
                .lookup_ready(lookup_ready),
                .response_valid(port_response_valid[g]),
                .response_tag(response_tag),
                .lookup_tag(lookup_tag),
                .lookup_region(lookup_region),
                .lookup_variant(lookup_variant),
                .lookup_pd(lookup_pd),
                .lookup_va(lookup_va),
                .lookup_length(lookup_length),
                .lookup_access(lookup_access),
                .issued(stat_lookup_issued[g])
            );

            fre_lookup_port #(.DESC_LATENCY(DESC_LATENCY), .XLAT_LATENCY(XLAT_LATENCY)) port (
                .clk(clk),
                .rst_n(rst_n),
                .cache_ready(cache_ready),
                .lookup_valid(lookup_valid),
                .lookup_ready(lookup_ready),
                .lookup_tag(lookup_tag),
                .lookup_region(lookup_region),
                .lookup_variant(lookup_variant),
                .lookup_pd(lookup_pd),
                .lookup_va(lookup_va),
                .lookup_length(lookup_length),
                .lookup_access(lookup_access),
                .response_valid(port_response_valid[g]),
                .response_tag(response_tag),
                .response_status(response_status),
                .response_address(response_address),
                .desc_read_valid(desc_read_valid[g]),
                .desc_read_region(desc_read_region[16*g +: 16]),
                .desc_read_grant(desc_read_grant[g]),
                .desc_result_valid(desc_result_valid[g]),
                .desc_result_hit(desc_result_hit[g]),
                .desc_result_data(desc_result_data[128*g +: 128]),
                .desc_result_corrected(desc_result_corrected[g]),
                .desc_result_uncorrectable(desc_result_uncorrectable[g]),
                .xlat_read_valid(xlat_read_valid[g]),
                .xlat_read_index(xlat_read_index[20*g +: 20]),
                .xlat_read_retry(xlat_read_retry[g]),
                .xlat_read_grant(xlat_read_grant[g]),
                .xlat_result_valid(xlat_result_valid[g]),
                .xlat_result_hit(xlat_result_hit[g]),
                .xlat_result_entry(xlat_result_entry[64*g +: 64]),
                .xlat_result_corrected(xlat_result_corrected[g]),
                .xlat_result_uncorrectable(xlat_result_uncorrectable[g]),
                .desc_drop_valid(port_desc_drop_valid[g]),
                .desc_drop_region(port_desc_drop_region[16*g +: 16]),
                .desc_drop_grant(port_desc_drop_grant[g]),
                .xlat_drop_valid(port_xlat_drop_valid[g]),
                .xlat_drop_index(port_xlat_drop_index[20*g +: 20]),
                .xlat_drop_grant(port_xlat_drop_grant[g]),
                .refill_request_valid(refill_request_valid[g]),
                .refill_request_kind(refill_request_kind[g]),
                .refill_request_region(refill_request_region[16*g +: 16]),
                .refill_request_index(refill_request_index[20*g +: 20]),
                .refill_request_ready(refill_request_ready[g]),
                .refill_answer_valid(refill_answer_valid[g]),
                .refill_answer_closed(refill_answer_closed),
                .refill_answer_slot(refill_answer_slot),
                .refill_done(refill_done),
                .refill_pin_valid(refill_pin_valid),
                .refill_pin_slot(refill_pin_slot),
                .refill_pin(refill_pin),
                .refill_pin_translation(refill_pin_translation),
                .pin_hold(pin_hold[4*g +: 4]),
                .tracker_live(entry_live),
                .tracker_writing(entry_writing),
                .tracker_committed(entry_committed),
                .tracker_range_known(entry_range_known),
                .tracker_region(entry_region),
                .tracker_first_block(entry_first_block),
                .tracker_last_block(entry_last_block),
                .tracker_commit_event(commit_event),
                .tracker_retire_event(retire_event),
                .fault_event(fault_event[g]),
                .ecc_event(ecc_event),
                .trace(trace_lookup[48*g +: 48])
            );
        end
    endgenerate

    assign stat_lookup_done = port_response_valid;

    // lane probe, presented from the front's register; the lane rides along with the read
    reg [2*DESC_LATENCY-1:0]  probe_owner;
    reg [16*DESC_LATENCY-1:0] probe_owner_region;
    reg                       probe_drop_valid;
    reg [15:0]                probe_drop_region;

    always @(*) begin
        desc_probe_valid  = probe_valid;
        desc_probe_region = probe_region;
    end

    assign probe_grant = desc_probe_grant;

    always @(posedge clk) begin
        probe_owner        <= {probe_owner[0 +: 2*(DESC_LATENCY-1)], probe_lane};
        probe_owner_region <= {probe_owner_region[0 +: 16*(DESC_LATENCY-1)], probe_region};
    end

    assign probe_result_valid = desc_probe_result_valid;
    assign probe_result_lane  = probe_owner[2*(DESC_LATENCY-1) +: 2];
    assign probe_result_hit   = desc_probe_hit;
    assign probe_result_data  = desc_probe_data;

    // descriptor drops, the probe first; a port's drop waits while a commit holds the reservation
    wire [3:0] port_desc_drop_open = desc_reserved ? 4'b0 : port_desc_drop_valid;

    always @(*) begin : desc_drops
        integer p;
        port_desc_drop_grant = 4'b0;
        desc_drop_valid      = probe_drop_valid || |port_desc_drop_open;
        desc_drop_region     = probe_drop_region;
        if (!probe_drop_valid) begin
            for (p = 3; p >= 0; p = p - 1)
                if (port_desc_drop_open[p])
                    desc_drop_region = port_desc_drop_region[16*p +: 16];
            for (p = 0; p < 4; p = p + 1)
                if (port_desc_drop_open[p] && !(|(port_desc_drop_open & ((4'b1 << p) - 4'b1))))
                    port_desc_drop_grant[p] = 1'b1;
        end
    end

    wire probe_drop_now = desc_probe_result_valid && (desc_probe_corrected || desc_probe_uncorrectable);
    assign probe_drop_next = probe_drop_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            probe_drop_valid <= 1'b0;
        else
            probe_drop_valid <= probe_drop_now;
    end

    always @(posedge clk)
        probe_drop_region <= probe_owner_region[16*(DESC_LATENCY-1) +: 16];

    // translation drops
    always @(*) begin : xlat_drops
        integer p;
        port_xlat_drop_grant = 4'b0;
        xlat_drop_valid      = |port_xlat_drop_valid;
        xlat_drop_index      = 20'd0;
        for (p = 3; p >= 0; p = p - 1)
            if (port_xlat_drop_valid[p])
                xlat_drop_index = port_xlat_drop_index[20*p +: 20];
        for (p = 0; p < 4; p = p + 1)
            if (port_xlat_drop_valid[p] && !(|(port_xlat_drop_valid & ((4'b1 << p) - 4'b1))))
                port_xlat_drop_grant[p] = xlat_drop_grant;
    end

    // the front's translation write goes first, a refill install takes the port when it is idle
    always @(*) begin
        xlat_cache_write_valid = xlat_write_valid || xlat_install_valid;
        xlat_cache_write_index = xlat_write_valid ? xlat_write_index : xlat_install_index;
        xlat_cache_write_mask  = xlat_write_valid ? xlat_write_mask : 4'b1111;
        xlat_cache_write_data  = xlat_write_valid ? xlat_write_data : xlat_install_data;
        xlat_install_grant     = !xlat_write_valid && xlat_cache_write_grant;
    end

    assign xlat_write_grant = xlat_write_valid && xlat_cache_write_grant;

    // the front's commit goes first, a refill install takes the port when it is idle
    always @(*) begin
        desc_write_valid   = commit_valid || desc_install_valid;
        desc_write_region  = commit_valid ? commit_region : desc_install_region;
        desc_write_data    = commit_valid ? commit_data : desc_install_data;
        desc_install_grant = !commit_valid && desc_write_grant;
    end

    // a commit is taken exactly when the cycle was reserved, so its grant skips the install arbitration
    assign commit_grant = commit_valid && desc_reserved;

    // fault count, one pulse per fault even when ports fault together
    reg [3:0] fault_owed;
    wire [2:0] fault_now = {2'b0, fault_event[0]} + {2'b0, fault_event[1]} +
                           {2'b0, fault_event[2]} + {2'b0, fault_event[3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fault_owed             <= 4'd0;
            stat_translation_fault <= 1'b0;
        end else begin
            stat_translation_fault <= fault_owed != 4'd0;
            fault_owed <= fault_owed + {1'b0, fault_now} - {3'd0, fault_owed != 4'd0};
        end
    end

    assign trigger_ecc   = |stat_desc_corrected || |stat_desc_uncorrectable ||
                           |stat_xlat_corrected || |stat_xlat_uncorrectable;
    assign trigger_fault = |fault_event;

endmodule
