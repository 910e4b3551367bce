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

    input          inject_arm,
    input  [71:0]  inject_mask,
    output reg     inject_done,

    output         ready,
    output         stat_corrected,
    output         stat_uncorrectable
);

    localparam OUTPUT_WIDTH = 4 + 4 + 512 + 4 + 4 + 1 + 1 + 256 + 1 + 1 + 1 + 1;

    integer b, k, p;

    // request fields
    wire [9:0] read_line [0:3];
    wire [5:0] read_tag  [0:3];
    genvar g;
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
    reg [1:0] found_first, found_second;
    reg [3:0] first, second;
    reg [1:0] slot;
    reg [3:0] grant;

    always @(*) begin
        grant = 4'b0;
        for (b = 0; b < 2; b = b + 1) begin
            // a drop clears the valid bits of a lookup row through port b and is never refused
            write_here[b] = ready && write_valid && write_region[0] == b[0];
            probe_here[b] = ready && probe_valid && probe_region[0] == b[0];
            drop_here[b]  = ready && drop_valid && drop_region[0] == b[0];
            for (p = 0; p < 4; p = p + 1) begin
                reads_here[4*b+p]  = ready && read_valid[p] && read_line[p][0] == b[0] &&
                                     !(drop_here[b] && read_line[p] == drop_region[9:0]);
                reads_other[4*b+p] = reads_here[4*b+p] && !(write_here[b] && read_line[p] == write_region[9:0]);
            end

            reads_first[b] = reads_owed[b] && |reads_other[4*b +: 4];
            write_take[b]  = write_here[b] && !drop_here[b] && !reads_first[b] &&
                             !(probe_here[b] && probe_owed && probe_region[9:0] != write_region[9:0]);
            probe_take[b]  = probe_here[b] && !drop_here[b] && !reads_first[b] && !write_take[b];

            found_first[b]  = 1'b0;
            found_second[b] = 1'b0;
            first[2*b +: 2]  = 2'd0;
            second[2*b +: 2] = 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                slot = pointer[2*b +: 2] + k[1:0];
                if (reads_first[b] ? reads_other[{b[0], slot}] : !write_take[b] && !probe_take[b] && reads_here[{b[0], slot}]) begin
                    if (!found_first[b]) begin
                        found_first[b] = 1'b1;
                        first[2*b +: 2] = slot;
                    end else if (!found_second[b] && !drop_here[b]) begin
                        found_second[b] = 1'b1;
                        second[2*b +: 2] = slot;
                    end
                end
            end

            if (found_first[b])
                grant[first[2*b +: 2]] = 1'b1;
            if (found_second[b])
                grant[second[2*b +: 2]] = 1'b1;
        end
    end

    assign read_grant  = grant;
    assign write_grant = |write_take;
    assign probe_grant = |probe_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_owed <= 2'b0;
            probe_owed <= 1'b0;
            pointer    <= 4'b0;
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                reads_owed[b] <= (write_take[b] || probe_take[b]) && |reads_here[4*b +: 4];
                if (found_second[b])
                    pointer[2*b +: 2] <= second[2*b +: 2] + 2'd1;
                else if (found_first[b])
                    pointer[2*b +: 2] <= first[2*b +: 2] + 2'd1;
            end
            probe_owed <= probe_valid && !probe_grant;
        end
    end

    // write encode and injection
    wire [63:0] word [0:3];
    wire [7:0]  check [0:3];
    reg         inject_used;
    wire        inject_pending = inject_arm && !inject_used;

    assign word[0] = {write_data[63:22], write_region[15:10], write_data[15:0]};
    assign word[1] = write_data[127:64];
    assign word[2] = write_data[191:128];
    assign word[3] = write_data[255:192];

    generate
        for (g = 0; g < 4; g = g + 1) begin : encoders
            fre_secded_encode encode (.data(word[g]), .check(check[g]));
        end
    endgenerate

    wire [71:0]  word0_stored = {check[0], word[0]} ^ (inject_pending ? inject_mask : 72'd0);
    wire [143:0] lookup_row   = {check[1], word[1], word0_stored};
    wire [143:0] other_row    = {check[3], word[3], check[2], word[2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_used <= 1'b0;
            inject_done <= 1'b0;
        end else begin
            if (!inject_arm)
                inject_used <= 1'b0;
            else if (write_grant)
                inject_used <= 1'b1;
            inject_done <= inject_pending && write_grant;
        end
    end

    // banks, port a on even rows for writes and probes
    reg  [9:0]   address_a [0:1];
    reg  [9:0]   address_b [0:1];
    wire [143:0] read_data [0:3];
    wire [1:0]   read_valid_bits [0:3];

    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            if (sweeping)
                address_a[b] = {sweep_row, 2'b00};
            else if (write_take[b])
                address_a[b] = {write_region[9:1], 1'b0};
            else if (probe_take[b])
                address_a[b] = {probe_region[9:1], 1'b0};
            else
                address_a[b] = {read_line[first[2*b +: 2]][9:1], 1'b0};

            if (sweeping)
                address_b[b] = {sweep_row, 2'b10};
            else if (write_take[b])
                address_b[b] = {write_region[9:1], 1'b1};
            else if (probe_take[b])
                address_b[b] = {probe_region[9:1], 1'b1};
            else if (drop_here[b])
                address_b[b] = {drop_region[9:1], 1'b0};
            else
                address_b[b] = {read_line[second[2*b +: 2]][9:1], 1'b0};
        end
    end

    // ram commands registered to keep the arbiter off the block ram inputs
    reg [1:0]   command_a, command_b, command_write, command_clear;
    reg         command_sweep;
    reg [19:0]  command_address_a, command_address_b;
    reg [143:0] command_lookup_row, command_other_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_a          <= 2'b0;
            command_b          <= 2'b0;
            command_write      <= 2'b0;
            command_clear      <= 2'b0;
            command_sweep      <= 1'b0;
            command_address_a  <= 20'b0;
            command_address_b  <= 20'b0;
            command_lookup_row <= 144'b0;
            command_other_row  <= 144'b0;
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                command_a[b] <= write_take[b] || probe_take[b] || found_first[b];
                command_b[b] <= write_take[b] || probe_take[b] || found_second[b];
                command_address_a[10*b +: 10] <= address_a[b];
                command_address_b[10*b +: 10] <= address_b[b];
            end
            command_write      <= write_take;
            command_clear      <= drop_here;
            command_sweep      <= sweeping;
            command_lookup_row <= lookup_row;
            command_other_row  <= other_row;
        end
    end

    // each valid bit is held twice and counts only when both copies are set, so a flipped copy
    // reads as a miss
    generate
        for (g = 0; g < 2; g = g + 1) begin : banks
            fre_ram_tdp #(.WIDTH(2), .DEPTH(1024), .ADDR_WIDTH(10)) valid_ram (
                .clk(clk),
                .a_enable(command_a[g] || command_sweep),
                .a_write(command_write[g] || command_sweep),
                .a_address(command_address_a[10*g +: 10]),
                .a_write_data({2{command_write[g]}}),
                .a_read_data(read_valid_bits[2*g]),
                .b_enable(command_b[g] || command_clear[g] || command_sweep),
                .b_write(command_write[g] || command_clear[g] || command_sweep),
                .b_address(command_address_b[10*g +: 10]),
                .b_write_data({2{command_write[g]}}),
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

    // stage 1, granted requests
    reg [3:0]  request_active, request_probe;
    reg [15:0] request_owner;
    reg [23:0] request_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 4'b0;
            request_probe  <= 4'b0;
            request_owner  <= 16'b0;
            request_tag    <= 24'b0;
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                request_active[2*b]   <= probe_take[b] || found_first[b];
                request_active[2*b+1] <= probe_take[b] || found_second[b];
                request_probe[2*b]    <= probe_take[b];
                request_probe[2*b+1]  <= probe_take[b];
                request_owner[8*b +: 4]   <= found_first[b]  ? 4'b1 << first[2*b +: 2]  : 4'b0;
                request_owner[8*b+4 +: 4] <= found_second[b] ? 4'b1 << second[2*b +: 2] : 4'b0;
                request_tag[12*b +: 6]    <= probe_take[b] ? probe_region[15:10] : read_tag[first[2*b +: 2]];
                request_tag[12*b+6 +: 6]  <= read_tag[second[2*b +: 2]];
            end
        end
    end

    // stage 2, while the ram works
    reg [3:0]  issued_probe, issued_active;
    reg [15:0] issued_owner;
    reg [23:0] issued_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_probe  <= 4'b0;
            issued_active <= 4'b0;
            issued_owner <= 16'b0;
            issued_tag   <= 24'b0;
        end else begin
            issued_probe  <= request_probe;
            issued_active <= request_active;
            issued_owner  <= request_owner;
            issued_tag    <= request_tag;
        end
    end

    // stage 3, ram data registered
    reg [3:0]   stored_probe, stored_valid;
    reg [15:0]  stored_owner;
    reg [23:0]  stored_tag;
    reg [575:0] stored_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_probe <= 4'b0;
            stored_valid <= 4'b0;
            stored_owner <= 16'b0;
            stored_tag   <= 24'b0;
            stored_data  <= 576'b0;
        end else begin
            stored_probe <= issued_probe;
            // a probe takes the valid bits of its lookup row for both rows
            for (k = 0; k < 4; k = k + 1)
                stored_valid[k] <= issued_active[k] && &read_valid_bits[issued_probe[k] ? k & 2 : k];
            stored_owner <= issued_owner;
            stored_tag   <= issued_tag;
            for (k = 0; k < 4; k = k + 1)
                stored_data[144*k +: 144] <= read_data[k];
        end
    end

    // stage 4, decode and steer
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

            assign corrected_here[g] = stored_valid[g] && |single;
            assign failed_here[g]    = stored_valid[g] && |double;
            assign tag_match[g]      = decoded[g][21:16] == stored_tag[6*g +: 6];
        end
    endgenerate

    reg [3:0]   next_valid, next_hit, next_corrected, next_uncorrectable;
    reg [511:0] next_data;
    reg         next_probe_valid, next_probe_hit, next_probe_corrected, next_probe_uncorrectable;
    reg [255:0] next_probe_data;
    reg         probe_corrected_any, probe_failed_any;

    always @(*) begin
        next_valid         = 4'b0;
        next_hit           = 4'b0;
        next_corrected     = 4'b0;
        next_uncorrectable = 4'b0;
        next_data          = 512'b0;
        for (p = 0; p < 4; p = p + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (stored_owner[4*k+p]) begin
                    next_valid[p]         = 1'b1;
                    next_hit[p]           = stored_valid[k] && tag_match[k] && !failed_here[k];
                    next_corrected[p]     = corrected_here[k] && !failed_here[k];
                    next_uncorrectable[p] = failed_here[k];
                    next_data[128*p +: 128] = stored_valid[k] ? decoded[k] : 128'b0;
                end
            end
        end

        next_probe_valid         = 1'b0;
        next_probe_hit           = 1'b0;
        next_probe_corrected     = 1'b0;
        next_probe_uncorrectable = 1'b0;
        next_probe_data          = 256'b0;
        probe_corrected_any      = 1'b0;
        probe_failed_any         = 1'b0;
        for (b = 0; b < 2; b = b + 1) begin
            if (stored_probe[2*b]) begin
                probe_corrected_any      = corrected_here[2*b] || corrected_here[2*b+1];
                probe_failed_any         = failed_here[2*b] || failed_here[2*b+1];
                next_probe_valid         = 1'b1;
                next_probe_hit           = stored_valid[2*b] && tag_match[2*b] && !probe_failed_any;
                next_probe_corrected     = probe_corrected_any && !probe_failed_any;
                next_probe_uncorrectable = probe_failed_any;
                next_probe_data          = stored_valid[2*b] ? {decoded[2*b+1], decoded[2*b]} : 256'b0;
            end
        end
    end

    // output registers, then any further delay
    reg [OUTPUT_WIDTH-1:0] outputs;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outputs <= {OUTPUT_WIDTH{1'b0}};
        else
            outputs <= {next_valid, next_hit, next_data, next_corrected, next_uncorrectable,
                        next_probe_valid, next_probe_hit, next_probe_data,
                        next_probe_corrected, next_probe_uncorrectable,
                        |next_corrected || next_probe_corrected,
                        |next_uncorrectable || next_probe_uncorrectable};
    end

    wire [OUTPUT_WIDTH-1:0] delayed;

    generate
        if (READ_LATENCY > 4) begin : delay
            reg [OUTPUT_WIDTH-1:0] stage [0:READ_LATENCY-5];
            integer s;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    for (s = 0; s < READ_LATENCY - 4; s = s + 1)
                        stage[s] <= {OUTPUT_WIDTH{1'b0}};
                else begin
                    stage[0] <= outputs;
                    for (s = 1; s < READ_LATENCY - 4; s = s + 1)
                        stage[s] <= stage[s-1];
                end
            end

            assign delayed = stage[READ_LATENCY-5];
        end else begin : direct
            assign delayed = outputs;
        end
    endgenerate

    assign {result_valid, result_hit, result_data, result_corrected, result_uncorrectable,
            probe_result_valid, probe_hit, probe_data, probe_corrected, probe_uncorrectable,
            stat_corrected, stat_uncorrectable} = delayed;

endmodule
