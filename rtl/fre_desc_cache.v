module fre_desc_cache #(
    parameter READ_LATENCY = 4
) (
    input          clk,
    input          rst_n,

    input  [3:0]   read_valid,
    input  [63:0]  read_region,
    output [3:0]   read_grant,
    output [3:0]   result_valid,
    output [3:0]   result_hit,
    output [511:0] result_data,
    output [3:0]   result_corrected,
    output [3:0]   result_uncorrectable,

    input          probe_valid,
    input  [15:0]  probe_region,
    output         probe_grant,
    output         probe_result_valid,
    output         probe_hit,
    output [255:0] probe_data,
    output         probe_corrected,
    output         probe_uncorrectable,

    // the tag field of write_data is replaced, and a drop needs only the line
    /* verilator lint_off UNUSEDSIGNAL */
    input          write_valid,
    input  [15:0]  write_region,
    input  [255:0] write_data,
    output         write_grant,

    input          drop_valid,
    input  [15:0]  drop_region,
    /* verilator lint_on UNUSEDSIGNAL */

    // a commit is taken only in a cycle reserved for it in the cycle before
    input          write_commit,
    input          reserve_valid,
    input          drop_next,
    output reg     reserved,

    input          inject_arm,
    input          inject_valid,
    input  [71:0]  inject_mask,
    output reg     inject_done,

    output         ready,
    output [2:0]   stat_corrected,
    output [2:0]   stat_uncorrectable
);

    localparam CONTROL_WIDTH = 4 + 4 + 4 + 4 + 4 + 3 + 3;
    localparam DATA_WIDTH    = 512 + 256;

    genvar g;

    // request fields
    wire [9:0] read_line [0:3];
    wire [5:0] read_tag  [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : fields
            assign read_line[g] = read_region[16*g +: 10];
            assign read_tag[g]  = read_region[16*g + 10 +: 6];
        end
    endgenerate

    // valid bits cleared after reset, two rows a cycle in both copies
    reg       sweeping;
    reg [8:0] sweep_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping  <= 1'b1;
            sweep_row <= 9'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 9'd1;
            if (&sweep_row)
                sweeping <= 1'b0;
        end
    end

    assign ready = !sweeping;

    // read ports 0 and 1 are ports A and B of lookup copy 0, ports 2 and 3 those of copy 1. A write
    // takes port A of both copies and a probe port B of copy 0, so every cycle without a drop keeps
    // at least read port 3.
    reg [1:0] pointer;
    reg       write_take, probe_take;
    reg [3:0] eligible, joins, port_active, grant;
    reg [1:0] place [0:3];
    reg [1:0] port_rank [0:3];
    reg [1:0] port_slot [0:3];
    reg [11:0] leaders;
    reg [15:0] owners;
    reg       left_found;
    reg [1:0] left_slot;

    // reads of one region share a ram port, and the first of them from the pointer leads
    reg [15:0] same_region;

    always @(*) begin : sharing
        integer p, q;
        same_region = 16'b0;
        for (p = 0; p < 4; p = p + 1) begin
            same_region[5*p] = 1'b1;
            for (q = p + 1; q < 4; q = q + 1) begin
                same_region[4*p+q] = read_region[16*p +: 16] == read_region[16*q +: 16];
                same_region[4*q+p] = same_region[4*p+q];
            end
        end
    end

    // leading reads in order from the pointer, each slot under its found flag
    function [11:0] order;
        input [3:0] leading;
        input [1:0] start;
        integer k;
        reg [1:0] slot;
        begin
            order = 12'b0;
            for (k = 0; k < 4; k = k + 1) begin
                slot = start + k[1:0];
                if (leading[slot]) begin
                    if (!order[2])
                        order[2:0] = {1'b1, slot};
                    else if (!order[5])
                        order[5:3] = {1'b1, slot};
                    else if (!order[8])
                        order[8:6] = {1'b1, slot};
                    else
                        order[11:9] = {1'b1, slot};
                end
            end
        end
    endfunction

    always @(*) begin : arbitration
        integer p, q, k;
        reg [2:0] leader;

        // a drop takes the cycle and is never refused
        write_take = write_commit ? reserved : ready && write_valid && !drop_valid;
        probe_take = ready && probe_valid && !drop_valid && !(write_valid && probe_region[9:0] == write_region[9:0]);

        for (p = 0; p < 4; p = p + 1) begin
            place[p]    = p[1:0] - pointer;
            eligible[p] = ready && read_valid[p] && !drop_valid &&
                          !(write_valid && read_line[p] == write_region[9:0]);
        end
        for (q = 0; q < 4; q = q + 1) begin
            joins[q] = 1'b0;
            for (p = 0; p < 4; p = p + 1)
                if (p != q && read_valid[p] && same_region[4*p+q] && place[p] < place[q])
                    joins[q] = 1'b1;
        end
        leaders = order(eligible & ~joins, pointer);

        // each free read port takes the leader of its rank among the free ports
        port_rank[0] = 2'd0;
        port_rank[1] = {1'b0, !write_take};
        port_rank[2] = {1'b0, !probe_take} + 2'd1;
        port_rank[3] = {!write_take, !probe_take};
        grant  = 4'b0;
        owners = 16'b0;
        for (k = 0; k < 4; k = k + 1) begin
            leader         = leaders[3*port_rank[k] +: 3];
            port_slot[k]   = leader[1:0];
            port_active[k] = leader[2] && (k == 3 || (k == 1 ? !probe_take : !write_take));
            for (q = 0; q < 4; q = q + 1)
                owners[4*k+q] = port_active[k] && eligible[q] && same_region[4*leader[1:0]+q];
            grant = grant | owners[4*k +: 4];
        end

        // the first leader that no free port takes
        leader     = write_take ? (probe_take ? leaders[5:3] : leaders[8:6]) :
                                  (probe_take ? leaders[11:9] : 3'b0);
        left_found = leader[2];
        left_slot  = leader[1:0];
    end

    assign read_grant  = grant;
    assign write_grant = write_take;
    assign probe_grant = probe_take;

    // the pointer goes to the first read left waiting and stays while none is, so a port that
    // loses a read cycle is first in the next one
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pointer <= 2'd0;
        else if (left_found)
            pointer <= left_slot;

    // commit reservation for the next cycle; only a drop from the probe path can take that cycle,
    // and a drop from a lookup port waits instead, outside the cache
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reserved <= 1'b0;
        else
            reserved <= ready && reserve_valid && !drop_next;

    // write encode and injection
    wire [63:0] word [0:3];
    wire [7:0]  check [0:3];
    reg         inject_used;
    wire        inject_pending = inject_arm && !inject_used;
    wire        inject_data    = inject_pending && !inject_valid;
    wire        inject_word    = inject_pending && inject_valid;
    wire        drop_take      = ready && drop_valid;
    wire        inject_taken   = write_take || (inject_valid && drop_take);

    assign word[0] = {write_data[63:22], write_region[15:10], write_data[15:0]};
    assign word[1] = write_data[127:64];
    assign word[2] = write_data[191:128];
    assign word[3] = write_data[255:192];

    generate
        for (g = 0; g < 4; g = g + 1) begin : encoders
            fre_secded_encode encode (.data(word[g]), .check(check[g]));
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_used <= 1'b0;
            inject_done <= 1'b0;
        end else begin
            if (!inject_arm)
                inject_used <= 1'b0;
            else if (inject_taken)
                inject_used <= 1'b1;
            inject_done <= inject_pending && inject_taken;
        end
    end

    // ram commands registered to keep the arbiter off the block ram inputs. Port A of both lookup
    // copies takes a write's lookup row, port B of copy 0 a probe, port B of both copies a drop.
    reg [3:0]   command_read;
    reg         command_write, command_probe, command_clear, command_sweep;
    reg [9:0]   command_address [0:3];
    reg [9:0]   command_write_line, command_probe_line;
    reg [143:0] command_lookup_row, command_upper_row;
    reg [3:0]   command_valid_set, command_valid_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_read  <= 4'b0;
            command_write <= 1'b0;
            command_probe <= 1'b0;
            command_clear <= 1'b0;
            command_sweep <= 1'b0;
        end else begin
            command_read  <= port_active;
            command_write <= write_take;
            command_probe <= probe_take;
            command_clear <= drop_take;
            command_sweep <= sweeping;
        end
    end

    always @(posedge clk) begin : addresses
        integer k;
        for (k = 0; k < 4; k = k + 1)
            if (sweeping)
                command_address[k] <= {sweep_row, k[0]};
            else if (k[0] == 1'b0 && write_take)
                command_address[k] <= write_region[9:0];
            else if (k[0] == 1'b1 && drop_valid)
                command_address[k] <= drop_region[9:0];
            else if (k == 1 && probe_take)
                command_address[k] <= probe_region[9:0];
            else
                command_address[k] <= read_line[port_slot[k]];
        command_write_line <= write_region[9:0];
        command_probe_line <= probe_region[9:0];
    end

    always @(posedge clk) begin
        command_lookup_row  <= {check[1], word[1], {check[0], word[0]} ^ (inject_data ? inject_mask : 72'd0)};
        command_upper_row   <= {check[3], word[3], check[2], word[2]};
        command_valid_set   <= sweeping ? 4'b0000 : 4'b1111 ^ (inject_word ? inject_mask[3:0] : 4'b0000);
        command_valid_clear <= inject_word && drop_take ? inject_mask[3:0] : 4'b0000;
    end

    // lookup copies, each with its valid ram, and the upper rows
    wire [143:0] read_data [0:3];
    wire [3:0]   read_valid_bits [0:3];
    wire [143:0] upper_data;

    generate
        for (g = 0; g < 2; g = g + 1) begin : copies
            fre_ram_tdp #(.WIDTH(4), .DEPTH(1024), .ADDR_WIDTH(10)) valid_ram (
                .clk(clk),
                .a_enable(command_read[2*g] || command_write || command_sweep),
                .a_write(command_write || command_sweep),
                .a_address(command_address[2*g]),
                .a_write_data(command_valid_set),
                .a_read_data(read_valid_bits[2*g]),
                .b_enable(command_read[2*g+1] || (g == 0 && command_probe) || command_clear || command_sweep),
                .b_write(command_clear || command_sweep),
                .b_address(command_address[2*g+1]),
                .b_write_data(command_valid_clear),
                .b_read_data(read_valid_bits[2*g+1])
            );

            fre_ram_tdp #(.WIDTH(144), .DEPTH(1024), .ADDR_WIDTH(10)) lookup_ram (
                .clk(clk),
                .a_enable(command_read[2*g] || command_write),
                .a_write(command_write),
                .a_address(command_address[2*g]),
                .a_write_data(command_lookup_row),
                .a_read_data(read_data[2*g]),
                .b_enable(command_read[2*g+1] || (g == 0 && command_probe)),
                .b_write(1'b0),
                .b_address(command_address[2*g+1]),
                .b_write_data(144'd0),
                .b_read_data(read_data[2*g+1])
            );
        end
    endgenerate

    /* verilator lint_off PINCONNECTEMPTY */
    fre_ram_tdp #(.WIDTH(144), .DEPTH(1024), .ADDR_WIDTH(10)) upper_ram (
        .clk(clk),
        .a_enable(command_write),
        .a_write(1'b1),
        .a_address(command_write_line),
        .a_write_data(command_upper_row),
        .a_read_data(),
        .b_enable(command_probe),
        .b_write(1'b0),
        .b_address(command_probe_line),
        .b_write_data(144'd0),
        .b_read_data(upper_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // granted reads through the rams; owner bit 4k + p marks read port k as the read of lookup
    // port p, and a probe reads port 1 and the upper row
    reg [3:0]  request_active, issued_active, stored_valid, stored_valid_corrected, stored_valid_failed;
    reg        request_probe, issued_probe, stored_probe;
    reg [15:0] request_owner, issued_owner, stored_owner;
    reg [23:0] request_tag, issued_tag, stored_tag;
    reg [575:0] stored_data;
    reg [143:0] stored_upper;

    // a valid word holds its line's valid bit four times, a code of distance 4: weight 3 or 4 reads
    // as valid, 0 or 1 as not valid, and 2 is uncorrectable
    wire [3:0] valid_set, valid_corrected, valid_failed;

    generate
        for (g = 0; g < 4; g = g + 1) begin : valid_decoders
            wire [3:0] bits   = read_valid_bits[g];
            wire [2:0] weight = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};

            assign valid_set[g]       = weight[2] || weight == 3'd3;
            assign valid_corrected[g] = weight[0];
            assign valid_failed[g]    = weight == 3'd2;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 4'b0;
            request_probe  <= 1'b0;
            request_owner  <= 16'b0;
            issued_active  <= 4'b0;
            issued_probe   <= 1'b0;
            issued_owner   <= 16'b0;
            stored_valid   <= 4'b0;
            stored_valid_corrected <= 4'b0;
            stored_valid_failed    <= 4'b0;
            stored_probe   <= 1'b0;
            stored_owner   <= 16'b0;
        end else begin
            request_active <= port_active | {2'b0, probe_take, 1'b0};
            request_probe  <= probe_take;
            request_owner  <= owners;

            issued_active <= request_active;
            issued_probe  <= request_probe;
            issued_owner  <= request_owner;

            stored_valid           <= issued_active & valid_set;
            stored_valid_corrected <= issued_active & valid_corrected;
            stored_valid_failed    <= issued_active & valid_failed;
            stored_probe <= issued_probe;
            stored_owner <= issued_owner;
        end
    end

    always @(posedge clk) begin : request_tags
        integer k;
        for (k = 0; k < 4; k = k + 1)
            request_tag[6*k +: 6] <= k == 1 && probe_take ? probe_region[15:10] : read_tag[port_slot[k]];
    end

    always @(posedge clk) begin
        issued_tag   <= request_tag;
        stored_tag   <= issued_tag;
        stored_data  <= {read_data[3], read_data[2], read_data[1], read_data[0]};
        stored_upper <= upper_data;
    end

    // decode, tag check and steering
    wire [127:0] decoded [0:3];
    wire [3:0]   corrected_here, failed_here, tag_match;
    wire [127:0] upper_decoded;
    wire [1:0]   upper_single, upper_double;

    generate
        for (g = 0; g < 4; g = g + 1) begin : decoders
            wire [1:0] single, double;

            fre_secded_decode low (
                .data(stored_data[144*g +: 64]), .check(stored_data[144*g+64 +: 8]),
                .corrected(decoded[g][63:0]), .single_error(single[0]), .double_error(double[0])
            );
            fre_secded_decode high (
                .data(stored_data[144*g+72 +: 64]), .check(stored_data[144*g+136 +: 8]),
                .corrected(decoded[g][127:64]), .single_error(single[1]), .double_error(double[1])
            );

            assign corrected_here[g] = stored_valid_corrected[g] || (stored_valid[g] && |single);
            assign failed_here[g]    = stored_valid_failed[g] || (stored_valid[g] && |double);
            assign tag_match[g]      = decoded[g][21:16] == stored_tag[6*g +: 6];
        end
    endgenerate

    fre_secded_decode upper_low (
        .data(stored_upper[63:0]), .check(stored_upper[71:64]),
        .corrected(upper_decoded[63:0]), .single_error(upper_single[0]), .double_error(upper_double[0])
    );
    fre_secded_decode upper_high (
        .data(stored_upper[135:72]), .check(stored_upper[143:136]),
        .corrected(upper_decoded[127:64]), .single_error(upper_single[1]), .double_error(upper_double[1])
    );

    reg [3:0]   next_valid, next_hit, next_corrected, next_uncorrectable;
    reg [511:0] next_data;
    reg         next_probe_valid, next_probe_hit, next_probe_corrected, next_probe_uncorrectable;
    reg [255:0] next_probe_data;
    reg [2:0]   count_corrected, count_uncorrectable;

    always @(*) begin : steering
        integer p, k;
        reg probe_failed;
        next_valid         = 4'b0;
        next_hit           = 4'b0;
        next_corrected     = 4'b0;
        next_uncorrectable = 4'b0;
        next_data          = 512'b0;
        for (p = 0; p < 4; p = p + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                next_valid[p]         = next_valid[p] | stored_owner[4*k+p];
                next_hit[p]           = next_hit[p] | (stored_owner[4*k+p] && stored_valid[k] && tag_match[k] && !failed_here[k]);
                next_corrected[p]     = next_corrected[p] | (stored_owner[4*k+p] && corrected_here[k] && !failed_here[k]);
                next_uncorrectable[p] = next_uncorrectable[p] | (stored_owner[4*k+p] && failed_here[k]);
                next_data[128*p +: 128] = next_data[128*p +: 128] | (stored_owner[4*k+p] && stored_valid[k] ? decoded[k] : 128'b0);
            end
        end

        // the valid word of the lookup row qualifies the whole probe, so both rows count together
        probe_failed             = failed_here[1] || (stored_valid[1] && |upper_double);
        next_probe_valid         = stored_probe;
        next_probe_hit           = stored_probe && stored_valid[1] && tag_match[1] && !probe_failed;
        next_probe_corrected     = stored_probe && (corrected_here[1] || (stored_valid[1] && |upper_single)) &&
                                   !probe_failed;
        next_probe_uncorrectable = stored_probe && probe_failed;
        next_probe_data          = stored_probe && stored_valid[1] ? {upper_decoded, decoded[1]} : 256'b0;

        // at most five results a cycle, four lookup reads and a probe
        count_corrected     = {2'b0, next_probe_corrected};
        count_uncorrectable = {2'b0, next_probe_uncorrectable};
        for (p = 0; p < 4; p = p + 1) begin
            count_corrected     = count_corrected + {2'b0, next_corrected[p]};
            count_uncorrectable = count_uncorrectable + {2'b0, next_uncorrectable[p]};
        end
    end

    // output registers, then any further delay; only the control half is reset
    reg [CONTROL_WIDTH-1:0] control_out;
    reg [DATA_WIDTH-1:0]    data_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            control_out <= {CONTROL_WIDTH{1'b0}};
        else
            control_out <= {next_valid, next_hit, next_corrected, next_uncorrectable,
                            next_probe_valid, next_probe_hit, next_probe_corrected, next_probe_uncorrectable,
                            count_corrected, count_uncorrectable};
    end

    always @(posedge clk)
        data_out <= {next_data, next_probe_data};

    wire [CONTROL_WIDTH-1:0] control_delayed;
    wire [DATA_WIDTH-1:0]    data_delayed;

    generate
        if (READ_LATENCY > 4) begin : delay
            reg [CONTROL_WIDTH-1:0] control_stage [0:READ_LATENCY-5];
            reg [DATA_WIDTH-1:0]    data_stage [0:READ_LATENCY-5];

            always @(posedge clk or negedge rst_n) begin : control_shift
                integer s;
                if (!rst_n)
                    for (s = 0; s < READ_LATENCY - 4; s = s + 1)
                        control_stage[s] <= {CONTROL_WIDTH{1'b0}};
                else begin
                    control_stage[0] <= control_out;
                    for (s = 1; s < READ_LATENCY - 4; s = s + 1)
                        control_stage[s] <= control_stage[s-1];
                end
            end

            always @(posedge clk) begin : data_shift
                integer s;
                data_stage[0] <= data_out;
                for (s = 1; s < READ_LATENCY - 4; s = s + 1)
                    data_stage[s] <= data_stage[s-1];
            end

            assign control_delayed = control_stage[READ_LATENCY-5];
            assign data_delayed    = data_stage[READ_LATENCY-5];
        end else begin : direct
            assign control_delayed = control_out;
            assign data_delayed    = data_out;
        end
    endgenerate

    assign {result_valid, result_hit, result_corrected, result_uncorrectable,
            probe_result_valid, probe_hit, probe_corrected, probe_uncorrectable,
            stat_corrected, stat_uncorrectable} = control_delayed;
    assign {result_data, probe_data} = data_delayed;

endmodule
