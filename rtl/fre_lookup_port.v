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
    output             xlat_read_retry,
    input              xlat_read_grant,
    input              xlat_result_valid,
    input              xlat_result_hit,
    // host form, bits 63:48 and 11:8 are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]      xlat_result_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input              xlat_result_corrected,
    input              xlat_result_uncorrectable,

    output             desc_drop_valid,
    output [15:0]      desc_drop_region,
    input              desc_drop_grant,
    output             xlat_drop_valid,
    output [19:0]      xlat_drop_index,
    input              xlat_drop_grant,

    output reg         refill_request_valid,
    output reg         refill_request_kind,
    output reg [15:0]  refill_request_region,
    output [19:0]      refill_request_index,
    input              refill_request_ready,
    input              refill_answer_valid,
    input              refill_answer_closed,
    input  [1:0]       refill_answer_slot,
    input  [3:0]       refill_done,
    input              refill_pin_valid,
    input  [1:0]       refill_pin_slot,
    input  [1:0]       refill_pin,
    input              refill_pin_translation,
    output [3:0]       pin_hold,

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

    // miss entry states
    localparam FREE    = 3'd0;
    localparam REQUEST = 3'd1;
    localparam ASKED   = 3'd2;
    localparam WAIT    = 3'd3;
    localparam CLOSED  = 3'd4;
    localparam WAKE    = 3'd5;

    // lists of parked lookups: four miss entries, the tracker list and the entry-wait list
    localparam TRACKER_LIST = 4;
    localparam ENTRY_WAIT   = 5;

    // a pin also covers lookups that read the line before its install and leave the pipeline after it
    localparam [4:0] COLLECT = DL + XL + 8;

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

    // a refused entry retires without ever writing, so only a committed entry that retires can have
    // changed what a lookup read between its two stages
    wire [15:0] retired_committed = tracker_retire_event & tracker_committed;
    wire done_any   = |refill_done;
    wire [3:0] events_now = {1'b0, done_any, retire_any, commit_any};

    // identifiers, handed out in order after reset and then as they are freed
    wire        id_available;
    wire [6:0]  free_id;
    reg  [6:0]  response_id;

    assign lookup_ready = cache_ready && id_available;
    wire   accept       = lookup_valid && lookup_ready;

    fre_free_ring #(.WIDTH(7)) identifiers (
        .clk(clk),
        .rst_n(rst_n),
        .available(id_available),
        .value(free_id),
        .take(accept),
        .give(response_valid),
        .given(response_id)
    );

    // input queue: a head register for a lookup that finds nothing older queued, and up to 127 rows
    // of block ram behind the ram's read register, so only the identifiers limit acceptance and the
    // pointers need no wrap bit
    reg  [6:0]  input_write, input_read;
    reg         head_valid, spare_valid;
    reg  [22:0] input_head;
    wire [22:0] input_spare;

    wire [LW-1:0] lookup_record = {lookup_access, lookup_length, lookup_va, lookup_pd,
                                   lookup_variant, lookup_tag};

    // replay, the lookup taken last from the woken list
    reg         replay_valid;
    reg  [6:0]  replay_id;
    wire [15:0] replay_region;
    wire        replay_mismatch, replay_retry, replay_waiter;

    // issue stage, two entries so that a grant only moves the head
    localparam IW = 26;
    reg  [1:0]    issue_held;
    reg  [2*IW-1:0] issue_slots;
    reg           issue_head;

    wire          issue_valid  = issue_held[issue_head];
    wire [IW-1:0] issue_entry  = issue_head ? issue_slots[IW +: IW] : issue_slots[0 +: IW];
    wire [6:0]    issue_id     = issue_entry[6:0];
    wire [15:0]   issue_region = issue_entry[22:7];
    wire          issue_fire   = issue_valid && desc_read_grant;

    // a free slot takes the oldest queued lookup, and a replay that has lost a slot to a new lookup
    // gets the next
    reg           replay_owed;
    wire          input_valid = head_valid || spare_valid;
    wire          issue_space = !(&issue_held);
    wire          issue_into  = issue_held[issue_head] ? !issue_head : issue_head;
    wire          take_replay = issue_space && replay_valid && (!input_valid || replay_owed);
    wire          take_input  = issue_space && input_valid && !take_replay;
    wire [IW-1:0] issue_load  = take_replay ? {replay_waiter, replay_retry, replay_mismatch, replay_region, replay_id} :
                                head_valid  ? {3'b0, input_head} : {3'b0, input_spare};

    // the head register is older than the ram, and the issue stage takes the read register directly,
    // so a queue that has backed up into the ram drains and new lookups stop passing through it
    wire take_head   = take_input && head_valid;
    wire take_spare  = take_input && !head_valid;
    wire input_rows  = input_write != input_read;
    wire accept_head = accept && (!head_valid || take_head) && (!spare_valid || take_spare) && !input_rows;
    wire input_push  = accept && !accept_head;
    wire input_pop   = input_rows && (!spare_valid || take_spare);

    fre_ram_sdp #(.WIDTH(23), .DEPTH(128), .ADDR_WIDTH(7)) input_queue (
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
            input_write      <= 7'd0;
            input_read       <= 7'd0;
            head_valid       <= 1'b0;
            spare_valid      <= 1'b0;
            replay_owed      <= 1'b0;
            issue_held       <= 2'b0;
            issue_head       <= 1'b0;
        end else begin
            if (input_push)
                input_write <= input_write + 7'd1;
            if (input_pop) begin
                input_read  <= input_read + 7'd1;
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
                issue_slots[IW +: IW] <= issue_load;
            else
                issue_slots[0 +: IW]  <= issue_load;
        end
    end

    // descriptor stages, the result arrives in the last one
    reg  [DL-1:0]    d_valid;
    reg  [7*DL-1:0]  d_id;
    reg  [16*DL-1:0] d_region;
    reg  [DL-1:0]    d_mismatch, d_retry, d_waiter;
    reg  [16*DL-1:0] d_uncommitted;
    reg  [4*DL-1:0]  d_flags;
    reg  [DL-1:1]    d_park;
    reg  [15:0]      d_equal, d_live, d_writing;

    wire [4*DL-1:0] d_flags_next;
    assign d_flags_next[3:0] = events_now;
    generate
        for (e = 1; e < DL; e = e + 1) begin : d_events
            assign d_flags_next[4*e +: 4] = d_flags[4*(e-1) +: 4] | events_now |
                                            {|(d_uncommitted[16*(e-1) +: 16] & retired_committed), 3'b0};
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
        d_id          <= {d_id[7*(DL-1)-1:0], issue_id};
        d_region      <= {d_region[16*(DL-1)-1:0], issue_region};
        d_mismatch    <= {d_mismatch[DL-2:0], issue_entry[23]};
        d_retry       <= {d_retry[DL-2:0], issue_entry[24]};
        d_waiter      <= {d_waiter[DL-2:0], issue_entry[25]};
        d_uncommitted <= {d_uncommitted[16*(DL-1)-1:0], ~(tracker_live & tracker_committed)};
        d_flags       <= d_flags_next;
        d_park        <= {d_park[DL-2:1], |(d_equal & d_live & d_writing)};
        d_equal       <= issue_equal;
        d_live        <= tracker_live;
        d_writing     <= tracker_writing;
    end

    // lookup store, written at acceptance and read two cycles before the descriptor result; the
    // word is registered in flops because the block ram's output is too slow for the bounds
    // arithmetic behind it
    wire [LW-1:0] store_word;
    reg  [LW-1:0] dres_record;

    fre_ram_sdp #(.WIDTH(LW), .DEPTH(128), .ADDR_WIDTH(7)) lookup_store (
        .clk(clk),
        .write_enable(accept),
        .write_address(free_id),
        .write_data(lookup_record),
        .read_enable(d_valid[DL-3]),
        .read_address(d_id[7*(DL-3) +: 7]),
        .read_data(store_word)
    );

    always @(posedge clk)
        dres_record <= store_word;

    // descriptor checks
    wire          dres_valid       = d_valid[DL-1];
    wire [6:0]    dres_id          = d_id[7*(DL-1) +: 7];
    wire [15:0]   dres_region      = d_region[16*(DL-1) +: 16];
    wire          dres_mismatch    = d_mismatch[DL-1];
    wire          dres_retry       = d_retry[DL-1];
    wire          dres_waiter      = d_waiter[DL-1];
    wire [15:0]   dres_uncommitted = d_uncommitted[16*(DL-1) +: 16];
    wire [3:0]    dres_flags       = d_flags[4*(DL-1) +: 4] | events_now |
                                     {|(dres_uncommitted & retired_committed), 3'b0};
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


    // descriptor drops wait in the port, and a lookup whose drop finds the queue full replays instead
    wire desc_drop_wanted = dres_valid && (desc_result_corrected || desc_result_uncorrectable);
    wire desc_drop_refused;

    fre_drop_queue #(.WIDTH(16)) desc_drops (
        .clk(clk),
        .rst_n(rst_n),
        .offer(desc_drop_wanted),
        .offer_key(dres_region),
        .refused(desc_drop_refused),
        .valid(desc_drop_valid),
        .key(desc_drop_region),
        .grant(desc_drop_grant)
    );

    // translation issue stage, carrying only what the translation result, the response and a
    // refill request use
    localparam CW = 61;
    wire [CW-1:0] dres_carried = {dres_waiter, dres_retry, dres_mismatch, dres_record[VA +: 19], dres_record[VARIANT +: 8],
                                  dres_region, dres_record[TAG +: 8], dres_id};

    reg           t0_valid;
    reg [CW-1:0]  t0_carried;
    reg [15:0]    t0_uncommitted;
    reg [3:0]     t0_flags;
    reg [1:0]     t0_outcome;
    reg [2:0]     t0_status;
    reg [19:0]    t0_index;
    reg [2:0]     t0_code;
    reg           t0_again;

    // a translation read that is not granted is presented again in the next cycle, as a retry read,
    // when no lookup enters the stage behind it; the stage then keeps the lookup and gathers the
    // cycle's events, and the attempt that lost leaves no entry in the stages after it
    wire t0_hold;
    wire [4*XL-1:0] t_flags_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            t0_valid <= 1'b0;
        else
            t0_valid <= dres_valid || t0_hold;
    end

    always @(posedge clk) begin
        // a held lookup also samples every entry that is not committed in the held cycle, so an
        // entry committed at stage D that retires and is taken again while it waits still parks it
        if (t0_hold) begin
            t0_carried[59] <= 1'b1;
            t0_flags       <= t_flags_next[3:0];
            t0_uncommitted <= t0_uncommitted | ~(tracker_live & tracker_committed);
        end else begin
            t0_carried     <= dres_carried;
            t0_uncommitted <= dres_uncommitted;
            t0_flags       <= dres_flags;
            t0_outcome     <= dres_outcome;
            t0_status      <= dres_status;
            t0_index       <= index;
            t0_code        <= page_code;
            t0_again       <= desc_drop_refused;
        end
    end

    assign xlat_read_valid = t0_valid && t0_outcome == GO && !t0_again;
    assign xlat_read_index = t0_index;
    assign xlat_read_retry = xlat_read_valid && t0_carried[59];
    assign t0_hold         = xlat_read_valid && !xlat_read_grant && !dres_valid;

    wire [15:0] t0_region = t0_carried[15 +: 16];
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
    reg  [XL-1:0]    t_granted, t_again;
    reg  [XL-1:1]    t_park, t_region_live;
    reg  [15:0]      t_uncommitted, t_writing, t_committed;
    reg  [15:0]      t_equal, t_below, t_above, t_live, t_known;

    // region or block of a live entry at the translation read
    wire [15:0] t_region_match = t_live & t_equal;
    wire [15:0] t_match        = t_region_match | (t_live & t_known & ~t_below & ~t_above);

    assign t_flags_next[3:0] = t0_flags | events_now | {|(t0_uncommitted & retired_committed), 3'b0};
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
            t_valid <= {t_valid[XL-2:0], t0_valid && !t0_hold};
    end

    always @(posedge clk) begin
        t_carried     <= {t_carried[CW*(XL-1)-1:0], t0_carried};
        t_flags       <= t_flags_next;
        t_outcome     <= {t_outcome[2*(XL-1)-1:0], t0_outcome};
        t_status      <= {t_status[3*(XL-1)-1:0], t0_status};
        t_index       <= {t_index[20*(XL-1)-1:0], t0_index};
        t_code        <= {t_code[3*(XL-1)-1:0], t0_code};
        t_granted     <= {t_granted[XL-2:0], xlat_read_grant};
        t_again       <= {t_again[XL-2:0], t0_again};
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
    wire [6:0]    tres_id       = tres_carried[6:0];
    wire [7:0]    tres_tag      = tres_carried[7 +: 8];
    wire [15:0]   tres_region   = tres_carried[15 +: 16];
    wire [7:0]    tres_variant  = tres_carried[31 +: 8];
    wire [18:0]   tres_va       = tres_carried[39 +: 19];
    wire          tres_mismatch = tres_carried[58];
    wire          tres_retry    = tres_carried[59];
    wire          tres_waiter   = tres_carried[60];
    wire [3:0]    tres_flags    = t_flags[4*(XL-1) +: 4] | events_now;
    wire [1:0]    tres_outcome  = t_outcome[2*(XL-1) +: 2];
    wire [19:0]   tres_index    = t_index[20*(XL-1) +: 20];
    wire [2:0]    tres_code     = t_code[3*(XL-1) +: 3];
    wire          tres_again    = t_again[XL-1];
    wire          tres_granted  = t_granted[XL-1];
    wire          tres_read     = tres_valid && tres_outcome == GO && !tres_again && tres_granted;
    wire          tres_hit      = xlat_result_valid && xlat_result_hit;
    wire          mismatch      = xlat_result_entry[7:0] != tres_variant;

    wire [6:0]  offset_mask = ~(7'h7f << tres_code);
    wire [47:0] address = {xlat_result_entry[47:19],
                           xlat_result_entry[18:12] | (tres_va[18:12] & offset_mask),
                           tres_va[11:0]};

    // a mismatch that is answered as a translation fault drops nothing, because the line then equals
    // host memory and a drop would only make the other woken lookups miss it
    wire xlat_fault    = tres_hit && mismatch && tres_mismatch && !t_region_live[XL-1];
    wire xlat_drop_wanted = tres_read && (xlat_result_corrected || xlat_result_uncorrectable ||
                                          (tres_hit && mismatch && !xlat_fault));
    wire xlat_drop_refused;

    fre_drop_queue #(.WIDTH(20)) xlat_drops (
        .clk(clk),
        .rst_n(rst_n),
        .offer(xlat_drop_wanted),
        .offer_key(tres_index),
        .refused(xlat_drop_refused),
        .valid(xlat_drop_valid),
        .key(xlat_drop_index),
        .grant(xlat_drop_grant)
    );

    // final decision; a lookup that lost its translation read, or whose drop found no room, goes
    // straight back to the woken list
    reg        final_respond, final_park, final_refill, final_woken, final_mismatch, final_kind, final_retry;
    reg [2:0]  final_status;
    always @(*) begin
        final_respond  = 1'b0;
        final_park     = 1'b0;
        final_refill   = 1'b0;
        final_woken    = 1'b0;
        final_kind     = 1'b0;
        final_mismatch = tres_mismatch;
        final_retry    = tres_retry;
        final_status   = t_status[3*(XL-1) +: 3];
        if (tres_valid) begin
            if (tres_again || xlat_drop_refused) begin
                final_park  = 1'b1;
                final_woken = 1'b1;
            end else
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
                            final_retry = 1'b1;
                        end else if (t_park[XL-1]) begin
                            final_park  = 1'b1;
                            final_woken = tres_flags[SEEN_COMMIT] || tres_flags[SEEN_RETIRE];
                        end else if (!tres_hit || (mismatch && !xlat_fault)) begin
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
    reg         exit_park, exit_refill, exit_woken, exit_kind, exit_mismatch, exit_retry, exit_waiter, exit_bounced;
    reg [127:0] bounced;
    reg  [6:0]  exit_id;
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
        exit_retry       <= final_retry;
        exit_waiter      <= tres_waiter;
        exit_bounced     <= bounced[tres_id];
        exit_id          <= tres_id;
        exit_tag         <= tres_tag;
        exit_region      <= tres_region;
        exit_index       <= tres_index[19:2];
    end

    assign fault_event = response_valid && response_status == 3'd5;

    // a parked lookup keeps its region, whether it saw a translation mismatch, whether it has lost
    // a translation read, and whether it waits for a miss entry
    reg  replay_read;
    wire [6:0] replay_pick;
    reg  exit_waits;

    fre_ram_sdp #(.WIDTH(19), .DEPTH(128), .ADDR_WIDTH(7)) park_store (
        .clk(clk),
        .write_enable(exit_park),
        .write_address(exit_id),
        .write_data({exit_waits, exit_retry, exit_mismatch, exit_region}),
        .read_enable(replay_read),
        .read_address(replay_pick),
        .read_data({replay_waiter, replay_retry, replay_mismatch, replay_region})
    );

    // miss entries, one refill request each; a refill that waits for a line joins its entry
    wire [2:0]  entry_state  [0:3];
    reg         entry_kind   [0:3];
    reg  [17:0] entry_key    [0:3];
    reg  [15:0] entry_region [0:3];
    reg  [1:0]  entry_slot   [0:3];
    reg         entry_pinned [0:3];
    reg  [1:0]  entry_pin    [0:3];

    // refill answers and dones, taken a cycle late
    reg        answer_valid, answer_closed;
    reg [1:0]  answer_slot;
    reg [3:0]  done_seen;
    reg        pin_seen;
    reg [1:0]  pin_seen_slot, pin_seen_index;
    reg        pin_seen_translation;
    reg        tracker_event_seen;

    wire wake_tracker = commit_any || retire_any;

    // lists: 0 to 3 belong to the miss entries, then the tracker list and the entry-wait list
    reg  [5:0] list_held;
    reg  [6:0] list_head [0:5];
    reg  [6:0] list_tail [0:5];
    reg        tracker_wake, wait_wake;

    reg        woken_held;
    reg  [6:0] woken_head, woken_tail;

    wire [17:0] exit_key = exit_kind ? exit_index : {2'b0, exit_region};

    reg [3:0] entry_match, entry_free, entry_asked, entry_asking, entry_closed;
    reg [1:0] match_entry, free_entry, closed_entry;
    always @(*) begin : entry_compare
        integer k;
        match_entry   = 2'd0;
        free_entry    = 2'd0;
        closed_entry  = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            entry_match[k]  = entry_state[k] != FREE && entry_kind[k] == exit_kind && entry_key[k] == exit_key;
            entry_free[k]   = entry_state[k] == FREE;
            entry_asked[k]  = entry_state[k] == ASKED;
            entry_asking[k] = entry_state[k] == REQUEST;
            entry_closed[k] = entry_state[k] == CLOSED;
            if (entry_match[k])
                match_entry = k[1:0];
            if (entry_free[k])
                free_entry = k[1:0];
            if (entry_closed[k])
                closed_entry = k[1:0];
        end
    end

    // a closed entry moves its list to the tail of the tracker list and frees, in a cycle in which no
    // lookup parks, so that its write is the only one to the next-pointer ram; until then it waits
    // for the same commit or retirement itself
    wire closed_move = |entry_closed && !exit_park && !tracker_wake && !wake_tracker;

    // one list is spliced onto the woken list a cycle, entries first
    reg [5:0] splice_want;
    reg [2:0] splice_list;
    always @(*) begin : splice_pick
        integer k;
        for (k = 0; k < 4; k = k + 1)
            splice_want[k] = entry_state[k] == WAKE;
        splice_want[TRACKER_LIST] = tracker_wake && list_held[TRACKER_LIST];
        splice_want[ENTRY_WAIT]   = wait_wake && list_held[ENTRY_WAIT];
        splice_list = TRACKER_LIST;
        if (splice_want[ENTRY_WAIT])
            splice_list = ENTRY_WAIT;
        for (k = 3; k >= 0; k = k - 1)
            if (splice_want[k])
                splice_list = k[2:0];
    end

    // a splice onto a list that is not empty leaves its link in a queue that the replay side
    // follows, so the next-pointer ram is written only by lookups leaving the pipeline. Every link
    // ends on a woken lookup, so the queue never holds more than 127 and a splice never waits.
    reg  [7:0] link_write, link_read;
    reg        link_front_valid;
    wire [6:0] link_from, link_to;
    reg        link_pop, link_push;
    reg  [6:0] link_push_from;

    wire link_rows  = link_write != link_read;
    wire link_fetch = link_rows && (!link_front_valid || link_pop);

    wire       splice_fire = |splice_want;
    wire [6:0] splice_head = list_head[splice_list];
    wire [6:0] splice_tail = list_tail[splice_list];
    wire       entry_spliced = splice_fire && !splice_list[2];

    // lookups that wait for a miss entry are served before new misses: once the entry-wait list is
    // woken, only its lookups take a free entry until the last of them has left the pipeline, and
    // one that finds none goes back to the front of the list
    reg       reserve_active;
    reg [6:0] reserve_tail;
    wire      entry_open = exit_waiter || !(reserve_active || list_held[ENTRY_WAIT] || wait_wake);

    // where a lookup leaving the pipeline goes. A miss that saw a done, commit or retirement
    // between its stage D and its exit goes straight back to the woken list, but only once in a
    // row, so that events of other lines cannot keep it from ever sending its request.
    wire exit_awake  = exit_woken || done_any || wake_tracker;
    wire exit_bounce = exit_refill && exit_awake && !exit_bounced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bounced <= 128'b0;
        else if (exit_park || response_valid)
            bounced[exit_id] <= exit_park && exit_bounce;
    end
    reg       to_woken, to_list, allocate, prepend;
    reg [2:0] exit_list;
    always @(*) begin
        to_woken   = 1'b0;
        to_list    = 1'b0;
        allocate   = 1'b0;
        prepend    = 1'b0;
        exit_waits = 1'b0;
        exit_list  = TRACKER_LIST;
        if (exit_park) begin
            if (exit_refill ? exit_bounce : exit_woken || wake_tracker)
                to_woken = 1'b1;
            else if (!exit_refill) begin
                to_woken = tracker_wake;
                to_list  = !tracker_wake;
            end else if (|entry_match) begin
                to_woken  = entry_state[match_entry] == WAKE;
                to_list   = entry_state[match_entry] != WAKE;
                exit_list = {1'b0, match_entry};
            end else if (|entry_free && entry_open) begin
                to_list   = 1'b1;
                allocate  = 1'b1;
                exit_list = {1'b0, free_entry};
            end else begin
                to_woken   = wait_wake || entry_spliced;
                to_list    = !(wait_wake || entry_spliced);
                prepend    = exit_waiter && !(wait_wake || entry_spliced);
                exit_waits = 1'b1;
                exit_list  = ENTRY_WAIT;
            end
        end
    end

    // next-pointer ram; the read register always holds the successor of the woken list's head, and
    // the last write is kept beside it because a read of the row being written is undefined
    reg        next_write;
    reg  [6:0] next_write_address, next_write_data;
    wire [6:0] next_read_data;
    reg        next_last_valid;
    reg  [6:0] next_last_address, next_last_data;
    wire [6:0] head_successor = next_last_valid && next_last_address == woken_head ? next_last_data : next_read_data;

    reg        woken_held_next;
    reg  [6:0] woken_head_next, woken_tail_next;

    // a replay waits while the next link is still being read into the front
    always @(*) begin
        replay_read = woken_held && (!replay_valid || take_replay) && !(link_rows && !link_front_valid);

        woken_held_next    = woken_held;
        woken_head_next    = woken_head;
        woken_tail_next    = woken_tail;
        link_pop           = 1'b0;
        link_push          = 1'b0;
        link_push_from     = woken_tail;
        next_write         = 1'b0;
        next_write_address = list_tail[exit_list];
        next_write_data    = exit_id;

        // replay from the head
        if (replay_read) begin
            if (woken_head == woken_tail)
                woken_held_next = 1'b0;
            else if (link_front_valid && link_from == woken_head) begin
                woken_head_next = link_to;
                link_pop        = 1'b1;
            end else
                woken_head_next = head_successor;
        end

        // a woken list joins at the tail
        if (splice_fire) begin
            if (woken_held_next) begin
                link_push      = 1'b1;
                link_push_from = woken_tail_next;
            end else begin
                woken_head_next = splice_head;
                woken_held_next = 1'b1;
            end
            woken_tail_next = splice_tail;
        end

        // and then the lookup leaving the pipeline
        if (to_woken) begin
            if (woken_held_next) begin
                next_write         = 1'b1;
                next_write_address = woken_tail_next;
            end else begin
                woken_head_next = exit_id;
                woken_held_next = 1'b1;
            end
            woken_tail_next = exit_id;
        end else if (to_list && list_held[exit_list] && !allocate) begin
            next_write = 1'b1;
            if (prepend) begin
                next_write_address = exit_id;
                next_write_data    = list_head[ENTRY_WAIT];
            end
        end else if (closed_move && list_held[TRACKER_LIST]) begin
            next_write         = 1'b1;
            next_write_address = list_tail[TRACKER_LIST];
            next_write_data    = list_head[{1'b0, closed_entry}];
        end
    end

    assign replay_pick = woken_head;

    fre_ram_sdp #(.WIDTH(14), .DEPTH(128), .ADDR_WIDTH(7)) links (
        .clk(clk),
        .write_enable(link_push),
        .write_address(link_write[6:0]),
        .write_data({link_push_from, splice_head}),
        .read_enable(link_fetch),
        .read_address(link_read[6:0]),
        .read_data({link_from, link_to})
    );

    fre_ram_sdp #(.WIDTH(7), .DEPTH(128), .ADDR_WIDTH(7)) next_pointer (
        .clk(clk),
        .write_enable(next_write),
        .write_address(next_write_address),
        .write_data(next_write_data),
        .read_enable(1'b1),
        .read_address(woken_head_next),
        .read_data(next_read_data)
    );

    // refill requests, one outstanding a port, taken from the entries in turn so that an entry
    // whose answer closes and frees it at once cannot present again ahead of a higher one
    reg [1:0] request_pointer, request_entry;
    always @(*) begin : request_pick
        integer n;
        reg [1:0] candidate;
        reg       found;
        found         = 1'b0;
        request_entry = 2'd0;
        for (n = 0; n < 4; n = n + 1) begin
            candidate = request_pointer + n[1:0];
            if (!found && entry_asking[candidate]) begin
                found         = 1'b1;
                request_entry = candidate;
            end
        end
    end

    reg [17:0] request_key;
    wire request_fire    = refill_request_valid && refill_request_ready;
    wire request_present = !refill_request_valid && !(|entry_asked) && |entry_asking;

    assign refill_request_index = {request_key, 2'b00};

    // pins held for the refill unit until the lookups that an install woke have left the pipeline
    wire [3:0] pin_armed, pin_crossing;
    reg  [6:0] pin_tail    [0:3];
    reg  [1:0] crossing_entry [0:3];
    wire [4:0] pin_collect [0:3];
    reg  [7:0] parked_count;

    wire exit_seen = exit_park || response_valid;

    generate
        for (e = 0; e < 4; e = e + 1) begin : unpacked
            localparam [1:0] PIN = e;
            assign pin_hold[e] = pin_armed[e] || pin_crossing[e] || pin_collect[e] != 5'd0 ||
                                 (entry_state[0] == WAKE && entry_pinned[0] && entry_pin[0] == PIN) ||
                                 (entry_state[1] == WAKE && entry_pinned[1] && entry_pin[1] == PIN) ||
                                 (entry_state[2] == WAKE && entry_pinned[2] && entry_pin[2] == PIN) ||
                                 (entry_state[3] == WAKE && entry_pinned[3] && entry_pin[3] == PIN);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin : lists
        if (!rst_n) begin
            list_held            <= 6'b0;
            tracker_wake         <= 1'b0;
            wait_wake            <= 1'b0;
            woken_held           <= 1'b0;
            woken_head           <= 7'd0;
            woken_tail           <= 7'd0;
            link_read            <= 8'd0;
            link_write           <= 8'd0;
            link_front_valid     <= 1'b0;
            next_last_valid      <= 1'b0;
            replay_valid         <= 1'b0;
            refill_request_valid <= 1'b0;
            answer_valid         <= 1'b0;
            done_seen            <= 4'b0;
            pin_seen             <= 1'b0;
            tracker_event_seen   <= 1'b0;
            parked_count         <= 8'd0;
            reserve_active       <= 1'b0;
            request_pointer      <= 2'd0;
        end else begin
            answer_valid       <= refill_answer_valid;
            done_seen          <= refill_done;
            pin_seen           <= refill_pin_valid;
            tracker_event_seen <= wake_tracker;

            // woken list and links
            woken_held <= woken_held_next;
            woken_head <= woken_head_next;
            woken_tail <= woken_tail_next;
            if (link_push)
                link_write <= link_write + 8'd1;
            if (link_fetch) begin
                link_read        <= link_read + 8'd1;
                link_front_valid <= 1'b1;
            end else if (link_pop)
                link_front_valid <= 1'b0;
            next_last_valid <= next_write;

            if (replay_read)
                replay_valid <= 1'b1;
            else if (take_replay)
                replay_valid <= 1'b0;
            parked_count <= parked_count + {7'd0, exit_park} - {7'd0, replay_read};

            // other lists
            if (to_list) begin
                list_held[exit_list] <= 1'b1;
                if (!list_held[exit_list] || allocate || prepend)
                    list_head[exit_list] <= exit_id;
                if (!list_held[exit_list] || !prepend)
                    list_tail[exit_list] <= exit_id;
            end
            if (splice_fire)
                list_held[splice_list] <= 1'b0;
            if (closed_move) begin
                list_held[{1'b0, closed_entry}]  <= 1'b0;
                list_held[TRACKER_LIST]  <= 1'b1;
                if (!list_held[TRACKER_LIST])
                    list_head[TRACKER_LIST] <= list_head[{1'b0, closed_entry}];
                list_tail[TRACKER_LIST] <= list_tail[{1'b0, closed_entry}];
            end

            if (wake_tracker)
                tracker_wake <= 1'b1;
            else if (splice_fire && splice_list == TRACKER_LIST || !list_held[TRACKER_LIST])
                tracker_wake <= 1'b0;
            if (splice_fire && splice_list == ENTRY_WAIT)
                reserve_active <= 1'b1;
            else if (exit_seen && exit_id == reserve_tail)
                reserve_active <= 1'b0;
            // the entry-wait list is also woken when it holds lookups that a free entry could take
            if (entry_spliced || closed_move || list_held[ENTRY_WAIT] && |entry_free && !reserve_active)
                wait_wake <= 1'b1;
            else if (splice_fire && splice_list == ENTRY_WAIT || !list_held[ENTRY_WAIT])
                wait_wake <= 1'b0;

            // requests
            if (request_present) begin
                refill_request_valid <= 1'b1;
                request_pointer      <= request_entry + 2'd1;
            end
            else if (request_fire)
                refill_request_valid <= 1'b0;
        end
    end

    // each miss entry and each pin
    generate
        for (e = 0; e < 4; e = e + 1) begin : slots
            localparam [1:0] INDEX = e;
            reg [2:0] state;
            reg [4:0] collect;
            reg       armed, descriptor, crossing;
            reg [10:0] crossing_age;

            assign entry_state[e] = state;
            assign pin_collect[e] = collect;
            assign pin_armed[e]   = armed;
            assign pin_crossing[e] = crossing;

            // a descriptor pin whose last woken lookup leaves for a translation refill is held until
            // that refill wakes it again, so that two regions sharing both their lines cannot take
            // turns evicting each other. A closed answer releases the pin, and so does the end of
            // 2,048 cycles, because the translation refill may wait for a slot that descriptor
            // lines held by such pins occupy.
            wire tail_exit  = exit_seen && armed && exit_id == pin_tail[e];
            wire tail_cross = descriptor && exit_park && exit_refill && exit_kind;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    state <= FREE;
                else
                    case (state)
                        FREE:
                            if (allocate && free_entry == INDEX)
                                state <= REQUEST;
                        REQUEST:
                            if (request_present && request_entry == INDEX)
                                state <= ASKED;
                        ASKED:
                            if (answer_valid) begin
                                if (answer_closed)
                                    state <= wake_tracker || tracker_event_seen ? WAKE : CLOSED;
                                else
                                    state <= done_seen[answer_slot] ? WAKE : WAIT;
                            end
                        WAIT:
                            if (done_seen[entry_slot[e]])
                                state <= WAKE;
                        CLOSED:
                            if (wake_tracker)
                                state <= WAKE;
                            else if (closed_move && closed_entry == INDEX)
                                state <= FREE;
                        default:
                            if (splice_fire && splice_list == {1'b0, INDEX})
                                state <= FREE;
                    endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    collect    <= 5'd0;
                    armed      <= 1'b0;
                    descriptor <= 1'b0;
                    crossing   <= 1'b0;
                    crossing_age <= 11'd0;
                end else begin
                    if (pin_seen && pin_seen_index == INDEX)
                        collect <= COLLECT;
                    else if (collect != 5'd0)
                        collect <= collect - 5'd1;
                    if (pin_seen && pin_seen_index == INDEX)
                        descriptor <= !pin_seen_translation;
                    if (entry_spliced && entry_pinned[splice_list[1:0]] && entry_pin[splice_list[1:0]] == INDEX ||
                        to_woken && collect != 5'd0 ||
                        crossing && entry_spliced && splice_list[1:0] == crossing_entry[e])
                        armed <= 1'b1;
                    else if (tail_exit && !(tail_cross && to_woken))
                        armed <= 1'b0;
                    if (tail_exit && tail_cross && to_list && !exit_list[2]) begin
                        crossing     <= 1'b1;
                        crossing_age <= 11'd0;
                    end else if (crossing && (entry_spliced && splice_list[1:0] == crossing_entry[e] ||
                                              entry_state[crossing_entry[e]] == CLOSED || &crossing_age))
                        crossing <= 1'b0;
                    else if (crossing)
                        crossing_age <= crossing_age + 11'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin : list_data
        integer k;
        answer_closed  <= refill_answer_closed;
        answer_slot    <= refill_answer_slot;
        pin_seen_slot  <= refill_pin_slot;
        pin_seen_index <= refill_pin;
        pin_seen_translation <= refill_pin_translation;

        next_last_address <= next_write_address;
        next_last_data    <= next_write_data;

        if (splice_fire && splice_list == ENTRY_WAIT)
            reserve_tail <= splice_tail;

        if (replay_read)
            replay_id <= replay_pick;

        if (request_present) begin
            refill_request_kind   <= entry_kind[request_entry];
            refill_request_region <= entry_region[request_entry];
            request_key           <= entry_key[request_entry];
        end

        for (k = 0; k < 4; k = k + 1) begin
            if (allocate && free_entry == k[1:0]) begin
                entry_kind[k]   <= exit_kind;
                entry_key[k]    <= exit_key;
                entry_region[k] <= exit_region;
                entry_pinned[k] <= 1'b0;
            end
            if (entry_state[k] == ASKED && answer_valid)
                entry_slot[k] <= answer_slot;
            // a pin covers the entry whose slot installs, also when the answer and the done meet
            if (pin_seen && (entry_state[k] == WAIT && entry_slot[k] == pin_seen_slot ||
                             entry_state[k] == ASKED && answer_valid && !answer_closed && answer_slot == pin_seen_slot)) begin
                entry_pinned[k] <= 1'b1;
                entry_pin[k]    <= pin_seen_index;
            end
        end

        for (k = 0; k < 4; k = k + 1)
            if (entry_spliced && splice_list[1:0] == k[1:0] && entry_pinned[k])
                pin_tail[entry_pin[k]] <= splice_tail;
        for (k = 0; k < 4; k = k + 1) begin
            if (exit_seen && pin_armed[k] && exit_id == pin_tail[k] && !pin_crossing[k])
                crossing_entry[k] <= exit_list[1:0];
            if (pin_crossing[k] && entry_spliced && splice_list[1:0] == crossing_entry[k])
                pin_tail[k] <= splice_tail;
        end
        if (to_woken)
            for (k = 0; k < 4; k = k + 1)
                if (pin_collect[k] != 5'd0)
                    pin_tail[k] <= exit_id;
    end

    wire [4:0] parked_traced = |parked_count[7:5] ? 5'd31 : parked_count[4:0];

    assign trace = {accept, lookup_tag, lookup_region,
                    response_valid, response_tag, response_status,
                    exit_park, replay_read, parked_traced, lookup_ready,
                    request_fire, refill_request_valid && refill_request_kind, ecc_event};

    // error events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ecc_event <= 1'b0;
        else
            ecc_event <= (dres_valid && (desc_result_corrected || desc_result_uncorrectable)) ||
                         (tres_read && (xlat_result_corrected || xlat_result_uncorrectable));
    end

endmodule
