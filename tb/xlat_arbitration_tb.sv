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

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    // lookups: each port keeps one until it is granted, and a lookup that lost carries the retry bit,
    // as does one in four new lookups, which stand for replays
    reg  [19:0] lookup_index [0:3];
    reg  [3:0]  lookup_lost;
    integer     losses [0:3];
    integer     longest [0:3];

    // cases of the rule met in the run, by copy: a write or drop on a bank that both reads want
    // (neither, port a only, port b only, both retry), on a bank that one read wants (port a,
    // port b), and a read held by its own entry
    integer both_wanted [0:1][0:3];
    integer one_wanted [0:1][0:1];
    integer own_entry = 0;
    integer drop_taken_port = 0;
    integer copies_compared = 0;

    // banks 0 to 3 of a few rows, so that two reads of a copy and a write meet often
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
    reg [19:0] expect_index [0:3][0:LATENCY-1];

    reg owed;

    function automatic [2:0] bank_of(input integer p);
        bank_of = read_index[20*p +: 3];
    endfunction

    function automatic [9:0] row_of(input integer p);
        row_of = read_index[20*p + 3 +: 10];
    endfunction

    wire [7:0] write_banks = {write_index[2] ? write_mask : 4'b0, write_index[2] ? 4'b0 : write_mask};

    function automatic own_entry_presented(input integer p);
        own_entry_presented = (write_valid && write_banks[bank_of(p)] && row_of(p) == write_index[12:3]) ||
                              (drop_valid && drop_index[2:0] == bank_of(p) && row_of(p) == drop_index[12:3]);
    endfunction

    function automatic eligible(input integer p);
        eligible = ready && read_valid[p] && !own_entry_presented(p);
    endfunction

    // ram port that a write or drop of bank takes in copy: 0 for a, 1 for b
    function automatic write_port(input integer copy, input integer bank);
        reg want_a, want_b;
        begin
            want_a = eligible(2 * copy) && bank_of(2 * copy) == bank;
            want_b = eligible(2 * copy + 1) && bank_of(2 * copy + 1) == bank;
            if (want_a && want_b)
                write_port = !(read_retry[2 * copy + 1] && !read_retry[2 * copy]);
            else if (want_b)
                write_port = 1'b0;
            else
                write_port = 1'b1;
        end
    endfunction

    // checks, on the values that hold just before each edge
    always @(posedge clk) begin : check
        integer p, c, g, s;
        reg       write_expect, drop_expect, conflict, want_a, want_b;
        reg [7:0] taken;
        reg [3:0] grant_expect;
        if (rst_n && !ready) begin
            if (read_grant !== 4'b0 || write_grant !== 1'b0 || drop_grant !== 1'b0)
                fail("grant during the sweep");
        end else if (rst_n) begin
            // writes and drops are never held for reads
            conflict     = write_valid && write_mask[drop_index[1:0]];
            write_expect = write_valid && !(owed && drop_valid && conflict);
            drop_expect  = drop_valid && !(write_expect && conflict);
            if (write_grant !== write_expect)
                fail("write grant differs from the rule");
            if (drop_grant !== drop_expect)
                fail("drop grant differs from the rule");

            taken = (write_expect ? write_banks : 8'b0) | (drop_expect ? 8'b1 << drop_index[2:0] : 8'b0);
            for (p = 0; p < 4; p = p + 1)
                grant_expect[p] = eligible(p) && !(taken[bank_of(p)] && write_port(p / 2, bank_of(p)) == p[0]);
            if (read_grant !== grant_expect)
                fail("read grant differs from the rule");

            // cases met
            for (c = 0; c < 2; c = c + 1)
                for (g = 0; g < 8; g = g + 1)
                    if (taken[g]) begin
                        want_a = eligible(2 * c) && bank_of(2 * c) == g;
                        want_b = eligible(2 * c + 1) && bank_of(2 * c + 1) == g;
                        if (want_a && want_b)
                            both_wanted[c][{read_retry[2 * c + 1], read_retry[2 * c]}] += 1;
                        else if (want_a || want_b)
                            one_wanted[c][want_b] += 1;
                        if ((want_a || want_b) && drop_expect && drop_index[2:0] == g)
                            drop_taken_port = drop_taken_port + 1;
                    end
            for (p = 0; p < 4; p = p + 1)
                if (read_valid[p] && own_entry_presented(p))
                    own_entry = own_entry + 1;
            owed <= drop_valid && !drop_grant;

            // losses in a row of each lookup
            for (p = 0; p < 4; p = p + 1) begin
                if (read_valid[p] && read_grant[p])
                    losses[p] = 0;
                else if (read_valid[p]) begin
                    losses[p] = losses[p] + 1;
                    if (losses[p] > longest[p])
                        longest[p] = losses[p];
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
                fail($sformatf("result of port %0d differs from the shadow", p));
            for (s = LATENCY - 1; s > 0; s = s - 1) begin
                expect_valid[p][s] <= expect_valid[p][s-1];
                expect_hit[p][s]   <= expect_hit[p][s-1];
                expect_data[p][s]  <= expect_data[p][s-1];
                expect_index[p][s] <= expect_index[p][s-1];
            end
            expect_valid[p][0] <= rst_n && read_grant[p];
            expect_hit[p][0]   <= shadow_valid[read_index[20*p +: 13]] &&
                                  shadow_tag[read_index[20*p +: 13]] == read_index[20*p + 13 +: 7];
            expect_data[p][0]  <= shadow_data[read_index[20*p +: 13]];
            expect_index[p][0] <= read_index[20*p +: 20];
        end

        // one entry granted in one cycle through both copies returns one word
        for (p = 0; p < 2; p = p + 1)
            for (s = 2; s < 4; s = s + 1)
                if (rst_n && result_valid[p] && result_valid[s] && expect_index[p][LATENCY-1] == expect_index[s][LATENCY-1]) begin
                    copies_compared = copies_compared + 1;
                    if (result_hit[p] !== result_hit[s] || (result_hit[p] && result_entry[64*p +: 48] !== result_entry[64*s +: 48]))
                        fail($sformatf("ports %0d and %0d read one entry from the two copies apart", p, s));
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

    // ram collisions: both ports of one bank on one row with a write
    genvar gc, gb;
    generate
        for (gc = 0; gc < 2; gc = gc + 1) begin : copy_probes
            for (gb = 0; gb < 8; gb = gb + 1) begin : bank_probes
                wire a_enable = dut.copies[gc].banks[gb].ram.a_enable;
                wire b_enable = dut.copies[gc].banks[gb].ram.b_enable;
                wire a_write  = dut.copies[gc].banks[gb].ram.a_write;
                wire b_write  = dut.copies[gc].banks[gb].ram.b_write;
                wire [9:0] a_address = dut.copies[gc].banks[gb].ram.a_address;
                wire [9:0] b_address = dut.copies[gc].banks[gb].ram.b_address;

                always @(posedge clk)
                    if (rst_n && a_enable && b_enable && a_address == b_address && (a_write || b_write))
                        fail($sformatf("ram collision in copy %0d bank %0d row %0d", gc, gb, a_address));
            end
        end
    endgenerate

    // stimulus, changed after each edge
    always @(negedge clk) begin : drive
        integer p, s;
        if (rst_n && ready) begin
            for (p = 0; p < 4; p = p + 1) begin
                if (read_valid[p] && read_grant[p]) begin
                    lookup_index[p] = pick_index(0);
                    lookup_lost[p]  = $urandom % 4 == 0;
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
            for (s = 0; s < 4; s = s + 1)
                both_wanted[p][s] = 0;
            one_wanted[p][0] = 0;
            one_wanted[p][1] = 0;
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
        $display("longest run of lost reads by port: %0d %0d %0d %0d",
                 longest[0], longest[1], longest[2], longest[3]);
        for (p = 0; p < 2; p = p + 1)
            $display("copy %0d writes on a bank both reads want (no retry, a retry, b retry, both retry): %0d %0d %0d %0d; one read wants (a, b): %0d %0d",
                     p, both_wanted[p][0], both_wanted[p][1], both_wanted[p][2], both_wanted[p][3],
                     one_wanted[p][0], one_wanted[p][1]);
        $display("reads held by their own entry: %0d; drops on a wanted bank: %0d; one entry through both copies: %0d",
                 own_entry, drop_taken_port, copies_compared);
        for (p = 0; p < 2; p = p + 1)
            for (s = 0; s < 4; s = s + 1)
                if (both_wanted[p][s] == 0 || (s < 2 && one_wanted[p][s] == 0))
                    fail("a case of the write port rule never met");
        if (own_entry == 0 || drop_taken_port == 0 || copies_compared == 0)
            fail("no read held by its own entry, no drop on a wanted bank or no entry read through both copies");
        if (errors == 0)
            $display("PASS xlat arbitration, %0d cycles", CYCLES);
        else
            $display("FAIL xlat arbitration, %0d errors", errors);
        $finish;
    end

endmodule
