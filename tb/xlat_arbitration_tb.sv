`timescale 1ns / 1ps

module xlat_arbitration_tb;

    localparam CYCLES = 200000;
    localparam LATENCY = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #10 clk = !clk;

    reg  [3:0]   read_valid, read_retry;
    reg  [79:0]  read_index;
    wire [3:0]   read_grant, result_valid, result_hit, result_corrected, result_uncorrectable;
    wire [255:0] result_entry;
    reg          write_valid, drop_valid;
    reg  [19:2]  write_index;
    reg  [3:0]   write_mask;
    reg  [255:0] write_data;
    reg  [19:0]  drop_index;
    wire         write_grant, drop_grant, inject_done, ready;
    wire [2:0]   stat_corrected, stat_uncorrectable;

    fre_xlat_cache #(.READ_LATENCY(LATENCY)) dut (
        .clk(clk), .rst_n(rst_n),
        .read_valid(read_valid), .read_index(read_index), .read_retry(read_retry), .read_grant(read_grant),
        .result_valid(result_valid), .result_hit(result_hit), .result_entry(result_entry),
        .result_corrected(result_corrected), .result_uncorrectable(result_uncorrectable),
        .write_valid(write_valid), .write_index(write_index), .write_mask(write_mask),
        .write_data(write_data), .write_grant(write_grant),
        .drop_valid(drop_valid), .drop_index(drop_index), .drop_grant(drop_grant),
        .inject_arm(1'b0), .inject_mask(72'd0), .inject_done(inject_done),
        .ready(ready), .stat_corrected(stat_corrected), .stat_uncorrectable(stat_uncorrectable)
    );

    integer errors = 0;
    integer cycle = 0;

    task automatic fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    // lookups: each port keeps one until it is granted, and a lookup that lost carries the retry bit
    reg  [19:0] lookup_index [0:3];
    reg  [3:0]  lookup_lost;
    integer     losses [0:3];
    integer     longest [0:3];
    integer     retry_losses_to_write = 0;
    integer     shared_reads = 0;
    integer     contests = 0;

    // banks 0 to 3 of a few rows, so that pairs and writes meet often
    function automatic [19:0] pick_index;
        input integer dummy;
        begin
            pick_index = {7'($urandom % 2), 8'd0, 2'($urandom % 2), 3'($urandom % 8)};
        end
    endfunction

    // shadow of the cache: tag and data per index, valid when written
    reg [47:0] shadow_data [0:8191];
    reg [6:0]  shadow_tag [0:8191];
    reg        shadow_valid [0:8191];

    // expected results, in grant order per port
    reg        expect_valid [0:3][0:LATENCY-1];
    reg        expect_hit [0:3][0:LATENCY-1];
    reg [47:0] expect_data [0:3][0:LATENCY-1];

    // reference state of the rule
    reg [7:0] favour [0:1];
    reg [7:0] favour_retry [0:1];
    reg       owed;

    function automatic [2:0] bank_of(input integer p);
        bank_of = read_index[20*p +: 3];
    endfunction

    function automatic [9:0] row_of(input integer p);
        row_of = read_index[20*p + 3 +: 10];
    endfunction

    wire [7:0] write_banks = {write_index[2] ? write_mask : 4'b0, write_index[2] ? 4'b0 : write_mask};

    function automatic eligible(input integer p);
        eligible = ready && read_valid[p] &&
                   !(write_valid && write_banks[bank_of(p)] && row_of(p) == write_index[12:3]) &&
                   !(drop_valid && drop_index[2:0] == bank_of(p) && row_of(p) == drop_index[12:3]);
    endfunction

    // both ports of a pair on one row of a bank share the read, so only two rows contest
    function automatic same_row(input integer p);
        same_row = bank_of(p) == bank_of(p ^ 1) && row_of(p) == row_of(p ^ 1);
    endfunction

    function automatic ahead(input integer p);
        integer q;
        reg bit_now;
        begin
            q = p ^ 1;
            bit_now = read_retry[p] ? favour_retry[p / 2][bank_of(p)] : favour[p / 2][bank_of(p)];
            if (read_retry[p] != read_retry[q])
                ahead = read_retry[p];
            else
                ahead = bit_now == p[0];
        end
    endfunction

    // checks, on the values that hold just before each edge
    always @(posedge clk) begin : check
        integer p, q, s;
        reg [7:0] b_taken, port_a;
        reg       write_expect, drop_expect, conflict, contest;
        reg [3:0] grant_expect;
        if (rst_n && ready) begin
            b_taken = 8'b0;
            for (p = 0; p < 2; p = p + 1)
                if (eligible(p))
                    b_taken[bank_of(p)] = 1'b1;

            // writes and drops are never held for reads
            conflict     = write_valid && write_mask[drop_index[1:0]];
            write_expect = write_valid && !(owed && drop_valid && conflict);
            drop_expect  = drop_valid && !(write_expect && conflict);
            if (write_grant !== write_expect)
                fail("write grant differs from the rule");
            if (drop_grant !== drop_expect)
                fail("drop grant differs from the rule");

            port_a = (write_grant ? write_banks & b_taken : 8'b0) |
                     (drop_grant ? b_taken & (8'b1 << drop_index[2:0]) : 8'b0);
            for (p = 0; p < 4; p = p + 1) begin
                q = p ^ 1;
                contest = eligible(p) && eligible(q) && bank_of(p) == bank_of(q) && !same_row(p) &&
                          !(p >= 2 && port_a[bank_of(p)]);
                grant_expect[p] = eligible(p) && !(contest && !ahead(p)) && !(p >= 2 && port_a[bank_of(p)]);
            end
            if (read_grant !== grant_expect)
                fail("read grant differs from the rule");

            // reference state
            for (p = 0; p < 4; p = p + 2) begin
                contest = eligible(p) && eligible(p + 1) && bank_of(p) == bank_of(p + 1) && !same_row(p) &&
                          !(p == 2 && port_a[bank_of(p)]);
                if (contest)
                    contests = contests + 1;
                if (read_grant[p] && read_grant[p + 1] && same_row(p))
                    shared_reads = shared_reads + 1;
                if (contest && read_retry[p] == read_retry[p + 1]) begin
                    if (read_retry[p])
                        favour_retry[p / 2][bank_of(p)] <= read_grant[p];
                    else
                        favour[p / 2][bank_of(p)] <= read_grant[p];
                end
            end
            owed <= drop_valid && !drop_grant;

            // losses in a row of each lookup, and results in grant order
            for (p = 0; p < 4; p = p + 1) begin
                if (read_valid[p] && read_grant[p])
                    losses[p] = 0;
                else if (read_valid[p]) begin
                    losses[p] = losses[p] + 1;
                    if (losses[p] > longest[p])
                        longest[p] = losses[p];
                    if (p >= 2 && read_retry[p] && eligible(p) && port_a[bank_of(p)])
                        retry_losses_to_write = retry_losses_to_write + 1;
                end
            end
        end

        // results LATENCY cycles after the grant; the shadow is read at the grant
        for (p = 0; p < 4; p = p + 1) begin
            if (!rst_n)
                ;
            else if (expect_valid[p][LATENCY-1] !== result_valid[p])
                fail("result valid out of step with the grants");
            else if (result_valid[p] && (result_hit[p] !== expect_hit[p][LATENCY-1] ||
                     (result_hit[p] && result_entry[64*p +: 48] !== expect_data[p][LATENCY-1])))
                fail("result differs from the shadow");
            for (s = LATENCY - 1; s > 0; s = s - 1) begin
                expect_valid[p][s] <= expect_valid[p][s-1];
                expect_hit[p][s]   <= expect_hit[p][s-1];
                expect_data[p][s]  <= expect_data[p][s-1];
            end
            expect_valid[p][0] <= rst_n && read_grant[p];
            expect_hit[p][0]   <= shadow_valid[read_index[20*p +: 13]] &&
                                  shadow_tag[read_index[20*p +: 13]] == read_index[20*p + 13 +: 7];
            expect_data[p][0]  <= shadow_data[read_index[20*p +: 13]];
        end

        if (rst_n && write_grant)
            for (s = 0; s < 4; s = s + 1)
                if (write_mask[s]) begin
                    shadow_valid[{write_index[12:2], 2'(s)}] <= 1'b1;
                    shadow_tag[{write_index[12:2], 2'(s)}]   <= write_index[19:13];
                    shadow_data[{write_index[12:2], 2'(s)}]  <= write_data[64*s +: 48];
                end
        if (rst_n && drop_grant)
            shadow_valid[drop_index[12:0]] <= 1'b0;
    end

    // stimulus, changed after each edge
    always @(negedge clk) begin : drive
        integer p, s;
        if (rst_n && ready) begin
            for (p = 0; p < 4; p = p + 1) begin
                if (read_valid[p] && read_grant[p]) begin
                    lookup_index[p] = pick_index(0);
                    lookup_lost[p]  = 1'b0;
                end else if (read_valid[p])
                    lookup_lost[p] = 1'b1;
                read_valid[p]          = $urandom % 4 != 0;
                read_index[20*p +: 20] = lookup_index[p];
                read_retry[p]          = lookup_lost[p];
            end
            if (!write_valid || write_grant) begin
                write_valid = $urandom % 3 == 0;
                write_index = {7'($urandom % 2), 8'd0, 1'($urandom % 2), 2'($urandom % 2)};
                write_mask  = 4'($urandom % 15 + 1);
                for (s = 0; s < 4; s = s + 1)
                    write_data[64*s +: 64] = {16'd0, 16'($urandom), 32'($urandom)};
            end
            if (!drop_valid || drop_grant) begin
                drop_valid = $urandom % 16 == 0;
                drop_index = {7'd0, 10'($urandom % 2), 3'($urandom % 8)};
            end
        end
    end

    initial begin : run
        integer p, s;
        read_valid  = 4'b0;
        read_retry  = 4'b0;
        read_index  = 80'd0;
        write_valid = 1'b0;
        drop_valid  = 1'b0;
        write_index = 18'd0;
        write_mask  = 4'b0;
        write_data  = 256'd0;
        drop_index  = 20'd0;
        owed        = 1'b0;
        lookup_lost = 4'b0;
        for (p = 0; p < 2; p = p + 1) begin
            favour[p]       = 8'b0;
            favour_retry[p] = 8'b0;
        end
        for (p = 0; p < 4; p = p + 1) begin
            lookup_index[p] = pick_index(0);
            losses[p]       = 0;
            longest[p]      = 0;
            for (s = 0; s < LATENCY; s = s + 1)
                expect_valid[p][s] = 1'b0;
        end
        for (s = 0; s < 8192; s = s + 1)
            shadow_valid[s] = 1'b0;

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        wait (ready);
        repeat (CYCLES) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        $display("longest run of lost reads by port: %0d %0d %0d %0d; retry reads lost to a write: %0d; shared reads: %0d; contests: %0d",
                 longest[0], longest[1], longest[2], longest[3], retry_losses_to_write, shared_reads, contests);
        if (shared_reads == 0 || contests == 0)
            fail("no shared read or no contest of two rows in the run");
        if (errors == 0)
            $display("PASS xlat arbitration, %0d cycles", CYCLES);
        else
            $display("FAIL xlat arbitration, %0d errors", errors);
        $finish;
    end

endmodule
