`timescale 1ns/1ps
// the ram wrappers against their synthesized netlist with the block ram model, on random traffic.
// The ports never address one row in the same cycle and a port's read while it writes is not
// compared, since the wrappers leave both undefined; Verilator has no unknown value to skip them by.
module ram_check;
    reg clk = 1'b0, read_clk = 1'b0;
    always #5 clk = !clk;
    always #7.3 read_clk = !read_clk;

    reg [3:0] a_enable = 0, a_write = 0, b_enable = 0, b_write = 0;
    reg [10:0] a_address = 0, b_address = 0;
    reg [71:0] a_data = 0, b_data = 0;

    wire [71:0] rtl_wide_a, rtl_wide_b, net_wide_a, net_wide_b;
    wire [1:0] rtl_pair_a, rtl_pair_b, net_pair_a, net_pair_b;
    wire [35:0] rtl_simple, net_simple;
    wire [31:0] rtl_crossing, net_crossing;
    wire [7:0] rtl_narrow, net_narrow;

    ram_shapes rtl (.clk(clk), .read_clk(read_clk), .a_enable(a_enable), .a_write(a_write), .b_enable(b_enable),
        .b_write(b_write), .a_address(a_address), .b_address(b_address), .a_data(a_data), .b_data(b_data),
        .wide_a(rtl_wide_a), .wide_b(rtl_wide_b), .pair_a(rtl_pair_a), .pair_b(rtl_pair_b), .simple(rtl_simple),
        .crossing(rtl_crossing), .narrow(rtl_narrow));
    ram_shapes_net net (.clk(clk), .read_clk(read_clk), .a_enable(a_enable), .a_write(a_write), .b_enable(b_enable),
        .b_write(b_write), .a_address(a_address), .b_address(b_address), .a_data(a_data), .b_data(b_data),
        .wide_a(net_wide_a), .wide_b(net_wide_b), .pair_a(net_pair_a), .pair_b(net_pair_b), .simple(net_simple),
        .crossing(net_crossing), .narrow(net_narrow));

    integer compared = 0, differ = 0, seed = 7, cycle = 0;
    reg [3:0] a_read = 0, b_read = 0;
    realtime write_edge = 0;
    reg [10:0] next_a, next_b;

    task compare;
        input [255:0] name;
        input [71:0] expected, actual;
        begin
            if (^expected !== 1'bx) begin
                compared = compared + 1;
                if (expected !== actual) begin
                    differ = differ + 1;
                    if (differ <= 10)
                        $display("ram_check: %0s differs at cycle %0d: rtl %h, netlist %h", name, cycle, expected, actual);
                end
            end
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        write_edge = $realtime;
        if (cycle > 2) begin
            if (a_read[0]) compare("wide a", rtl_wide_a, net_wide_a);
            if (b_read[0]) compare("wide b", rtl_wide_b, net_wide_b);
            if (a_read[1]) compare("pair a", {70'd0, rtl_pair_a}, {70'd0, net_pair_a});
            if (b_read[1]) compare("pair b", {70'd0, rtl_pair_b}, {70'd0, net_pair_b});
            if (b_read[2]) compare("simple", {36'd0, rtl_simple}, {36'd0, net_simple});
            if (b_read[2]) compare("narrow", {64'd0, rtl_narrow}, {64'd0, net_narrow});
        end
        a_read <= a_enable & ~a_write;
        b_read <= b_enable & ~b_write;
        a_enable <= $random(seed);
        a_write <= $random(seed);
        b_enable <= $random(seed);
        b_write <= $random(seed);
        // addresses from a small window so that rows are read back often
        next_a = $random(seed) & 11'h03f | ($random(seed) & 11'h400);
        next_b = $random(seed) & 11'h03f | ($random(seed) & 11'h400);
        if (next_b[9:0] == next_a[9:0])
            next_b[0] = !next_b[0];
        a_address <= next_a;
        b_address <= next_b;
        a_data <= {$random(seed), $random(seed), $random(seed)};
        b_data <= {$random(seed), $random(seed), $random(seed)};
    end

    // a crossing read on an edge of the write clock sees the write or not as the simulator orders them
    reg crossing_read = 0;
    realtime crossing_edge = 0;
    always @(posedge read_clk) begin
        #0.1;
        if (cycle > 2 && crossing_read && crossing_edge != write_edge)
            compare("crossing", {40'd0, rtl_crossing}, {40'd0, net_crossing});
        crossing_read = b_enable[3];
        crossing_edge = $realtime - 0.1;
    end

    initial begin
        #(10 * 40000);
        $display("ram_check: %0d reads compared, %0d differ", compared, differ);
        if (differ != 0 || compared < 50000)
            $display("ram_check: FAIL");
        else
            $display("ram_check: PASS");
        $finish;
    end
endmodule
