module fre_lookup_port #(
    parameter DESC_LATENCY = 4,
    parameter XLAT_LATENCY = 4
) (
    input              clk,
    input              rst_n,
    input              cache_ready,

    input              lookup_valid,
    output             lookup_ready,
    input  [7:0]       lookup_tag,
    input  [15:0]      lookup_region,
    input  [7:0]       lookup_variant,
    input  [9:0]       lookup_pd,
    input  [47:0]      lookup_va,
    input  [15:0]      lookup_length,
    input  [3:0]       lookup_access,

    output reg         response_valid,
    output reg [7:0]   response_tag,
    output reg [2:0]   response_status,
    output reg [47:0]  response_address,

    output             desc_read_valid,
    output [15:0]      desc_read_region,
    input              desc_read_grant,
    input              desc_result_valid,
    input              desc_result_hit,
    input  [127:0]     desc_result_data,
    input              desc_result_corrected,
    input              desc_result_uncorrectable,

    output             xlat_read_valid,
    output [19:0]      xlat_read_index,
    input              xlat_read_grant,
    input              xlat_result_valid,
    input              xlat_result_hit,
    // host form, bits 63:48 and 11:8 are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]      xlat_result_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input              xlat_result_corrected,
    input              xlat_result_uncorrectable,

    output reg         desc_drop_valid,
    output reg [15:0]  desc_drop_region,
    input              desc_drop_grant,
    output reg         xlat_drop_valid,
    output reg [19:0]  xlat_drop_index,
    input              xlat_drop_grant,

    output reg         refill_request_valid,
    output             refill_request_kind,
    output [15:0]      refill_request_region,
    output [19:0]      refill_request_index,
    input              refill_request_ready,
    input              refill_done,

    input  [15:0]      tracker_live,
    input  [15:0]      tracker_writing,
    input  [15:0]      tracker_committed,
    input  [15:0]      tracker_range_known,
    input  [255:0]     tracker_region,
    input  [255:0]     tracker_first_block,
    input  [255:0]     tracker_last_block,
    input  [15:0]      tracker_commit_event,
    input  [15:0]      tracker_retire_event,

    output             fault_event,
    output reg         ecc_event,
    output [47:0]      trace
);

    // the stage shifts below need both latencies to be 3 or more
    localparam DL = DESC_LATENCY;
    localparam XL = XLAT_LATENCY;

    // lookup record fields, held in the lookup store for the lookup's whole stay in the port
    // the region travels with the identifier instead
    localparam LW      = 94;
    localparam TAG     = 0;
    localparam VARIANT = 8;
    localparam PD      = 16;
    localparam VA      = 26;
    localparam LENGTH  = 74;
    localparam ACCESS  = 90;

    // outcome after the descriptor stage
    localparam GO            = 2'd0;
    localparam RESPOND       = 2'd1;
    localparam PARK_TRACKER  = 2'd2;
    localparam PARK_REFILL   = 2'd3;

    // event flags carried by each lookup in flight
    localparam SEEN_COMMIT  = 0;
    localparam SEEN_RETIRE  = 1;
    localparam SEEN_REFILL  = 2;
    localparam LEFT_RETIRED = 3;

    genvar e;

    // a below b, from the borrow of a - b, which maps onto one carry chain
    function below;
        input [15:0] a, b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [16:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = {1'b0, a} - {1'b0, b};
            below      = difference[16];
        end
    endfunction

    wire commit_any = |tracker_commit_event;
    wire retire_any = |tracker_retire_event;
    wire [3:0] events_now = {1'b0, refill_done, retire_any, commit_any};

    // at most 16 lookups are in the port, so each owns a store row from acceptance to response
    // and only its identifier and region travel through the queues
    reg  [15:0] in_use;
    reg  [3:0]  free_id;
    always @(*) begin : lowest_free
        integer n;
        free_id = 4'd0;
        for (n = 15; n >= 0; n = n - 1)
            if (!in_use[n])
                free_id = n[3:0];
    end

    // input queue: a head register for a lookup that finds nothing older queued, and up to 15 rows of
    // distributed ram behind the ram's read register, so only the identifiers limit acceptance and
    // the pointers need no wrap bit
    reg  [3:0]  input_write, input_read;
    reg         head_valid, spare_valid;
    reg  [19:0] input_head;
    wire [19:0] input_spare;

    assign lookup_ready = cache_ready && !(&in_use);
    wire   accept       = lookup_valid && lookup_ready;

    wire [LW-1:0] lookup_record = {lookup_access, lookup_length, lookup_va, lookup_pd,
                                   lookup_variant, lookup_tag};

    // replay, the parked lookup picked last
    reg         replay_valid;
    reg  [3:0]  replay_id;
    wire [15:0] replay_region;
    wire        replay_mismatch;

    // issue stage, two entries so that a grant only moves the head
    reg  [1:0]  issue_held;
    reg  [41:0] issue_slots;
    reg         issue_head;

    wire        issue_valid = issue_held[issue_head];
    wire [20:0] issue_entry = issue_head ? issue_slots[21 +: 21] : issue_slots[0 +: 21];
    wire [3:0]  issue_id    = issue_entry[3:0];
    wire [15:0] issue_region = issue_entry[19:4];
    wire        issue_fire  = issue_valid && desc_read_grant;

    // a free slot takes the oldest queued lookup, and a replay that has lost a slot to a new lookup
    // gets the next
    reg         replay_owed;
    wire        input_valid = head_valid || spare_valid;
    wire        issue_space = !(&issue_held);
    wire        issue_into  = issue_held[issue_head] ? !issue_head : issue_head;
    wire        take_replay = issue_space && replay_valid && (!input_valid || replay_owed);
    wire        take_input  = issue_space && input_valid && !take_replay;
    wire [20:0] issue_load  = take_replay ? {replay_mismatch, replay_region, replay_id} :
                              head_valid  ? {1'b0, input_head} : {1'b0, input_spare};

    // the head register is older than the ram, and the issue stage takes the read register directly,
    // so a queue that has backed up into the ram drains and new lookups stop passing through it
    wire take_head   = take_input && head_valid;
    wire take_spare  = take_input && !head_valid;
    wire input_rows  = input_write != input_read;
    wire accept_head = accept && (!head_valid || take_head) && (!spare_valid || take_spare) && !input_rows;
    wire input_push  = accept && !accept_head;
    wire input_pop   = input_rows && (!spare_valid || take_spare);

    fre_ram_sdp #(.WIDTH(20), .DEPTH(16), .ADDR_WIDTH(4)) input_queue (
        .clk(clk),
        .write_enable(input_push),
        .write_address(input_write),
        .write_data({lookup_region, free_id}),
        .read_enable(input_pop),
        .read_address(input_read),
        .read_data(input_spare)
    );

    assign desc_read_valid  = issue_valid;
    assign desc_read_region = issue_region;

    // compares are registered bare and qualified a cycle later, which maps to far fewer LUTs
    wire [15:0] issue_equal;
    generate
        for (e = 0; e < 16; e = e + 1) begin : issue_compare
            assign issue_equal[e] = tracker_region[16*e +: 16] == issue_region;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_write      <= 4'd0;
            input_read       <= 4'd0;
            head_valid       <= 1'b0;
            spare_valid      <= 1'b0;
            replay_owed      <= 1'b0;
            issue_held       <= 2'b0;
            issue_head       <= 1'b0;
        end else begin
            if (input_push)
                input_write <= input_write + 4'd1;
            if (input_pop) begin
                input_read  <= input_read + 4'd1;
                spare_valid <= 1'b1;
            end else if (take_spare)
                spare_valid <= 1'b0;
            head_valid <= (head_valid && !take_head) || accept_head;

            if (take_replay)
                replay_owed <= 1'b0;
            else if (take_input && replay_valid)
                replay_owed <= 1'b1;

            if (issue_fire) begin
                issue_held[issue_head] <= 1'b0;
                issue_head             <= !issue_head;
            end
            if (take_input || take_replay)
                issue_held[issue_into] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept_head)
            input_head <= {lookup_region, free_id};
        if (take_input || take_replay) begin
            if (issue_into)
                issue_slots[21 +: 21] <= issue_load;
            else
                issue_slots[0 +: 21]  <= issue_load;
        end
    end

    // descriptor stages, the result arrives in the last one
    reg  [DL-1:0]    d_valid;
    reg  [4*DL-1:0]  d_id;
    reg  [16*DL-1:0] d_region;
    reg  [DL-1:0]    d_mismatch;
    reg  [16*DL-1:0] d_uncommitted;
    reg  [4*DL-1:0]  d_flags;
    reg  [DL-1:1]    d_park;
    reg  [15:0]      d_equal, d_live, d_writing;

    wire [4*DL-1:0] d_flags_next;
    assign d_flags_next[3:0] = events_now;
    generate
        for (e = 1; e < DL; e = e + 1) begin : d_events
            assign d_flags_next[4*e +: 4] = d_flags[4*(e-1) +: 4] | events_now |
                                            {|(d_uncommitted[16*(e-1) +: 16] & tracker_retire_event), 3'b0};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            d_valid <= {DL{1'b0}};
        else
            d_valid <= {d_valid[DL-2:0], issue_fire};
    end

    // free entries count too, so an entry allocated and committed between the two reads parks the lookup
    always @(posedge clk) begin
        d_id          <= {d_id[4*(DL-1)-1:0], issue_id};
        d_region      <= {d_region[16*(DL-1)-1:0], issue_region};
        d_mismatch    <= {d_mismatch[DL-2:0], issue_entry[20]};
        d_uncommitted <= {d_uncommitted[16*(DL-1)-1:0], ~(tracker_live & tracker_committed)};
        d_flags       <= d_flags_next;
        d_park        <= {d_park[DL-2:1], |(d_equal & d_live & d_writing)};
        d_equal       <= issue_equal;
        d_live        <= tracker_live;
        d_writing     <= tracker_writing;
    end

    // lookup store, written at acceptance and read one cycle before the descriptor result
    wire [LW-1:0] dres_record;

    fre_ram_sdp #(.WIDTH(LW), .DEPTH(16), .ADDR_WIDTH(4)) lookup_store (
        .clk(clk),
        .write_enable(accept),
        .write_address(free_id),
        .write_data(lookup_record),
        .read_enable(d_valid[DL-2]),
        .read_address(d_id[4*(DL-2) +: 4]),
        .read_data(dres_record)
    );

    // descriptor checks
    wire          dres_valid       = d_valid[DL-1];
    wire [3:0]    dres_id          = d_id[4*(DL-1) +: 4];
    wire [15:0]   dres_region      = d_region[16*(DL-1) +: 16];
    wire          dres_mismatch    = d_mismatch[DL-1];
    wire [15:0]   dres_uncommitted = d_uncommitted[16*(DL-1) +: 16];
    wire [3:0]    dres_flags       = d_flags[4*(DL-1) +: 4] | events_now |
                                     {|(dres_uncommitted & tracker_retire_event), 3'b0};

    // the region tag in word 0 is checked by the cache
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word0 = desc_result_data[63:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] word1 = desc_result_data[127:64];

    wire        dres_hit      = desc_result_valid && desc_result_hit;
    wire [2:0]  page_code     = word0[3:1];
    wire [3:0]  granted       = word0[7:4];
    wire [31:0] region_length = word0[63:32];
    wire [47:0] region_start  = word1[47:0];
    wire [15:0] region_block  = word1[63:48];

    wire [47:0] va          = dres_record[VA +: 48];
    wire [15:0] length      = dres_record[LENGTH +: 16];
    wire [48:0] offset      = {1'b0, va} - {1'b0, region_start};
    wire [32:0] offset_end  = {1'b0, offset[31:0]} + {17'b0, length} + {32'b0, length == 16'd0};
    wire        out_of_bounds = offset[48] || |offset[47:32] || offset_end > {1'b0, region_length};

    wire key_bad    = !word0[0] || word0[15:8] != dres_record[VARIANT +: 8];
    wire pd_bad     = word0[31:22] != dres_record[PD +: 10];
    wire access_bad = |(dres_record[ACCESS +: 4] & ~granted);

    // translation index, 16 * block + page within the region
    reg  [8:0]  va_page, start_page;
    always @(*) begin
        va_page    = va[12 +: 9];
        start_page = region_start[12 +: 9];
        case (page_code)
            3'd1: begin va_page = va[13 +: 9]; start_page = region_start[13 +: 9]; end
            3'd2: begin va_page = va[14 +: 9]; start_page = region_start[14 +: 9]; end
            3'd3: begin va_page = va[15 +: 9]; start_page = region_start[15 +: 9]; end
            3'd4: begin va_page = va[16 +: 9]; start_page = region_start[16 +: 9]; end
            3'd5: begin va_page = va[17 +: 9]; start_page = region_start[17 +: 9]; end
            3'd6: begin va_page = va[18 +: 9]; start_page = region_start[18 +: 9]; end
            3'd7: begin va_page = va[19 +: 9]; start_page = region_start[19 +: 9]; end
            default: ;
        endcase
    end
    wire [8:0]  page  = va_page - start_page;
    wire [19:0] index = {region_block, 4'b0} + {11'b0, page};

    reg [1:0] dres_outcome;
    reg [2:0] dres_status;
    always @(*) begin
        dres_status = 3'd0;
        if (d_park[DL-1])
            dres_outcome = PARK_TRACKER;
        else if (!dres_hit)
            dres_outcome = PARK_REFILL;
        else if (key_bad || pd_bad || access_bad || out_of_bounds) begin
            dres_outcome = RESPOND;
            dres_status  = key_bad ? 3'd1 : pd_bad ? 3'd2 : access_bad ? 3'd3 : 3'd4;
        end else
            dres_outcome = GO;
    end

    // translation issue stage, carrying only what the translation result, the response and a
    // refill request use
    localparam CW = 56;
    wire [CW-1:0] dres_carried = {dres_mismatch, dres_record[VA +: 19], dres_record[VARIANT +: 8],
                                  dres_region, dres_record[TAG +: 8], dres_id};

    reg           t0_valid;
    reg [CW-1:0]  t0_carried;
    reg [15:0]    t0_uncommitted;
    reg [3:0]     t0_flags;
    reg [1:0]     t0_outcome;
    reg [2:0]     t0_status;
    reg [19:0]    t0_index;
    reg [2:0]     t0_code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            t0_valid <= 1'b0;
        else
            t0_valid <= dres_valid;
    end

    always @(posedge clk) begin
        t0_carried     <= dres_carried;
        t0_uncommitted <= dres_uncommitted;
        t0_flags       <= dres_flags;
        t0_outcome     <= dres_outcome;
        t0_status      <= dres_status;
        t0_index       <= index;
        t0_code        <= page_code;
    end

    assign xlat_read_valid = t0_valid && t0_outcome == GO;
    assign xlat_read_index = t0_index;

    wire [15:0] t0_region = t0_carried[12 +: 16];
    wire [15:0] t0_block  = t0_index[19:4];
    wire [15:0] t0_equal, t0_below, t0_above;
    generate
        for (e = 0; e < 16; e = e + 1) begin : t0_compare
            assign t0_equal[e] = tracker_region[16*e +: 16] == t0_region;
            assign t0_below[e] = below(t0_block, tracker_first_block[16*e +: 16]);
            assign t0_above[e] = below(tracker_last_block[16*e +: 16], t0_block);
        end
    endgenerate

    // translation stages
    reg  [XL-1:0]    t_valid;
    reg  [CW*XL-1:0] t_carried;
    reg  [4*XL-1:0]  t_flags;
    reg  [2*XL-1:0]  t_outcome;
    reg  [3*XL-1:0]  t_status;
    reg  [20*XL-1:0] t_index;
    reg  [3*XL-1:0]  t_code;
    reg  [XL-1:0]    t_granted;
    reg  [XL-1:1]    t_park, t_region_live;
    reg  [15:0]      t_uncommitted, t_writing, t_committed;
    reg  [15:0]      t_equal, t_below, t_above, t_live, t_known;

    // region or block of a live entry at the translation read
    wire [15:0] t_region_match = t_live & t_equal;
    wire [15:0] t_match        = t_region_match | (t_live & t_known & ~t_below & ~t_above);

    wire [4*XL-1:0] t_flags_next;
    assign t_flags_next[3:0] = t0_flags | events_now | {|(t0_uncommitted & tracker_retire_event), 3'b0};
    generate
        for (e = 1; e < XL; e = e + 1) begin : t_events
            assign t_flags_next[4*e +: 4] = t_flags[4*(e-1) +: 4] | events_now;
        end
    endgenerate

    wire t_park_now = |(t_match & (t_writing | (t_uncommitted & t_committed))) || t_flags[LEFT_RETIRED];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            t_valid <= {XL{1'b0}};
        else
            t_valid <= {t_valid[XL-2:0], t0_valid};
    end

    always @(posedge clk) begin
        t_carried     <= {t_carried[CW*(XL-1)-1:0], t0_carried};
        t_flags       <= t_flags_next;
        t_outcome     <= {t_outcome[2*(XL-1)-1:0], t0_outcome};
        t_status      <= {t_status[3*(XL-1)-1:0], t0_status};
        t_index       <= {t_index[20*(XL-1)-1:0], t0_index};
        t_code        <= {t_code[3*(XL-1)-1:0], t0_code};
        t_granted     <= {t_granted[XL-2:0], xlat_read_grant};
        t_park        <= {t_park[XL-2:1], t_park_now};
        t_region_live <= {t_region_live[XL-2:1], |t_region_match};
        t_uncommitted <= t0_uncommitted;
        t_writing     <= tracker_writing;
        t_committed   <= tracker_committed;
        t_equal       <= t0_equal;
        t_below       <= t0_below;
        t_above       <= t0_above;
        t_live        <= tracker_live;
        t_known       <= tracker_range_known;
    end

    // translation result
    wire          tres_valid    = t_valid[XL-1];
    wire [CW-1:0] tres_carried  = t_carried[CW*(XL-1) +: CW];
    wire [3:0]    tres_id       = tres_carried[3:0];
    wire [7:0]    tres_tag      = tres_carried[4 +: 8];
    wire [15:0]   tres_region   = tres_carried[12 +: 16];
    wire [7:0]    tres_variant  = tres_carried[28 +: 8];
    wire [18:0]   tres_va       = tres_carried[36 +: 19];
    wire          tres_mismatch = tres_carried[CW-1];
    wire [3:0]    tres_flags    = t_flags[4*(XL-1) +: 4] | events_now;
    wire [1:0]    tres_outcome  = t_outcome[2*(XL-1) +: 2];
    wire [19:0]   tres_index    = t_index[20*(XL-1) +: 20];
    wire [2:0]    tres_code     = t_code[3*(XL-1) +: 3];
    wire          tres_granted  = t_granted[XL-1];
    wire          tres_read     = tres_valid && tres_outcome == GO && tres_granted;
    wire          tres_hit      = xlat_result_valid && xlat_result_hit;
    wire          mismatch      = xlat_result_entry[7:0] != tres_variant;

    wire [6:0]  offset_mask = ~(7'h7f << tres_code);
    wire [47:0] address = {xlat_result_entry[47:19],
                           xlat_result_entry[18:12] | (tres_va[18:12] & offset_mask),
                           tres_va[11:0]};

    // final decision
    reg        final_respond, final_park, final_refill, final_woken, final_mismatch, final_kind;
    reg [2:0]  final_status;
    always @(*) begin
        final_respond  = 1'b0;
        final_park     = 1'b0;
        final_refill   = 1'b0;
        final_woken    = 1'b0;
        final_kind     = 1'b0;
        final_mismatch = tres_mismatch;
        final_status   = t_status[3*(XL-1) +: 3];
        if (tres_valid) begin
            case (tres_outcome)
                RESPOND:
                    final_respond = 1'b1;
                PARK_TRACKER: begin
                    final_park  = 1'b1;
                    final_woken = tres_flags[SEEN_COMMIT] || tres_flags[SEEN_RETIRE];
                end
                PARK_REFILL: begin
                    final_park   = 1'b1;
                    final_refill = 1'b1;
                    final_woken  = |tres_flags[SEEN_REFILL:SEEN_COMMIT];
                end
                default: begin
                    if (!tres_granted) begin
                        final_park  = 1'b1;
                        final_woken = 1'b1;
                    end else if (t_park[XL-1]) begin
                        final_park  = 1'b1;
                        final_woken = tres_flags[SEEN_COMMIT] || tres_flags[SEEN_RETIRE];
                    end else if (!tres_hit || (mismatch && !(tres_mismatch && !t_region_live[XL-1]))) begin
                        final_park     = 1'b1;
                        final_refill   = 1'b1;
                        final_kind     = 1'b1;
                        final_woken    = |tres_flags[SEEN_REFILL:SEEN_COMMIT];
                        final_mismatch = tres_mismatch || (tres_hit && mismatch);
                    end else begin
                        final_respond = 1'b1;
                        final_status  = mismatch ? 3'd5 : 3'd0;
                    end
                end
            endcase
        end
    end

    // exit stage
    reg         exit_park, exit_refill, exit_woken, exit_kind, exit_mismatch;
    reg  [3:0]  exit_id, response_id;
    // tag of a lookup leaving the pipeline, read only by the testbench's miss monitor
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [7:0]  exit_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] exit_region;
    reg  [19:2] exit_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid  <= 1'b0;
            response_tag    <= 8'd0;
            response_status <= 3'd0;
            exit_park       <= 1'b0;
        end else begin
            response_valid  <= final_respond;
            exit_park       <= final_park;
            // tag and status are traced, so they change only with a response
            if (final_respond) begin
                response_tag    <= tres_tag;
                response_status <= final_status;
            end
        end
    end

    always @(posedge clk) begin
        response_address <= final_status == 3'd0 ? address : 48'd0;
        response_id      <= tres_id;
        exit_refill      <= final_refill;
        exit_woken       <= final_woken;
        exit_kind        <= final_kind;
        exit_mismatch    <= final_mismatch;
        exit_id          <= tres_id;
        exit_tag         <= tres_tag;
        exit_region      <= tres_region;
        exit_index       <= tres_index[19:2];
    end

    assign fault_event = response_valid && response_status == 3'd5;

    // parked lookups, one flag of each kind per identifier
    reg [15:0] parked, woken, waits_refill, request_pending;
    reg [4:0]  parked_count;

    wire wake_tracker = commit_any || retire_any;
    // a commit also wakes a lookup that waits for a refill, because the commit may have installed its line
    wire wake_refill  = refill_done || retire_any || commit_any;

    // first set bit at or after the pointer, wrapping round
    function [3:0] first_from;
        input [15:0] candidates;
        input [3:0]  pointer;
        reg   [15:0] ahead;
        integer      n;
        begin
            ahead      = candidates & ({16{1'b1}} << pointer);
            first_from = 4'd0;
            for (n = 15; n >= 0; n = n - 1)
                if (candidates[n])
                    first_from = n[3:0];
            for (n = 15; n >= 0; n = n - 1)
                if (ahead[n])
                    first_from = n[3:0];
        end
    endfunction

    // replays take the parked lookups in turn, so none waits for ever
    reg  [3:0]  replay_pointer;
    wire [15:0] replay_candidates = parked & woken & ~request_pending;
    wire [3:0]  replay_pick = first_from(replay_candidates, replay_pointer);
    wire        replay_read = |replay_candidates && (!replay_valid || take_replay);

    // a parked lookup keeps its region and whether it saw a translation mismatch
    fre_ram_sdp #(.WIDTH(17), .DEPTH(16), .ADDR_WIDTH(4)) park_store (
        .clk(clk),
        .write_enable(exit_park),
        .write_address(exit_id),
        .write_data({exit_mismatch, exit_region}),
        .read_enable(replay_read),
        .read_address(replay_pick),
        .read_data({replay_mismatch, replay_region})
    );

    // refill requests leave in the order the lookups parked, one at a time
    reg  [4:0]  request_head, request_tail;
    wire [3:0]  request_id;
    wire        request_fire = refill_request_valid && refill_request_ready;
    wire        request_read = request_head != request_tail && (!refill_request_valid || request_fire);

    // a refill reads a whole line of four translations, so the low two index bits are not kept
    wire [17:0] request_line;

    fre_ram_sdp #(.WIDTH(39), .DEPTH(16), .ADDR_WIDTH(4)) request_queue (
        .clk(clk),
        .write_enable(exit_park && exit_refill),
        .write_address(request_tail[3:0]),
        .write_data({exit_id, exit_kind, exit_region, exit_index[19:2]}),
        .read_enable(request_read),
        .read_address(request_head[3:0]),
        .read_data({request_id, refill_request_kind, refill_request_region, request_line})
    );

    assign refill_request_index = {request_line, 2'b00};

    wire [15:0] exit_bit     = exit_park ? 16'b1 << exit_id : 16'b0;
    wire [15:0] replay_bit   = replay_read ? 16'b1 << replay_pick : 16'b0;
    wire [15:0] fired_bit    = request_fire ? 16'b1 << request_id : 16'b0;
    wire [15:0] accept_bit   = accept ? 16'b1 << free_id : 16'b0;
    wire [15:0] response_bit = response_valid ? 16'b1 << response_id : 16'b0;
    wire [15:0] wake         = parked & ((waits_refill & {16{wake_refill}}) | (~waits_refill & {16{wake_tracker}}));
    wire        exit_awake   = exit_woken || (exit_refill ? wake_refill : wake_tracker);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use               <= 16'b0;
            parked               <= 16'b0;
            woken                <= 16'b0;
            request_pending      <= 16'b0;
            parked_count         <= 5'd0;
            replay_valid         <= 1'b0;
            refill_request_valid <= 1'b0;
            replay_pointer       <= 4'd0;
            request_head         <= 5'd0;
            request_tail         <= 5'd0;
        end else begin
            in_use <= (in_use | accept_bit) & ~response_bit;
            parked <= (parked | exit_bit) & ~replay_bit;
            woken  <= ((woken | wake) & ~replay_bit & ~exit_bit) | (exit_awake ? exit_bit : 16'b0);
            request_pending <= (request_pending & ~fired_bit) | (exit_refill ? exit_bit : 16'b0);
            parked_count <= parked_count + {4'd0, exit_park} - {4'd0, replay_read};

            if (replay_read) begin
                replay_pointer <= replay_pick + 4'd1;
                replay_valid   <= 1'b1;
            end else if (take_replay)
                replay_valid   <= 1'b0;

            if (exit_park && exit_refill)
                request_tail <= request_tail + 5'd1;
            if (request_read) begin
                request_head         <= request_head + 5'd1;
                refill_request_valid <= 1'b1;
            end else if (request_fire)
                refill_request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (replay_read)
            replay_id <= replay_pick;
        if (exit_park)
            waits_refill[exit_id] <= exit_refill;
    end

    // drops, a second drop while one waits is not kept
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_drop_valid <= 1'b0;
            xlat_drop_valid <= 1'b0;
            ecc_event       <= 1'b0;
        end else begin
            if (desc_drop_valid && desc_drop_grant)
                desc_drop_valid <= 1'b0;
            if (dres_valid && (desc_result_corrected || desc_result_uncorrectable) &&
                !(desc_drop_valid && !desc_drop_grant))
                desc_drop_valid <= 1'b1;
            if (xlat_drop_valid && xlat_drop_grant)
                xlat_drop_valid <= 1'b0;
            if (tres_read && (xlat_result_corrected || xlat_result_uncorrectable || (tres_hit && mismatch)) &&
                !(xlat_drop_valid && !xlat_drop_grant))
                xlat_drop_valid <= 1'b1;
            ecc_event <= (dres_valid && (desc_result_corrected || desc_result_uncorrectable)) ||
                         (tres_read && (xlat_result_corrected || xlat_result_uncorrectable));
        end
    end

    always @(posedge clk) begin
        if (!(desc_drop_valid && !desc_drop_grant))
            desc_drop_region <= dres_carried[12 +: 16];
        if (!(xlat_drop_valid && !xlat_drop_grant))
            xlat_drop_index <= tres_index;
    end

    assign trace = {accept, lookup_tag, lookup_region,
                    response_valid, response_tag, response_status,
                    exit_park, replay_read, parked_count, lookup_ready,
                    request_fire, refill_request_valid && refill_request_kind, ecc_event};

endmodule
