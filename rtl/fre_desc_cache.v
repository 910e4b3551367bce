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

    // a commit is taken only on a bank reserved for it in the cycle before
    input          write_commit,
    input          reserve_valid,
    input  [9:0]   reserve_line,
    input  [1:0]   drop_next,
    output reg [1:0] reserved,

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

    // valid bits cleared after reset, two lookup rows a bank a cycle
    reg       sweeping;
    reg [7:0] sweep_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping  <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 8'd1;
            if (&sweep_row)
                sweeping <= 1'b0;
        end
    end

    assign ready = !sweeping;

    // bank arbitration
    reg [1:0] reads_owed;
    reg       probe_owed;
    reg [3:0] pointer;

    reg [7:0] reads_here, reads_other;
    reg [1:0] write_here, probe_here, drop_here, reads_first;
    reg [1:0] write_take, probe_take;
    reg [1:0] found_first, found_second, found_third;
    reg [3:0] first, second, third;
    reg [3:0] grant, joins;
    reg [1:0] place [0:3];
    reg [15:0] owners;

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

    // first three leading reads from the pointer, each slot under its found flag
    function [8:0] order;
        input [3:0] leading;
        input [1:0] start;
        integer k;
        reg [1:0] slot;
        begin
            order = 9'b0;
            for (k = 0; k < 4; k = k + 1) begin
                slot = start + k[1:0];
                if (leading[slot]) begin
                    if (!order[2])
                        order[2:0] = {1'b1, slot};
                    else if (!order[5])
                        order[5:3] = {1'b1, slot};
                    else if (!order[8])
                        order[8:6] = {1'b1, slot};
                end
            end
        end
    endfunction

    // owners of the two ram ports, {second, first}, each the reads of its leader's region
    function [7:0] owners_of;
        input [3:0]  wanted;
        input [5:0]  chosen;
        input [15:0] same;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1) begin
                owners_of[q]     = chosen[2] && wanted[q] && same[4*chosen[1:0]+q];
                owners_of[4 + q] = chosen[5] && wanted[q] && same[4*chosen[4:3]+q];
            end
        end
    endfunction

    // both candidate sets are ordered in parallel with the write and probe decisions, which only
    // choose between the results, to keep the ordering off the install and commit paths
    reg [8:0] order_here [0:1];
    reg [8:0] order_other [0:1];
    reg [8:0] picked;

    always @(*) begin : arbitration
        integer b, p, q;
        grant = 4'b0;
        for (p = 0; p < 4; p = p + 1)
            place[p] = p[1:0] - pointer[2*read_line[p][0] +: 2];
        for (q = 0; q < 4; q = q + 1) begin
            joins[q] = 1'b0;
            for (p = 0; p < 4; p = p + 1)
                if (p != q && read_valid[p] && same_region[4*p+q] && place[p] < place[q])
                    joins[q] = 1'b1;
        end
        for (b = 0; b < 2; b = b + 1) begin
            // a drop clears the valid bits of a lookup row through port b and is never refused
            write_here[b] = ready && write_valid && write_region[0] == b[0];
            probe_here[b] = ready && probe_valid && probe_region[0] == b[0];
            drop_here[b]  = ready && drop_valid && drop_region[0] == b[0];
            for (p = 0; p < 4; p = p + 1) begin
                // a drop's bank grants no read, which keeps its region compare off the read grants
                reads_here[4*b+p]  = ready && read_valid[p] && read_line[p][0] == b[0] && !drop_here[b];
                reads_other[4*b+p] = reads_here[4*b+p] && !(write_here[b] && read_line[p] == write_region[9:0]);
            end

            reads_first[b] = reads_owed[b] && |reads_other[4*b +: 4];
            write_take[b]  = write_commit ? reserved[b] :
                             write_here[b] && !drop_here[b] && !reads_first[b] &&
                             !(probe_here[b] && probe_owed && probe_region[9:0] != write_region[9:0]);
            probe_take[b]  = probe_here[b] && !drop_here[b] && !reads_first[b] && !write_take[b];

            order_here[b]  = order(reads_here[4*b +: 4] & ~joins, pointer[2*b +: 2]);
            order_other[b] = order(reads_other[4*b +: 4] & ~joins, pointer[2*b +: 2]);

            if (reads_first[b]) begin
                picked           = order_other[b];
                owners[8*b +: 8] = owners_of(reads_other[4*b +: 4], order_other[b][5:0], same_region);
            end else if (write_take[b] || probe_take[b]) begin
                picked           = 9'b0;
                owners[8*b +: 8] = 8'b0;
            end else begin
                picked           = order_here[b];
                owners[8*b +: 8] = owners_of(reads_here[4*b +: 4], order_here[b][5:0], same_region);
            end

            {found_third[b], third[2*b +: 2], found_second[b], second[2*b +: 2], found_first[b], first[2*b +: 2]} = picked;
            grant = grant | owners[8*b +: 4] | owners[8*b+4 +: 4];
        end
    end

    assign read_grant  = grant;
    assign write_grant = |write_take;
    assign probe_grant = |probe_take;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : arbiter_state
            // the pointer goes to the first read left waiting and stays while none is, so a port
            // that loses a read cycle is first in the next one
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    pointer[2*b +: 2] <= 2'd0;
                else if (found_third[b])
                    pointer[2*b +: 2] <= third[2*b +: 2];
        end
    endgenerate

    wire [1:0] reads_owed_next = {(write_take[1] || probe_take[1]) && |reads_here[7:4],
                                  (write_take[0] || probe_take[0]) && |reads_here[3:0]};
    wire       probe_owed_next = probe_valid && !probe_grant;

    // commit reservation for the next cycle. Everything that could refuse the commit then is known
    // now: reads owed, a probe owed on another line of the bank, and a drop from the probe path.
    // A drop from a lookup port waits instead, outside the cache.
    reg [1:0] reserve_ok;
    always @(*) begin : reservation
        integer n;
        for (n = 0; n < 2; n = n + 1)
            reserve_ok[n] = ready && reserve_valid && reserve_line[0] == n[0] && !reads_owed_next[n] &&
                            !drop_next[n] &&
                            !(probe_owed_next && probe_region[0] == n[0] && probe_region[9:0] != reserve_line);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_owed <= 2'b0;
            probe_owed <= 1'b0;
            reserved   <= 2'b0;
        end else begin
            reads_owed <= reads_owed_next;
            probe_owed <= probe_owed_next;
            reserved   <= reserve_ok;
        end
    end

    // write encode and injection
    wire [63:0] word [0:3];
    wire [7:0]  check [0:3];
    reg         inject_used;
    wire        inject_pending = inject_arm && !inject_used;
    wire        inject_data    = inject_pending && !inject_valid;
    wire        inject_word    = inject_pending && inject_valid;
    wire        inject_taken   = write_grant || (inject_valid && |drop_here);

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

    // ram commands registered to keep the arbiter off the block ram inputs; port a takes the
    // lookup row of writes and probes, port b the other row or a drop
    reg [1:0]   command_a, command_b, command_write, command_clear;
    reg         command_sweep;
    reg [19:0]  command_address_a, command_address_b;
    reg [143:0] command_lookup_row, command_other_row;
    reg [3:0]   command_valid_set, command_valid_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_a     <= 2'b0;
            command_b     <= 2'b0;
            command_write <= 2'b0;
            command_clear <= 2'b0;
            command_sweep <= 1'b0;
        end else begin
            command_a     <= write_take | probe_take | found_first;
            command_b     <= write_take | probe_take | found_second;
            command_write <= write_take;
            command_clear <= drop_here;
            command_sweep <= sweeping;
        end
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : addresses
            always @(posedge clk) begin
                if (sweeping)
                    command_address_a[10*g +: 10] <= {sweep_row, 2'b00};
                else if (write_take[g])
                    command_address_a[10*g +: 10] <= {write_region[9:1], 1'b0};
                else if (probe_take[g])
                    command_address_a[10*g +: 10] <= {probe_region[9:1], 1'b0};
                else
                    command_address_a[10*g +: 10] <= {read_line[first[2*g +: 2]][9:1], 1'b0};

                if (sweeping)
                    command_address_b[10*g +: 10] <= {sweep_row, 2'b10};
                else if (write_take[g])
                    command_address_b[10*g +: 10] <= {write_region[9:1], 1'b1};
                else if (probe_take[g])
                    command_address_b[10*g +: 10] <= {probe_region[9:1], 1'b1};
                else if (drop_here[g])
                    command_address_b[10*g +: 10] <= {drop_region[9:1], 1'b0};
                else
                    command_address_b[10*g +: 10] <= {read_line[second[2*g +: 2]][9:1], 1'b0};
            end
        end
    endgenerate

    // a write takes the valid injection before a drop on the other bank in the same cycle
    always @(posedge clk) begin
        command_lookup_row  <= {check[1], word[1], {check[0], word[0]} ^ (inject_data ? inject_mask : 72'd0)};
        command_other_row   <= {check[3], word[3], check[2], word[2]};
        command_valid_set   <= sweeping ? 4'b0000 : 4'b1111 ^ (inject_word ? inject_mask[3:0] : 4'b0000);
        command_valid_clear <= inject_word && ready && !write_grant ? inject_mask[3:0] : 4'b0000;
    end

    wire [143:0] read_data [0:3];
    wire [3:0]   read_valid_bits [0:3];

    generate
        for (g = 0; g < 2; g = g + 1) begin : banks
            fre_ram_tdp #(.WIDTH(4), .DEPTH(1024), .ADDR_WIDTH(10)) valid_ram (
                .clk(clk),
                .a_enable(command_a[g] || command_sweep),
                .a_write(command_write[g] || command_sweep),
                .a_address(command_address_a[10*g +: 10]),
                .a_write_data(command_valid_set),
                .a_read_data(read_valid_bits[2*g]),
                .b_enable(command_b[g] || command_clear[g] || command_sweep),
                .b_write(command_clear[g] || command_sweep),
                .b_address(command_address_b[10*g +: 10]),
                .b_write_data(command_valid_clear),
                .b_read_data(read_valid_bits[2*g+1])
            );

            fre_ram_tdp #(.WIDTH(144), .DEPTH(1024), .ADDR_WIDTH(10)) ram (
                .clk(clk),
                .a_enable(command_a[g]),
                .a_write(command_write[g]),
                .a_address(command_address_a[10*g +: 10]),
                .a_write_data(command_lookup_row),
                .a_read_data(read_data[2*g]),
                .b_enable(command_b[g]),
                .b_write(command_write[g]),
                .b_address(command_address_b[10*g +: 10]),
                .b_write_data(command_other_row),
                .b_read_data(read_data[2*g+1])
            );
        end
    endgenerate

    // granted reads through the ram, row 2b on port a and 2b + 1 on port b of bank b; owner bit
    // 4k + p marks row k as the read of lookup port p
    reg [3:0]  request_active, issued_active, stored_valid, stored_valid_corrected, stored_valid_failed;
    reg [1:0]  request_probe, issued_probe, stored_probe;
    reg [15:0] request_owner, issued_owner, stored_owner;
    reg [23:0] request_tag, issued_tag, stored_tag;
    reg [575:0] stored_data;

    // a valid word holds its line's valid bit four times, a code of distance 4: weight 3 or 4 reads
    // as valid, 0 or 1 as not valid, and 2 is uncorrectable. A probe takes the word of its lookup
    // row for both rows.
    wire [3:0] port_set, port_corrected, port_failed;

    generate
        for (g = 0; g < 4; g = g + 1) begin : valid_decoders
            wire [3:0] bits   = read_valid_bits[g];
            wire [2:0] weight = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};

            assign port_set[g]       = weight[2] || weight == 3'd3;
            assign port_corrected[g] = weight[0];
            assign port_failed[g]    = weight == 3'd2;
        end
    endgenerate

    wire [3:0] valid_set       = {issued_probe[1] ? port_set[2] : port_set[3], port_set[2],
                                  issued_probe[0] ? port_set[0] : port_set[1], port_set[0]};
    wire [3:0] valid_corrected = {issued_probe[1] ? port_corrected[2] : port_corrected[3], port_corrected[2],
                                  issued_probe[0] ? port_corrected[0] : port_corrected[1], port_corrected[0]};
    wire [3:0] valid_failed    = {issued_probe[1] ? port_failed[2] : port_failed[3], port_failed[2],
                                  issued_probe[0] ? port_failed[0] : port_failed[1], port_failed[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 4'b0;
            request_probe  <= 2'b0;
            request_owner  <= 16'b0;
            issued_active  <= 4'b0;
            issued_probe   <= 2'b0;
            issued_owner   <= 16'b0;
            stored_valid   <= 4'b0;
            stored_valid_corrected <= 4'b0;
            stored_valid_failed    <= 4'b0;
            stored_probe   <= 2'b0;
            stored_owner   <= 16'b0;
        end else begin
            request_active <= {probe_take[1] | found_second[1], probe_take[1] | found_first[1],
                               probe_take[0] | found_second[0], probe_take[0] | found_first[0]};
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

    generate
        for (g = 0; g < 2; g = g + 1) begin : request_tags
            always @(posedge clk) begin
                request_tag[12*g +: 6]   <= probe_take[g] ? probe_region[15:10] : read_tag[first[2*g +: 2]];
                request_tag[12*g+6 +: 6] <= read_tag[second[2*g +: 2]];
            end
        end
    endgenerate

    always @(posedge clk) begin
        issued_tag  <= request_tag;
        stored_tag  <= issued_tag;
        stored_data <= {read_data[3], read_data[2], read_data[1], read_data[0]};
    end

    // decode, tag check and steering
    wire [127:0] decoded [0:3];
    wire [3:0]   corrected_here, failed_here, tag_match;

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

    reg [3:0]   next_valid, next_hit, next_corrected, next_uncorrectable;
    reg [511:0] next_data;
    reg         next_probe_valid, next_probe_hit, next_probe_corrected, next_probe_uncorrectable;
    reg [255:0] next_probe_data;
    reg [2:0]   count_corrected, count_uncorrectable;

    always @(*) begin : steering
        integer p, k;
        reg [1:0] probe_bank;
        reg       probe_failed;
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

        // the lookup row's valid bits qualify the whole probe, so both rows count together
        probe_bank               = stored_probe[1] ? 2'd2 : 2'd0;
        probe_failed             = failed_here[probe_bank] || failed_here[probe_bank+1];
        next_probe_valid         = |stored_probe;
        next_probe_hit           = next_probe_valid && stored_valid[probe_bank] && tag_match[probe_bank] && !probe_failed;
        next_probe_corrected     = next_probe_valid && (corrected_here[probe_bank] || corrected_here[probe_bank+1]) &&
                                   !probe_failed;
        next_probe_uncorrectable = next_probe_valid && probe_failed;
        next_probe_data          = next_probe_valid && stored_valid[probe_bank] ?
                                   {decoded[probe_bank+1], decoded[probe_bank]} : 256'b0;

        // at most five results a cycle, four lookup reads on one bank and a probe on the other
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
