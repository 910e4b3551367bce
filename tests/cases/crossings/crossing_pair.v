module crossing_pair (
    input fast_clk,
    input fast_rst_n,
    input slow_clk,
    input [7:0] write_data,
    input write_valid,
    output write_ready,
    input read_ready,
    output read_valid,
    output [7:0] read_data,
    output toggle_seen
);

    // the slow domain leaves reset after the fast one, as a reset controller would release it
    reg fast_ready;
    always @(posedge fast_clk or negedge fast_rst_n)
        if (!fast_rst_n)
            fast_ready <= 1'b0;
        else
            fast_ready <= 1'b1;

    wire slow_rst_n;
    fre_reset_sync slow_reset (.clk(slow_clk), .arst_n(fast_ready), .rst_n(slow_rst_n));

    // words from the fast domain to the slow one
    wire [3:0] write_level;

    fre_async_fifo #(.WIDTH(8), .ADDR_WIDTH(3)) words (
        .write_clk(fast_clk),
        .write_rst_n(fast_rst_n),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_data(write_data),
        .read_clk(slow_clk),
        .read_rst_n(slow_rst_n),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_data(read_data),
        .write_level(write_level)
    );

    // one level from the slow domain to the fast one
    reg toggle;
    always @(posedge slow_clk or negedge slow_rst_n)
        if (!slow_rst_n)
            toggle <= 1'b0;
        else if (read_valid && read_ready)
            toggle <= !toggle;

    fre_sync toggle_sync (.clk(fast_clk), .rst_n(fast_rst_n), .d(toggle), .q(toggle_seen));

endmodule
