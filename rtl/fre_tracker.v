module fre_tracker (
    input              clk,
    input              rst_n,

    input              alloc_valid,
    output             alloc_ready,
    output [3:0]       alloc_entry,
    input              alloc_op,
    input  [15:0]      alloc_region,
    input              alloc_range_known,
    input  [15:0]      alloc_first_block,
    input  [15:0]      alloc_last_block,
    output reg         alloc_older_same_region,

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
    input              commit_fire,
    input  [3:0]       commit_entry,

    output [15:0]      entry_live,
    output [15:0]      entry_writing,
    output [15:0]      entry_committed,
    output [15:0]      entry_starting,
    output [15:0]      entry_register,
    output [15:0]      entry_range_known,
    output [255:0]     entry_region,
    output [255:0]     entry_first_block,
    output [255:0]     entry_last_block,
    output [15:0]      commit_event,
    output reg [15:0]  retire_event
);

    localparam STAGING   = 2'd0;
    localparam WRITING   = 2'd1;
    localparam COMMITTED = 2'd2;

    genvar e, g;

    // entry state
    reg [15:0]  live, invalidate, range_known, pending, acked;
    reg [31:0]  phase;
    reg [255:0] region, first_block, last_block;

    // older[16*i+j]: entry j is older than entry i
    reg [255:0] older, overlap;

    // allocation
    reg [3:0] free_entry;
    always @(*) begin : free_select
        integer i;
        free_entry = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (!live[i])
                free_entry = i[3:0];
    end

    assign alloc_ready = ~&live;
    assign alloc_entry = free_entry;

    wire alloc_fire = alloc_valid && alloc_ready;

    wire [15:0] alloc_match;
    generate
        for (e = 0; e < 16; e = e + 1) begin : region_matches
            assign alloc_match[e] = region[16*e +: 16] == alloc_region;
        end
    endgenerate

    // lane events as vectors
    reg [15:0] start_vector, acked_vector, arrival_mask;
    always @(*) begin : events
        integer l;
        start_vector = 16'b0;
        acked_vector = 16'b0;
        arrival_mask = 16'b0;
        retire_event = 16'b0;
        for (l = 0; l < 4; l = l + 1) begin
            if (write_start_valid[l])
                start_vector[write_start_entry[4*l +: 4]] = 1'b1;
            if (acked_valid[l])
                acked_vector[acked_entry[4*l +: 4]] = 1'b1;
            if (state_known_valid[l])
                arrival_mask[state_known_entry[4*l +: 4]] = 1'b1;
            if (retire_valid[l])
                retire_event[retire_entry[4*l +: 4]] = 1'b1;
        end
    end

    assign commit_event = commit_fire ? 16'b1 << commit_entry : 16'b0;

    reg [15:0] writing_vector, committed_vector;
    always @(*) begin : phases
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            writing_vector[i]   = live[i] && phase[2*i +: 2] == WRITING;
            committed_vector[i] = live[i] && phase[2*i +: 2] == COMMITTED;
        end
    end

    // result states wait here and are taken one a cycle, so every entry
    // field has a single source; the entry stays pending meanwhile
    reg [3:0]   held;
    reg [15:0]  held_entry;
    reg [3:0]   held_state;
    reg [31:0]  held_variant;
    reg [63:0]  held_first, held_last;

    // the result state taken last cycle is written this cycle
    reg        known_valid;
    reg [3:0]  known_entry;
    reg        known_state;
    reg [7:0]  known_variant;
    reg [15:0] known_first, known_last;
    wire [15:0] known_onehot = known_valid ? 16'b1 << known_entry : 16'b0;

    reg        take_valid;
    reg [1:0]  take_lane;
    reg [15:0] held_mask;
    always @(*) begin : take_select
        integer l;
        take_valid = |held;
        take_lane  = 2'd0;
        held_mask  = known_onehot;
        for (l = 3; l >= 0; l = l - 1)
            if (held[l]) begin
                take_lane = l[1:0];
                held_mask[held_entry[4*l +: 4]] = 1'b1;
            end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            known_valid <= 1'b0;
        else
            known_valid <= take_valid;
    end

    always @(posedge clk) begin
        known_entry   <= held_entry[4*take_lane +: 4];
        known_state   <= held_state[take_lane];
        known_variant <= held_variant[8*take_lane +: 8];
        known_first   <= held_first[16*take_lane +: 16];
        known_last    <= held_last[16*take_lane +: 16];
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : holds
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    held[g] <= 1'b0;
                else if (state_known_valid[g])
                    held[g] <= 1'b1;
                else if ((take_valid && take_lane == g) || (alloc_fire && held_entry[4*g +: 4] == free_entry))
                    held[g] <= 1'b0;
            end

            always @(posedge clk) begin
                if (state_known_valid[g]) begin
                    held_entry[4*g +: 4]   <= state_known_entry[4*g +: 4];
                    held_state[g]          <= state_known_state[g];
                    held_variant[8*g +: 8] <= state_known_variant[8*g +: 8];
                    held_first[16*g +: 16] <= state_known_first_block[16*g +: 16];
                    held_last[16*g +: 16]  <= state_known_last_block[16*g +: 16];
                end
            end
        end
    endgenerate

    // ranges written this cycle, their overlap rows are stale until recomputed
    reg [15:0] range_write;
    always @(*) begin
        range_write = 16'b0;
        if (alloc_fire && alloc_range_known)
            range_write[free_entry] = 1'b1;
        if (known_valid && invalidate[known_entry])
            range_write[known_entry] = 1'b1;
    end

    // overlap row refresh, select then compare
    reg        refresh_valid;
    reg [3:0]  refresh_entry;
    reg [15:0] refresh_first, refresh_last;
    reg        refresh_dirty;

    reg [15:0] refresh_candidates;
    reg        select_found;
    reg [3:0]  select_entry;
    always @(*) begin : refresh_select
        integer i;
        refresh_candidates = pending & ~held_mask;
        if (refresh_valid)
            refresh_candidates[refresh_entry] = 1'b0;
        select_found = |refresh_candidates;
        select_entry = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (refresh_candidates[i])
                select_entry = i[3:0];
    end

    wire [15:0] refresh_overlap;
    generate
        for (e = 0; e < 16; e = e + 1) begin : overlaps
            assign refresh_overlap[e] = refresh_first <= last_block[16*e +: 16] &&
                                        first_block[16*e +: 16] <= refresh_last;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            refresh_valid <= 1'b0;
        else
            refresh_valid <= select_found;
    end

    always @(posedge clk) begin
        refresh_entry <= select_entry;
        refresh_first <= first_block[16*select_entry +: 16];
        refresh_last  <= last_block[16*select_entry +: 16];
        refresh_dirty <= range_write[select_entry];
    end

    wire [15:0] alloc_onehot   = alloc_fire ? 16'b1 << free_entry : 16'b0;
    wire [15:0] refresh_onehot = refresh_valid ? 16'b1 << refresh_entry : 16'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alloc_older_same_region <= 1'b0;
        else
            alloc_older_same_region <= |(live & alloc_match);
    end

    // entry updates
    generate
        for (e = 0; e < 16; e = e + 1) begin : entries
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    live[e]                 <= 1'b0;
                    invalidate[e]           <= 1'b0;
                    range_known[e]          <= 1'b0;
                    pending[e]              <= 1'b0;
                    acked[e]                <= 1'b0;
                    phase[2*e +: 2]         <= STAGING;
                    older[16*e +: 16]       <= 16'b0;
                    overlap[16*e +: 16]     <= 16'b0;
                end else begin
                    if (start_vector[e] && phase[2*e +: 2] == STAGING)
                        phase[2*e +: 2] <= WRITING;
                    if (commit_event[e])
                        phase[2*e +: 2] <= COMMITTED;
                    if (retire_event[e])
                        live[e] <= 1'b0;
                    if (acked_vector[e])
                        acked[e] <= 1'b1;

                    // overlap refresh, row and column
                    if (refresh_onehot[e])
                        overlap[16*e +: 16] <= refresh_overlap;
                    else
                        overlap[16*e +: 16] <= (overlap[16*e +: 16] & ~refresh_onehot) |
                                               (refresh_onehot & {16{refresh_overlap[e]}});
                    if (refresh_onehot[e] && !refresh_dirty)
                        pending[e] <= 1'b0;
                    if (known_onehot[e] && invalidate[e])
                        range_known[e] <= 1'b1;
                    if (range_write[e] || arrival_mask[e])
                        pending[e] <= 1'b1;

                    // new entry, younger than every live entry
                    if (alloc_onehot[e]) begin
                        live[e]                 <= 1'b1;
                        invalidate[e]           <= alloc_op;
                        range_known[e]          <= alloc_range_known;
                        acked[e]                <= 1'b0;
                        phase[2*e +: 2]         <= STAGING;
                        older[16*e +: 16]       <= live;
                        if (!alloc_range_known)
                            pending[e] <= 1'b0;
                    end else begin
                        older[16*e +: 16] <= older[16*e +: 16] & ~alloc_onehot;
                    end
                end
            end

            always @(posedge clk) begin
                if (known_onehot[e] && invalidate[e]) begin
                    first_block[16*e +: 16] <= known_first;
                    last_block[16*e +: 16]  <= known_last;
                end
                if (alloc_onehot[e]) begin
                    region[16*e +: 16]      <= alloc_region;
                    first_block[16*e +: 16] <= alloc_first_block;
                    last_block[16*e +: 16]  <= alloc_last_block;
                end
            end
        end
    endgenerate

    // lane queries, one shared selection: the query and its entry's region are registered,
    // then the answer for the entry is computed and registered, while the result state of the
    // youngest older live entry on the region is read from the result store
    reg        query_held;
    reg [1:0]  query_held_lane;
    reg [3:0]  query_held_entry;
    reg [15:0] query_held_region;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            query_held <= 1'b0;
        else
            query_held <= query_valid;
    end

    always @(posedge clk) begin
        query_held_lane   <= query_lane;
        query_held_entry  <= query_entry;
        query_held_region <= region[16*query_entry +: 16];
    end

    wire [15:0] row_same;
    generate
        for (e = 0; e < 16; e = e + 1) begin : query_matches
            assign row_same[e] = region[16*e +: 16] == query_held_region;
        end
    endgenerate

    wire [15:0] row_older   = older[16*query_held_entry +: 16] & live;
    wire        row_known   = range_known[query_held_entry];
    wire [15:0] row_overlap = overlap[16*query_held_entry +: 16] & range_known & {16{row_known}};
    wire        row_live    = live[query_held_entry] && !pending[query_held_entry];
    wire [15:0] candidates  = row_older & row_same;
    wire [15:0] blockers    = row_older & (((row_same | row_overlap) & ~committed_vector) | pending |
                                           (invalidate[query_held_entry] ? 16'b0 :
                                            invalidate & (~range_known | pending)));

    // translation-table writes wait for every older overlapping registration's acknowledgements
    wire [15:0] unacked = row_older & row_overlap & ~invalidate & ~acked;

    // youngest candidate, as an index into the result store
    reg [3:0] youngest;
    always @(*) begin : youngest_select
        integer i, j;
        reg [15:0] younger;
        youngest = 4'd0;
        for (j = 0; j < 16; j = j + 1) begin
            for (i = 0; i < 16; i = i + 1)
                younger[i] = older[16*i + j];
            if (candidates[j] && !(|(candidates & younger)))
                youngest = youngest | j[3:0];
        end
    end

    reg       source_valid;
    reg [1:0] source_lane;
    reg       source_write_ok, source_stream_ok, source_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            source_valid <= 1'b0;
        else
            source_valid <= query_held;
    end

    always @(posedge clk) begin
        source_lane      <= query_held_lane;
        source_write_ok  <= row_live && !(|blockers);
        source_stream_ok <= row_live && !(|unacked);
        source_found     <= |candidates;
    end

    // descriptor state after each entry, written by its state check
    wire [40:0] source_result;
    fre_ram_sdp #(.WIDTH(41), .DEPTH(16), .ADDR_WIDTH(4)) result_store (
        .clk(clk),
        .write_enable(known_valid),
        .write_address(known_entry),
        .write_data({known_state, known_variant, known_first, known_last}),
        .read_enable(query_held),
        .read_address(youngest),
        .read_data(source_result)
    );

    assign answer_valid       = source_valid;
    assign answer_lane        = source_lane;
    assign answer_write_ok    = source_write_ok;
    assign answer_stream_ok   = source_stream_ok;
    assign answer_older_same  = source_found;
    assign {answer_state, answer_variant, answer_first_block, answer_last_block} = source_result;

    assign entry_live        = live;
    assign entry_writing     = writing_vector;
    assign entry_committed   = committed_vector;
    assign entry_starting    = start_vector & live & ~writing_vector & ~committed_vector;
    assign entry_register    = ~invalidate;
    assign entry_range_known = range_known;
    assign entry_region      = region;
    assign entry_first_block = first_block;
    assign entry_last_block  = last_block;

endmodule
