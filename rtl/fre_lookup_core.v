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

    input  [15:0]      query_entry,
    output [3:0]       query_older_same_region,
    output [3:0]       query_forward_valid,
    output [31:0]      query_forward_variant,
    output [63:0]      query_forward_first_block,
    output [63:0]      query_forward_last_block,
    output [3:0]       query_write_ok,
    output [3:0]       query_descriptor_write_ok,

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

    input  [3:0]       probe_valid,
    input  [63:0]      probe_region,
    output [3:0]       probe_grant,
    output [3:0]       probe_response_valid,
    output [3:0]       probe_hit,
    output [1023:0]    probe_data,

    input  [3:0]       commit_valid,
    input  [15:0]      commit_entry,
    input  [63:0]      commit_region,
    input  [1023:0]    commit_data,
    output [3:0]       commit_grant,

    input  [3:0]       xlat_write_valid,
    input  [71:0]      xlat_write_index,
    input  [15:0]      xlat_write_mask,
    input  [1023:0]    xlat_write_data,
    output [3:0]       xlat_write_grant,

    input  [3:0]       generator_enable,
    input  [31:0]      generator_interval,
    input              key_write_valid,
    input  [1:0]       key_write_port,
    input  [5:0]       key_write_index,
    input  [127:0]     key_write_data,

    input              inject_arm,
    input              inject_target,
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

    integer l;
    genvar g;

    // tracker state seen by the ports and the refill unit
    wire [15:0]  entry_live, entry_writing, entry_committed, entry_register, entry_range_known;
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
        .query_entry(query_entry),
        .query_older_same_region(query_older_same_region),
        .query_forward_valid(query_forward_valid),
        .query_forward_variant(query_forward_variant),
        .query_forward_first_block(query_forward_first_block),
        .query_forward_last_block(query_forward_last_block),
        .query_write_ok(query_write_ok),
        .query_descriptor_write_ok(query_descriptor_write_ok),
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
        .commit_fire(commit_grant),
        .commit_entry(commit_entry),
        .entry_live(entry_live),
        .entry_writing(entry_writing),
        .entry_committed(entry_committed),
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
        .inject_arm(inject_arm && !inject_target),
        .inject_mask(inject_mask),
        .inject_done(desc_inject_done),
        .ready(desc_ready),
        .stat_corrected(stat_desc_corrected),
        .stat_uncorrectable(stat_desc_uncorrectable)
    );

    // translation cache ports
    wire [3:0]   xlat_read_valid, xlat_read_grant;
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
        .inject_arm(inject_arm && inject_target),
        .inject_mask(inject_mask),
        .inject_done(xlat_inject_done),
        .ready(xlat_ready),
        .stat_corrected(stat_xlat_corrected),
        .stat_uncorrectable(stat_xlat_uncorrectable)
    );

    assign inject_done = inject_target ? xlat_inject_done : desc_inject_done;
    assign cache_ready = desc_ready && xlat_ready;

    // refill unit
    wire [3:0]   refill_request_valid, refill_request_kind, refill_request_ready;
    wire [63:0]  refill_request_region;
    wire [79:0]  refill_request_index;
    wire         refill_done;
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
        .done(refill_done),
        .tracker_live(entry_live),
        .tracker_register(entry_register),
        .tracker_range_known(entry_range_known),
        .tracker_region(entry_region),
        .tracker_first_block(entry_first_block),
        .tracker_last_block(entry_last_block),
        .alloc_fire(alloc_fire),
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
                .refill_done(refill_done),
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

    // probes, one buffered per lane, answered in grant order
    reg [3:0]  probe_buffered;
    reg [63:0] probe_buffer;
    reg [1:0]  probe_pointer;
    reg [1:0]  probe_lane;
    reg        probe_found;
    reg [1:0]  probe_candidate;

    always @(*) begin
        probe_found = 1'b0;
        probe_lane  = 2'd0;
        for (l = 0; l < 4; l = l + 1) begin
            probe_candidate = probe_pointer + l[1:0];
            if (!probe_found && probe_buffered[probe_candidate]) begin
                probe_found = 1'b1;
                probe_lane  = probe_candidate;
            end
        end
        desc_probe_valid  = probe_found;
        desc_probe_region = probe_buffer[16*probe_lane +: 16];
    end

    assign probe_grant = ~probe_buffered;

    reg [2*DESC_LATENCY-1:0]  probe_owner;
    reg [16*DESC_LATENCY-1:0] probe_owner_region;
    reg                       probe_drop_valid;
    reg [15:0]                probe_drop_region;
    wire [1:0]                probe_result_lane   = probe_owner[2*(DESC_LATENCY-1) +: 2];
    wire [15:0]               probe_result_region = probe_owner_region[16*(DESC_LATENCY-1) +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_buffered     <= 4'b0;
            probe_buffer       <= 64'd0;
            probe_pointer      <= 2'd0;
            probe_owner        <= {2*DESC_LATENCY{1'b0}};
            probe_owner_region <= {16*DESC_LATENCY{1'b0}};
        end else begin
            for (l = 0; l < 4; l = l + 1) begin
                if (probe_valid[l] && !probe_buffered[l]) begin
                    probe_buffered[l]        <= 1'b1;
                    probe_buffer[16*l +: 16] <= probe_region[16*l +: 16];
                end
            end
            if (desc_probe_grant) begin
                probe_buffered[probe_lane] <= 1'b0;
                probe_pointer              <= probe_lane + 2'd1;
            end
            probe_owner        <= {probe_owner[0 +: 2*(DESC_LATENCY-1)], probe_lane};
            probe_owner_region <= {probe_owner_region[0 +: 16*(DESC_LATENCY-1)], desc_probe_region};
        end
    end

    assign probe_response_valid = desc_probe_result_valid ? 4'b1 << probe_result_lane : 4'b0;
    assign probe_hit            = desc_probe_hit ? 4'b1111 : 4'b0;
    assign probe_data           = {4{desc_probe_data}};

    // descriptor drops, the probe first
    always @(*) begin
        port_desc_drop_grant = 4'b0;
        desc_drop_valid      = probe_drop_valid || |port_desc_drop_valid;
        desc_drop_region     = probe_drop_region;
        if (!probe_drop_valid) begin
            for (l = 3; l >= 0; l = l - 1)
                if (port_desc_drop_valid[l])
                    desc_drop_region = port_desc_drop_region[16*l +: 16];
            for (l = 0; l < 4; l = l + 1)
                if (port_desc_drop_valid[l] && !(|(port_desc_drop_valid & ((4'b1 << l) - 4'b1))))
                    port_desc_drop_grant[l] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_drop_valid  <= 1'b0;
            probe_drop_region <= 16'd0;
        end else if (desc_probe_result_valid && (desc_probe_corrected || desc_probe_uncorrectable)) begin
            probe_drop_valid  <= 1'b1;
            probe_drop_region <= probe_result_region;
        end else
            probe_drop_valid  <= 1'b0;
    end

    // translation drops
    always @(*) begin
        port_xlat_drop_grant = 4'b0;
        xlat_drop_valid      = |port_xlat_drop_valid;
        xlat_drop_index      = 20'd0;
        for (l = 3; l >= 0; l = l - 1)
            if (port_xlat_drop_valid[l])
                xlat_drop_index = port_xlat_drop_index[20*l +: 20];
        for (l = 0; l < 4; l = l + 1)
            if (port_xlat_drop_valid[l] && !(|(port_xlat_drop_valid & ((4'b1 << l) - 4'b1))))
                port_xlat_drop_grant[l] = xlat_drop_grant;
    end

    // lane translation writes, two buffered per lane
    reg [7:0]    lane_count;
    reg [2*4*278-1:0] lane_buffer;
    reg [1:0]    lane_pointer;
    reg          lane_found;
    reg [1:0]    lane_pick, lane_candidate;
    reg [277:0]  lane_head;
    reg          write_held;
    reg [2:0]    write_source;
    reg [277:0]  write_entry;
    wire         write_load = !write_held || xlat_cache_write_grant;

    assign xlat_write_grant = {lane_count[7:6] != 2'd2, lane_count[5:4] != 2'd2,
                               lane_count[3:2] != 2'd2, lane_count[1:0] != 2'd2};

    always @(*) begin
        lane_found = 1'b0;
        lane_pick  = 2'd0;
        for (l = 0; l < 4; l = l + 1) begin
            lane_candidate = lane_pointer + l[1:0];
            if (!lane_found && lane_count[2*lane_candidate +: 2] != 2'd0) begin
                lane_found = 1'b1;
                lane_pick  = lane_candidate;
            end
        end
        lane_head = {xlat_install_index, 4'b1111, xlat_install_data};
        for (l = 0; l < 4; l = l + 1)
            if (lane_found && lane_pick == l[1:0])
                lane_head = lane_buffer[2*278*l +: 278];
        xlat_cache_write_valid = write_held;
        {xlat_cache_write_index, xlat_cache_write_mask, xlat_cache_write_data} = write_entry;
        xlat_install_grant = write_load && !lane_found;
    end

    wire [3:0] lane_pop = write_load && lane_found ? 4'b1 << lane_pick : 4'b0;

    // the write to the cache leaves a register, the source is freed when loaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_held   <= 1'b0;
            write_source <= 3'd0;
            write_entry  <= 278'd0;
        end else if (write_load) begin
            write_held   <= lane_found || xlat_install_valid;
            write_source <= lane_found ? {1'b0, lane_pick} : 3'd4;
            write_entry  <= lane_head;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_count   <= 8'd0;
            lane_buffer  <= {2*4*278{1'b0}};
            lane_pointer <= 2'd0;
        end else begin
            if (|lane_pop)
                lane_pointer <= lane_pick + 2'd1;
            for (l = 0; l < 4; l = l + 1) begin
                case ({xlat_write_valid[l] && xlat_write_grant[l], lane_pop[l]})
                    2'b10: begin
                        lane_count[2*l +: 2] <= lane_count[2*l +: 2] + 2'd1;
                        if (lane_count[2*l +: 2] == 2'd0)
                            lane_buffer[2*278*l +: 278] <= {xlat_write_index[18*l +: 18], xlat_write_mask[4*l +: 4],
                                                           xlat_write_data[256*l +: 256]};
                        else
                            lane_buffer[2*278*l + 278 +: 278] <= {xlat_write_index[18*l +: 18], xlat_write_mask[4*l +: 4],
                                                                 xlat_write_data[256*l +: 256]};
                    end
                    2'b01: begin
                        lane_count[2*l +: 2] <= lane_count[2*l +: 2] - 2'd1;
                        lane_buffer[2*278*l +: 278] <= lane_buffer[2*278*l + 278 +: 278];
                    end
                    2'b11: begin
                        if (lane_count[2*l +: 2] == 2'd1)
                            lane_buffer[2*278*l +: 278] <= {xlat_write_index[18*l +: 18], xlat_write_mask[4*l +: 4],
                                                           xlat_write_data[256*l +: 256]};
                        else begin
                            lane_buffer[2*278*l +: 278] <= lane_buffer[2*278*l + 278 +: 278];
                            lane_buffer[2*278*l + 278 +: 278] <= {xlat_write_index[18*l +: 18], xlat_write_mask[4*l +: 4],
                                                                 xlat_write_data[256*l +: 256]};
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // commits and refill installs share the descriptor write port; a lane
    // commits only once its buffered translation writes have reached the cache.
    // The lane is chosen a cycle ahead so that the cache sees its request from
    // registered selects; the commit itself still happens in the grant cycle.
    reg [1:0] commit_pointer;
    reg       commit_found;
    reg [1:0] commit_lane, commit_candidate;
    reg [3:0] commit_ready, commit_next;
    reg       pick_valid;
    reg [1:0] pick_lane;
    reg       commit_go;

    always @(*) begin
        for (l = 0; l < 4; l = l + 1)
            commit_ready[l] = commit_valid[l] && lane_count[2*l +: 2] == 2'd0 && !xlat_write_valid[l] &&
                              !(write_held && write_source == {1'b0, l[1:0]});
        commit_go = pick_valid && commit_ready[pick_lane];

        desc_write_valid   = commit_go || desc_install_valid;
        desc_write_region  = desc_install_region;
        desc_write_data    = desc_install_data;
        for (l = 0; l < 4; l = l + 1)
            if (commit_go && pick_lane == l[1:0]) begin
                desc_write_region = commit_region[16*l +: 16];
                desc_write_data   = commit_data[256*l +: 256];
            end
        desc_install_grant = !commit_go && desc_write_grant;

        commit_next = commit_ready & ~(commit_go && desc_write_grant ? 4'b1 << pick_lane : 4'b0);
        commit_found = 1'b0;
        commit_lane  = 2'd0;
        for (l = 0; l < 4; l = l + 1) begin
            commit_candidate = commit_pointer + l[1:0];
            if (!commit_found && commit_next[commit_candidate]) begin
                commit_found = 1'b1;
                commit_lane  = commit_candidate;
            end
        end
    end

    assign commit_grant = commit_go && desc_write_grant ? 4'b1 << pick_lane : 4'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pointer <= 2'd0;
            pick_valid     <= 1'b0;
            pick_lane      <= 2'd0;
        end else begin
            if (|commit_grant)
                commit_pointer <= pick_lane + 2'd1;
            if (!commit_go || desc_write_grant) begin
                pick_valid <= commit_found;
                pick_lane  <= commit_lane;
            end
        end
    end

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
