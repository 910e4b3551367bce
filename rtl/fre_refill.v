module fre_refill (
    input              clk,
    input              rst_n,

    input  [3:0]       request_valid,
    input  [3:0]       request_kind,
    input  [63:0]      request_region,
    // a refill covers four entries, so the two low index bits are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  [79:0]      request_index,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0]       request_ready,
    output [3:0]       answer_valid,
    output             answer_closed,
    output [1:0]       answer_slot,
    output [3:0]       done,
    output             pin_valid,
    output [1:0]       pin_slot,
    output [1:0]       pin_index,
    output             pin_translation,
    input  [15:0]      pin_hold,

    input  [15:0]      tracker_live,
    input  [15:0]      tracker_writing,
    input  [15:0]      tracker_committed,
    input  [15:0]      tracker_starting,
    input  [15:0]      tracker_register,
    input  [15:0]      tracker_range_known,
    input  [255:0]     tracker_region,
    input  [255:0]     tracker_first_block,
    input  [255:0]     tracker_last_block,

    input              alloc_fire,
    input  [3:0]       alloc_entry,
    input              alloc_op,
    input  [15:0]      alloc_region,
    input              alloc_range_known,
    input  [15:0]      alloc_first_block,
    input  [15:0]      alloc_last_block,

    output             refill_cmd_valid,
    input              refill_cmd_ready,
    output             refill_cmd_write,
    output [25:5]      refill_cmd_address,
    output [1:0]       refill_cmd_bursts,
    output             refill_write_valid,
    // reads only, so write data and acknowledgements are never used
    /* verilator lint_off UNUSEDSIGNAL */
    input              refill_write_ready,
    input              refill_ack,
    /* verilator lint_on UNUSEDSIGNAL */
    output [63:0]      refill_write_data,
    input              refill_read_valid,
    input  [63:0]      refill_read_data,
    input              refill_read_last,

    output             desc_install_valid,
    output [15:0]      desc_install_region,
    output [255:0]     desc_install_data,
    input              desc_install_grant,
    output             xlat_install_valid,
    output [19:2]      xlat_install_index,
    output [255:0]     xlat_install_data,
    input              xlat_install_grant,

    output reg         stat_desc_refill,
    output reg         stat_xlat_refill
);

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

    // slots, each keyed by translation index bits 19:2 or by the region
    reg [3:0]  busy, xlat, discard, loaded;
    wire [3:0] start_hit;

    // the install grant is registered, so the installing slot stays busy for one cycle after it
    reg        installed;
    wire [3:0] install_bit;
    reg [71:0] key;

    // intake, round robin over the ports
    reg [1:0] pointer;
    reg       check_valid, gate_valid, issue_valid;

    reg       take_found;
    reg [1:0] take_port;
    always @(*) begin : intake_pick
        integer n;
        reg [1:0] candidate;
        take_found = 1'b0;
        take_port  = 2'd0;
        for (n = 0; n < 4; n = n + 1) begin
            candidate = pointer + n[1:0];
            if (!take_found && request_valid[candidate]) begin
                take_found = 1'b1;
                take_port  = candidate;
            end
        end
    end

    // a slot stays out of allocation in the cycle in which its registered done goes to the ports
    reg  [3:0] done_register;
    wire intake = take_found && !check_valid && !gate_valid && !issue_valid && !(&(busy | done_register));

    assign request_ready = intake ? 4'b1 << take_port : 4'b0;

    // the request stays in one register through the compare and the gate, since intake waits for both
    reg        request_xlat;
    reg [1:0]  request_port;
    reg [15:0] request_region_held;
    reg [19:2] request_index_held;

    wire [15:0] request_block = request_index_held[19:4];
    wire [17:0] request_key   = request_xlat ? request_index_held : {2'b0, request_region_held};

    // compare with every live tracker entry, and with the allocation for the entry allocated now. A
    // free entry's fields are stale, and have no reset, so it is left out; if it is allocated on
    // the line later, its allocation sets the slot's late bit.
    wire [15:0] check_match;
    generate
        for (e = 0; e < 16; e = e + 1) begin : tracker_compare
            assign check_match[e] = tracker_live[e] &&
                                    (tracker_region[16*e +: 16] == request_region_held ||
                                     request_xlat && tracker_register[e] && tracker_range_known[e] &&
                                     !below(request_block, tracker_first_block[16*e +: 16]) &&
                                     !below(tracker_last_block[16*e +: 16], request_block));
        end
    endgenerate

    wire        alloc_match  = alloc_fire && (alloc_region == request_region_held ||
                               (request_xlat && !alloc_op && alloc_range_known &&
                                !below(request_block, alloc_first_block) && !below(alloc_last_block, request_block)));
    wire [15:0] alloc_onehot = alloc_fire ? 16'b1 << alloc_entry : 16'b0;
    wire [15:0] alloc_bit    = alloc_match ? alloc_onehot : 16'b0;

    // gate closed by entries on the line that are writing, committed or starting to write
    reg  [15:0] gate_match;
    wire        gate_open = !(|(gate_match & (tracker_writing | tracker_committed | tracker_starting)));

    // slots do not change between the compare and the gate cycle, except by being freed
    reg  [3:0] gate_same;
    wire [3:0] check_same;
    generate
        for (e = 0; e < 4; e = e + 1) begin : slot_same
            assign check_same[e] = xlat[e] == request_xlat && key[18*e +: 18] == request_key;
        end
    endgenerate
    wire gate_merge = |(gate_same & busy & ~install_bit);

    // lowest set bit of four
    function [1:0] lowest;
        input [3:0] set;
        begin
            lowest = set[0] ? 2'd0 : set[1] ? 2'd1 : set[2] ? 2'd2 : {2{set[3]}};
        end
    endfunction

    wire [1:0] merge_slot = lowest(gate_same & busy & ~install_bit);

    wire [1:0] free_slot = lowest(~(busy | done_register));

    wire gate_allocate = gate_valid && gate_open && !gate_merge;

    // every request taken is answered in its gate cycle, to the port that sent it
    assign answer_valid  = gate_valid ? 4'b1 << request_port : 4'b0;
    assign answer_closed = !gate_open;
    assign answer_slot   = gate_merge ? merge_slot : free_slot;

    // command, formed when the slot is allocated
    reg        issue_xlat;
    reg [1:0]  issue_slot;
    reg [25:5] issue_address;

    assign refill_cmd_valid   = issue_valid;
    assign refill_cmd_address = issue_address;
    assign refill_cmd_write   = 1'b0;
    assign refill_cmd_bursts  = 2'd0;
    assign refill_write_valid = 1'b0;
    assign refill_write_data  = 64'd0;

    wire issue_fire = issue_valid && refill_cmd_ready;

    // slots in issue order, since read data return in that order
    reg  [7:0] order;
    reg  [1:0] order_head, order_tail;
    reg  [1:0] beat;
    wire [1:0] read_slot = order[2*order_head +: 2];
    wire       read_done = refill_read_valid && refill_read_last;

    // the beats land in a small ram and are read back into the install line one a cycle
    reg        stage_active, staged, stage_xlat;
    reg [1:0]  stage_slot, stage_beat;
    reg [2:0]  stage_count;
    reg [17:0] stage_key;
    reg [255:0] line;
    wire [63:0] stage_data;

    fre_ram_sdp #(.WIDTH(64), .DEPTH(16), .ADDR_WIDTH(4)) beats (
        .clk(clk),
        .write_enable(refill_read_valid),
        .write_address({read_slot, beat}),
        .write_data(refill_read_data),
        .read_enable(stage_active),
        .read_address({stage_slot, stage_beat}),
        .read_data(stage_data)
    );

    assign install_bit = installed ? 4'b1 << stage_slot : 4'b0;

    wire [3:0] ready_slots = busy & loaded & ~discard;
    wire [3:0] dropped     = busy & loaded & discard & ~install_bit;

    // loaded lines are installed oldest first, so a line that waits for a pin is not passed by
    // newer refills; row s of the age matrix holds the slots allocated before slot s
    reg [15:0] older;

    // a line is staged only while its own position holds no pin and a pin entry is free, so a line
    // that waits for a pin holds back no other. A line leaves one free pin entry to each older
    // loaded line, so younger lines never keep an older one from its pin entry. The position
    // compare is registered, and staging waits one cycle after an install so that the compare has
    // seen the new pin. A translation line does not wait for a pin entry and installs without a
    // pin when none is free, because crossing descriptor pins can hold every entry while they wait
    // for a translation install.
    reg  [3:0]  pin_used, pin_xlat;
    reg  [43:0] pin_position;
    reg  [3:0]  position_pinned;
    reg         install_seen;

    function [2:0] count;
        input [3:0] set;
        begin
            count = {2'b0, set[0]} + {2'b0, set[1]} + {2'b0, set[2]} + {2'b0, set[3]};
        end
    endfunction

    wire [2:0] pins_free = count(~pin_used);

    reg [3:0] stage_ready;
    always @(*) begin : stage_eligible
        integer s;
        for (s = 0; s < 4; s = s + 1)
            stage_ready[s] = ready_slots[s] && !position_pinned[s] &&
                             (xlat[s] || pins_free > count(ready_slots & older[4*s +: 4]));
    end

    reg [1:0] ready_slot;
    always @(*) begin : oldest_ready
        integer s;
        ready_slot = 2'd0;
        for (s = 3; s >= 0; s = s - 1)
            if (stage_ready[s] && !(|(stage_ready & older[4*s +: 4])))
                ready_slot = s[1:0];
    end

    wire stage_start = !stage_active && !staged && !install_seen && |stage_ready;
    wire stage_lost  = dropped[stage_slot] && (stage_active || staged);

    // pins: an installed line keeps its cache position from other installs until the ports have
    // seen again every lookup that the install woke; the ports' levels are ignored for three cycles
    // while they take the install in
    wire [3:0]  pin_taken;

    wire [10:0] stage_position = stage_xlat ? stage_key[10:0] : {1'b0, stage_key[9:0]};
    wire [3:0]  pin_blocks, pin_released;
    generate
        for (e = 0; e < 4; e = e + 1) begin : pins
            reg [1:0] young;

            assign pin_blocks[e]   = pin_used[e] && pin_xlat[e] == stage_xlat &&
                                     pin_position[11*e +: 11] == stage_position;
            assign pin_released[e] = pin_used[e] && young == 2'd0 &&
                                     !(pin_hold[e] || pin_hold[4 + e] || pin_hold[8 + e] || pin_hold[12 + e]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    young <= 2'd0;
                else if (pin_taken[e])
                    young <= 2'd3;
                else if (young != 2'd0)
                    young <= young - 2'd1;
            end
        end
    endgenerate

    wire [1:0] free_pin = lowest(~pin_used);

    // pinned positions, one compare of each slot against every pin
    reg [3:0] slot_pinned;
    always @(*) begin : slot_pin_compare
        integer s, p;
        reg [10:0] position;
        for (s = 0; s < 4; s = s + 1) begin
            position       = xlat[s] ? key[18*s +: 11] : {1'b0, key[18*s +: 10]};
            slot_pinned[s] = 1'b0;
            for (p = 0; p < 4; p = p + 1)
                if (pin_used[p] && pin_xlat[p] == xlat[s] && pin_position[11*p +: 11] == position)
                    slot_pinned[s] = 1'b1;
        end
    end

    always @(posedge clk) begin
        position_pinned <= slot_pinned;
    end

    wire pin_left     = !(&pin_used);
    wire install_open = !(|pin_blocks) && (pin_left || stage_xlat);

    // install offered from registers, set in the cycle in which the line becomes staged. The offer
    // sees a write start of its own cycle through start_hit, as the discard bit would, and pins
    // change only by releases while a line is staged, so install_open a cycle old is safe.
    reg  desc_install_offer, xlat_install_offer;
    wire install_fire = desc_install_offer && desc_install_grant || xlat_install_offer && xlat_install_grant;
    wire stage_full   = stage_active && stage_count == 3'd4;
    wire offer_next   = (staged && !installed || stage_full) && !stage_lost && !install_fire &&
                        !discard[stage_slot] && !start_hit[stage_slot] && install_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_install_offer <= 1'b0;
            xlat_install_offer <= 1'b0;
            installed          <= 1'b0;
        end else begin
            desc_install_offer <= offer_next && !stage_xlat;
            xlat_install_offer <= offer_next && stage_xlat;
            installed          <= install_fire;
        end
    end

    assign desc_install_valid  = desc_install_offer;
    assign desc_install_region = stage_key[15:0];
    assign desc_install_data   = line;
    assign xlat_install_valid  = xlat_install_offer;
    assign xlat_install_index  = stage_key;
    assign xlat_install_data   = line;

    // the registered grant updates the pins, the slots and the staging, and done and the pin
    // announcement leave from registers a cycle later, which keeps the caches' install grants off
    // the refill unit's enables and the ports' exit logic
    wire      pin_now = installed && pin_left;
    reg       pin_valid_register, pin_translation_register;
    reg [1:0] pin_slot_register, pin_index_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_register      <= 4'b0;
            pin_valid_register <= 1'b0;
        end else begin
            done_register      <= install_bit | dropped;
            pin_valid_register <= pin_now;
        end
    end

    always @(posedge clk) begin
        pin_slot_register        <= stage_slot;
        pin_index_register       <= free_pin;
        pin_translation_register <= stage_xlat;
    end

    assign done            = done_register;
    assign pin_valid       = pin_valid_register;
    assign pin_slot        = pin_slot_register;
    assign pin_index       = pin_index_register;
    assign pin_translation = pin_translation_register;

    assign pin_taken = pin_now ? 4'b1 << free_pin : 4'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pin_used <= 4'b0;
        else
            pin_used <= (pin_used & ~pin_released) | pin_taken;
    end

    always @(posedge clk) begin : pin_lines
        integer s;
        for (s = 0; s < 4; s = s + 1)
            if (pin_taken[s]) begin
                pin_xlat[s]               <= stage_xlat;
                pin_position[11*s +: 11]  <= stage_position;
            end
    end

    // discard marking: a slot keeps the entries on its line at the gate, and an allocation on the
    // line after the gate sets its late bit; a write start of one of those entries, or any write
    // start while late, marks the slot. An install before the write start is overwritten later.
    reg  [63:0] slot_match;
    reg  [3:0]  late;
    wire [3:0]  alloc_hit;
    wire        starting = |tracker_starting;
    generate
        for (e = 0; e < 4; e = e + 1) begin : slot_compare
            wire [15:0] block = key[18*e + 2 +: 16];
            assign alloc_hit[e] = alloc_fire && busy[e] &&
                                  (xlat[e] ? !alloc_op && alloc_range_known && !below(block, alloc_first_block) &&
                                             !below(alloc_last_block, block)
                                           : alloc_region == key[18*e +: 16]);
            assign start_hit[e] = busy[e] && (|(slot_match[16*e +: 16] & tracker_starting) || late[e] && starting);
        end
    endgenerate

    wire [3:0] allocate_bit = gate_allocate ? 4'b1 << free_slot : 4'b0;
    wire [3:0] loaded_bit   = read_done ? 4'b1 << read_slot : 4'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy             <= 4'b0;
            discard          <= 4'b0;
            late             <= 4'b0;
            loaded           <= 4'b0;
            pointer          <= 2'd0;
            check_valid      <= 1'b0;
            gate_valid       <= 1'b0;
            issue_valid      <= 1'b0;
            order_head       <= 2'd0;
            order_tail       <= 2'd0;
            beat             <= 2'd0;
            stage_active     <= 1'b0;
            staged           <= 1'b0;
            install_seen     <= 1'b0;
            stat_desc_refill <= 1'b0;
            stat_xlat_refill <= 1'b0;
        end else begin
            // intake, compare, gate
            check_valid <= intake;
            gate_valid  <= check_valid;
            if (intake)
                pointer <= take_port + 2'd1;

            // slots
            busy    <= (busy | allocate_bit) & ~install_bit & ~dropped;
            discard <= (discard & ~allocate_bit) | start_hit;
            late    <= (late & ~allocate_bit) | alloc_hit;
            loaded  <= (loaded & ~allocate_bit) | loaded_bit;

            if (gate_allocate)
                issue_valid <= 1'b1;
            else if (issue_fire)
                issue_valid <= 1'b0;

            stat_desc_refill <= issue_fire && !issue_xlat;
            stat_xlat_refill <= issue_fire && issue_xlat;

            // read order
            if (issue_fire)
                order_tail <= order_tail + 2'd1;
            if (read_done)
                order_head <= order_head + 2'd1;
            if (refill_read_valid)
                beat <= read_done ? 2'd0 : beat + 2'd1;

            // staging of one loaded line at a time
            install_seen <= installed;
            if (stage_lost) begin
                stage_active <= 1'b0;
                staged       <= 1'b0;
            end else if (stage_start)
                stage_active <= 1'b1;
            else if (stage_full) begin
                stage_active <= 1'b0;
                staged       <= 1'b1;
            end else if (installed)
                staged       <= 1'b0;
        end
    end

    always @(posedge clk) begin : slot_data
        integer slot, n;
        if (intake) begin
            request_xlat <= request_kind[take_port];
            request_port <= take_port;
            case (take_port)
                2'd0: begin request_region_held <= request_region[0 +: 16];  request_index_held <= request_index[2 +: 18];  end
                2'd1: begin request_region_held <= request_region[16 +: 16]; request_index_held <= request_index[22 +: 18]; end
                2'd2: begin request_region_held <= request_region[32 +: 16]; request_index_held <= request_index[42 +: 18]; end
                default: begin request_region_held <= request_region[48 +: 16]; request_index_held <= request_index[62 +: 18]; end
            endcase
        end

        gate_match <= (check_match & ~alloc_onehot) | alloc_bit;
        gate_same  <= check_same;

        for (slot = 0; slot < 4; slot = slot + 1)
            if (gate_allocate && free_slot == slot[1:0])
                slot_match[16*slot +: 16] <= (gate_match & ~alloc_onehot) | alloc_bit;

        if (gate_allocate) begin
            for (n = 0; n < 4; n = n + 1)
                older[4*n + {30'd0, free_slot}] <= 1'b0;
            older[4*free_slot +: 4]   <= busy;
            xlat[free_slot]           <= request_xlat;
            case (free_slot)
                2'd0: key[0 +: 18]  <= request_key;
                2'd1: key[18 +: 18] <= request_key;
                2'd2: key[36 +: 18] <= request_key;
                default: key[54 +: 18] <= request_key;
            endcase
            issue_xlat                <= request_xlat;
            issue_slot                <= free_slot;
            issue_address             <= request_xlat ? {3'b010, request_index_held} : {5'b0, request_region_held};
        end

        if (issue_fire)
            case (order_tail)
                2'd0: order[1:0] <= issue_slot;
                2'd1: order[3:2] <= issue_slot;
                2'd2: order[5:4] <= issue_slot;
                default: order[7:6] <= issue_slot;
            endcase

        if (stage_start) begin
            stage_slot  <= ready_slot;
            stage_beat  <= 2'd0;
            stage_count <= 3'd0;
            stage_xlat  <= xlat[ready_slot];
            case (ready_slot)
                2'd0: stage_key <= key[0 +: 18];
                2'd1: stage_key <= key[18 +: 18];
                2'd2: stage_key <= key[36 +: 18];
                default: stage_key <= key[54 +: 18];
            endcase
        end else if (stage_active) begin
            stage_beat  <= stage_beat + 2'd1;
            stage_count <= stage_count + 3'd1;
        end
        if (stage_active && stage_count != 3'd0)
            line <= {stage_data, line[255:64]};
    end

endmodule
