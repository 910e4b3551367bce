module ram_shapes (
    input clk,
    input read_clk,
    input [3:0] a_enable,
    input [3:0] a_write,
    input [3:0] b_enable,
    input [3:0] b_write,
    input [10:0] a_address,
    input [10:0] b_address,
    input [71:0] a_data,
    input [71:0] b_data,
    output [71:0] wide_a,
    output [71:0] wide_b,
    output [1:0] pair_a,
    output [1:0] pair_b,
    output [35:0] simple,
    output [31:0] crossing,
    output [7:0] narrow
);

    // true dual port, 72 bits, as in the translation cache
    fre_ram_tdp #(.WIDTH(72), .DEPTH(1024), .ADDR_WIDTH(10)) wide (
        .clk(clk),
        .a_enable(a_enable[0]), .a_write(a_write[0]), .a_address(a_address[9:0]), .a_write_data(a_data),
        .a_read_data(wide_a),
        .b_enable(b_enable[0]), .b_write(b_write[0]), .b_address(b_address[9:0]), .b_write_data(b_data),
        .b_read_data(wide_b)
    );

    // true dual port, 2 bits, as the descriptor valid bits
    fre_ram_tdp #(.WIDTH(2), .DEPTH(1024), .ADDR_WIDTH(10)) pair (
        .clk(clk),
        .a_enable(a_enable[1]), .a_write(a_write[1]), .a_address(a_address[9:0]), .a_write_data(a_data[1:0]),
        .a_read_data(pair_a),
        .b_enable(b_enable[1]), .b_write(b_write[1]), .b_address(b_address[9:0]), .b_write_data(b_data[1:0]),
        .b_read_data(pair_b)
    );

    // simple dual port, 36 bits, as the lane page lists
    fre_ram_sdp #(.WIDTH(36), .DEPTH(256), .ADDR_WIDTH(8)) simple_ram (
        .clk(clk),
        .write_enable(a_write[2]), .write_address(a_address[7:0]), .write_data(a_data[35:0]),
        .read_enable(b_enable[2]), .read_address(b_address[7:0]), .read_data(simple)
    );

    // two clocks, 32 bits, as the crossing FIFOs
    fre_ram_dc #(.WIDTH(32), .DEPTH(512), .ADDR_WIDTH(9)) crossing_ram (
        .write_clk(clk), .write_enable(a_write[3]), .write_address(a_address[8:0]), .write_data(a_data[31:0]),
        .read_clk(read_clk), .read_enable(b_enable[3]), .read_address(b_address[8:0]), .read_data(crossing)
    );

    // simple dual port, 8 bits, as the ready ring
    fre_ram_sdp #(.WIDTH(8), .DEPTH(2048), .ADDR_WIDTH(11)) narrow_ram (
        .clk(clk),
        .write_enable(a_write[2] && a_enable[2]), .write_address(a_address), .write_data(a_data[71:64]),
        .read_enable(b_enable[2]), .read_address(b_address), .read_data(narrow)
    );

endmodule
