module fre_xlat_cache #(
    parameter READ_LATENCY = 4
) (
    input          clk,
    input          rst_n,

    input  [3:0]   read_valid,
    input  [79:0]  read_index,
    input  [3:0]   read_retry,
    output [3:0]   read_grant,
    output [3:0]   result_valid,
    output [3:0]   result_hit,
    output [255:0] result_entry,
    output [3:0]   result_corrected,
    output [3:0]   result_uncorrectable,

    // host-form bits 63:48 of write_data are zero and are replaced
    /* verilator lint_off UNUSEDSIGNAL */
    input          write_valid,
    input  [19:2]  write_index,
    input  [3:0]   write_mask,
    input  [255:0] write_data,
    output         write_grant,

    // a drop empties the entry whatever index it holds
    input          drop_valid,
    input  [19:0]  drop_index,
    /* verilator lint_on UNUSEDSIGNAL */
    output         drop_grant,

    input          inject_arm,
    input  [71:0]  inject_mask,
    output reg     inject_done,

    output         ready,
    output [2:0]   stat_corrected,
    output [2:0]   stat_uncorrectable
);

    localparam CONTROL_WIDTH = 4 + 4 + 4 + 4 + 3 + 3;

    genvar g;

    // request fields
    wire [2:0] read_bank [0:3];
    wire [9:0] read_row  [0:3];
    wire [6:0] read_tag  [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : fields
            assign read_bank[g] = read_index[20*g +: 3];
            assign read_row[g]  = read_index[20*g + 3 +: 10];
            assign read_tag[g]  = read_index[20*g + 13 +: 7];
        end
    endgenerate

    // empty sweep after reset
    reg       sweeping;
    reg [9:0] sweep_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping  <= 1'b1;
            sweep_row <= 10'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 10'd1;
            if (&sweep_row)
                sweeping <= 1'b0;
        end
    end

    assign ready = !sweeping;

    // write and drop; entry k of a write feeds banks k and k + 4 from one data register, so a drop
    // also waits for a write to its partner bank
    reg        drop_owed;
    wire [7:0] write_banks   = {write_index[2] ? write_mask : 4'b0, write_index[2] ? 4'b0 : write_mask};
    wire       drop_conflict = write_valid && write_mask[drop_index[1:0]];
    wire       write_take    = ready && write_valid && !(drop_owed && drop_valid && drop_conflict);
    wire       drop_take     = ready && drop_valid && !(write_take && drop_conflict);
    wire [7:0] drop_banks    = drop_take ? 8'b1 << drop_index[2:0] : 8'b0;
    wire [7:0] bank_write    = (write_take ? write_banks : 8'b0) | drop_banks;

    assign write_grant = write_take;
    assign drop_grant  = drop_take;

    // reads: port 2c reads port a and port 2c + 1 port b of every bank of copy c. A write or drop
    // goes to both copies and in each takes the port of its bank that no read wants, port b when
    // both are free, and port a when both are wanted and only the port b read is a retry, so a
    // retry read loses only to a write that meets two retry reads. A pending write or drop holds a
    // read of its own entry even when not granted.
    reg [3:0]  eligible, grant;
    reg [7:0]  wanted_a [0:1];
    reg [7:0]  wanted_b [0:1];
    reg [7:0]  retry_a [0:1];
    reg [7:0]  retry_b [0:1];
    reg [7:0]  port_a_write [0:1];
    reg [7:0]  port_b_write [0:1];

    always @(*) begin : arbitration
        integer p, c;
        for (p = 0; p < 4; p = p + 1)
            eligible[p] = ready && read_valid[p] &&
                          !(write_valid && write_banks[read_bank[p]] && read_row[p] == write_index[12:3]) &&
                          !(drop_valid && drop_index[2:0] == read_bank[p] && read_row[p] == drop_index[12:3]);
        for (c = 0; c < 2; c = c + 1) begin
            wanted_a[c] = eligible[2*c] ? 8'b1 << read_bank[2*c] : 8'b0;
            wanted_b[c] = eligible[2*c+1] ? 8'b1 << read_bank[2*c+1] : 8'b0;
            retry_a[c]  = read_retry[2*c] ? wanted_a[c] : 8'b0;
            retry_b[c]  = read_retry[2*c+1] ? wanted_b[c] : 8'b0;
            port_a_write[c] = {8{sweeping}} | (bank_write & wanted_b[c] & (~wanted_a[c] | (retry_b[c] & ~retry_a[c])));
            port_b_write[c] = bank_write & ~port_a_write[c];
        end
        for (p = 0; p < 4; p = p + 1)
            grant[p] = eligible[p] && !(p[0] ? port_b_write[p/2][read_bank[p]] : port_a_write[p/2][read_bank[p]]);
    end

    assign read_grant = grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_owed <= 1'b0;
        else
            drop_owed <= drop_valid && !drop_take;
    end

    // write encode and injection
    wire [63:0] entry [0:3];
    wire [7:0]  check [0:3];
    reg         inject_used;
    wire        inject_pending = inject_arm && !inject_used;
    wire [3:0]  inject_select  = write_mask & ~(write_mask - 4'd1);

    generate
        for (g = 0; g < 4; g = g + 1) begin : encoders
            assign entry[g] = {write_index[19:13], 1'b1, 8'b0, write_data[64*g +: 48]};
            fre_secded_encode encode (.data(entry[g]), .check(check[g]));
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_used <= 1'b0;
            inject_done <= 1'b0;
        end else begin
            if (!inject_arm)
                inject_used <= 1'b0;
            else if (write_take && |write_mask)
                inject_used <= 1'b1;
            inject_done <= inject_pending && write_take && |write_mask;
        end
    end

    // ram commands registered to keep the arbiter off the block ram inputs; an entry that is
    // not written holds zero, which is what a drop and the sweep write
    reg [7:0]   command_a [0:1];
    reg [7:0]   command_b [0:1];
    reg [7:0]   command_write [0:1];
    reg [7:0]   command_write_b [0:1];
    reg [79:0]  command_row_a [0:1];
    reg [79:0]  command_row_b [0:1];
    reg [287:0] command_data;

    wire [71:0] read_data_a [0:15];
    wire [71:0] read_data_b [0:15];

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : copies
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    command_write[c]   <= 8'b0;
                    command_write_b[c] <= 8'b0;
                end else begin
                    command_write[c]   <= port_a_write[c];
                    command_write_b[c] <= port_b_write[c];
                end
            end

            for (g = 0; g < 8; g = g + 1) begin : banks
                wire read_a = grant[2*c] && read_bank[2*c] == g;
                wire read_b = grant[2*c+1] && read_bank[2*c+1] == g;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        command_a[c][g] <= 1'b0;
                        command_b[c][g] <= 1'b0;
                    end else begin
                        command_a[c][g] <= port_a_write[c][g] || read_a;
                        command_b[c][g] <= port_b_write[c][g] || read_b;
                    end
                end

                always @(posedge clk) begin
                    command_row_a[c][10*g +: 10] <= sweeping ? sweep_row : !port_a_write[c][g] ? read_row[2*c] :
                                                    drop_banks[g] ? drop_index[12:3] : write_index[12:3];
                    command_row_b[c][10*g +: 10] <= !port_b_write[c][g] ? read_row[2*c+1] :
                                                    drop_banks[g] ? drop_index[12:3] : write_index[12:3];
                end

                fre_ram_tdp #(.WIDTH(72), .DEPTH(1024), .ADDR_WIDTH(10)) ram (
                    .clk(clk),
                    .a_enable(command_a[c][g]),
                    .a_write(command_write[c][g]),
                    .a_address(command_row_a[c][10*g +: 10]),
                    .a_write_data(command_data[72*(g % 4) +: 72]),
                    .a_read_data(read_data_a[8*c+g]),
                    .b_enable(command_b[c][g]),
                    .b_write(command_write_b[c][g]),
                    .b_address(command_row_b[c][10*g +: 10]),
                    .b_write_data(command_data[72*(g % 4) +: 72]),
                    .b_read_data(read_data_b[8*c+g])
                );
            end
        end

        for (g = 0; g < 4; g = g + 1) begin : command_entries
            always @(posedge clk)
                command_data[72*g +: 72] <= !(write_take && write_mask[g]) ? 72'd0 :
                                            {check[g], entry[g]} ^ (inject_pending && inject_select[g] ? inject_mask : 72'd0);
        end
    endgenerate

    // granted reads through the ram, each port's word taken from its own ram port of its copy
    reg [3:0]   request_valid, issued_valid, stored_valid;
    reg [11:0]  request_bank, issued_bank;
    reg [27:0]  request_tag, issued_tag, stored_tag;
    reg [287:0] stored_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 4'b0;
            issued_valid  <= 4'b0;
            stored_valid  <= 4'b0;
        end else begin
            request_valid <= grant;
            issued_valid  <= request_valid;
            stored_valid  <= issued_valid;
        end
    end

    always @(posedge clk) begin
        request_bank <= {read_bank[3], read_bank[2], read_bank[1], read_bank[0]};
        request_tag  <= {read_tag[3], read_tag[2], read_tag[1], read_tag[0]};
        issued_bank  <= request_bank;
        issued_tag   <= request_tag;
        stored_tag   <= issued_tag;
        stored_word  <= {read_data_b[{1'b1, issued_bank[9 +: 3]}], read_data_a[{1'b1, issued_bank[6 +: 3]}],
                         read_data_b[{1'b0, issued_bank[3 +: 3]}], read_data_a[{1'b0, issued_bank[0 +: 3]}]};
    end

    // decode and tag check
    wire [3:0]   next_hit, next_corrected, next_uncorrectable;
    wire [255:0] next_entry;

    generate
        for (g = 0; g < 4; g = g + 1) begin : decoders
            // bits 55:48 are always zero in a written entry
            /* verilator lint_off UNUSEDSIGNAL */
            wire [63:0] corrected;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        single, double;

            fre_secded_decode decode (
                .data(stored_word[72*g +: 64]), .check(stored_word[72*g+64 +: 8]),
                .corrected(corrected), .single_error(single), .double_error(double)
            );

            assign next_hit[g] = stored_valid[g] && corrected[56] && corrected[63:57] == stored_tag[7*g +: 7] && !double;
            assign next_corrected[g]      = stored_valid[g] && single;
            assign next_uncorrectable[g]  = stored_valid[g] && double;
            assign next_entry[64*g +: 64] = {16'b0, corrected[47:0]};
        end
    endgenerate

    wire [2:0] count_corrected = {2'b0, next_corrected[0]} + {2'b0, next_corrected[1]} +
                                 {2'b0, next_corrected[2]} + {2'b0, next_corrected[3]};
    wire [2:0] count_uncorrectable = {2'b0, next_uncorrectable[0]} + {2'b0, next_uncorrectable[1]} +
                                     {2'b0, next_uncorrectable[2]} + {2'b0, next_uncorrectable[3]};

    // output registers, then any further delay; only the control half is reset
    reg [CONTROL_WIDTH-1:0] control_out;
    reg [255:0]             entry_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            control_out <= {CONTROL_WIDTH{1'b0}};
        else
            control_out <= {stored_valid, next_hit, next_corrected, next_uncorrectable,
                            count_corrected, count_uncorrectable};
    end

    always @(posedge clk)
        entry_out <= next_entry;

    wire [CONTROL_WIDTH-1:0] control_delayed;
    wire [255:0]             entry_delayed;

    generate
        if (READ_LATENCY > 4) begin : delay
            reg [CONTROL_WIDTH-1:0] control_stage [0:READ_LATENCY-5];
            reg [255:0]             entry_stage [0:READ_LATENCY-5];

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

            always @(posedge clk) begin : entry_shift
                integer s;
                entry_stage[0] <= entry_out;
                for (s = 1; s < READ_LATENCY - 4; s = s + 1)
                    entry_stage[s] <= entry_stage[s-1];
            end

            assign control_delayed = control_stage[READ_LATENCY-5];
            assign entry_delayed   = entry_stage[READ_LATENCY-5];
        end else begin : direct
            assign control_delayed = control_out;
            assign entry_delayed   = entry_out;
        end
    endgenerate

    assign {result_valid, result_hit, result_corrected, result_uncorrectable,
            stat_corrected, stat_uncorrectable} = control_delayed;
    assign result_entry = entry_delayed;

endmodule
