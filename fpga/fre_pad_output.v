module fre_pad_output #(
    parameter WIDTH = 1,
    // one flop in the I/O cell instead of ODDRX1F
    parameter FLOP = 0
) (
    input clk,
    input [WIDTH-1:0] d,
    output [WIDTH-1:0] pad
);

    genvar i;
    generate
        if (FLOP) begin : flop
            fre_pad_flop #(.WIDTH(WIDTH)) register (.clk(clk), .d(d), .q(pad));
        end else begin : double_rate
            for (i = 0; i < WIDTH; i = i + 1) begin : bits
`ifdef SYNTHESIS
                ODDRX1F register (.SCLK(clk), .RST(1'b0), .D0(d[i]), .D1(d[i]), .Q(pad[i]));
`else
                reg q;
                always @(posedge clk)
                    q <= d[i];
                assign pad[i] = q;
`endif
            end
        end
    endgenerate

endmodule
