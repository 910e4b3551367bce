module fre_pad_input #(
    parameter WIDTH = 1,
    // one flop in the I/O cell instead of IDDRX1F; nextpnr packs it only when the pad drives it
    // directly, so it cannot follow the delay line
    parameter FLOP = 0,
    // the simulation model has no delay line
    /* verilator lint_off UNUSEDPARAM */
    parameter ZERO_HOLD = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input clk,
    input [WIDTH-1:0] pad,
    output [WIDTH-1:0] q
);

    genvar i;
    generate
        if (FLOP) begin : flop
            fre_pad_flop #(.WIDTH(WIDTH)) register (.clk(clk), .d(pad), .q(q));
        end else begin : double_rate
            for (i = 0; i < WIDTH; i = i + 1) begin : bits
`ifdef SYNTHESIS
                wire delayed;
                if (ZERO_HOLD) begin : hold
                    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pad[i]), .Z(delayed));
                end else begin : direct
                    assign delayed = pad[i];
                end
                IDDRX1F register (.D(delayed), .SCLK(clk), .RST(1'b0), .Q0(q[i]), .Q1());
`else
                // sample and alignment stage of the input register
                reg sample;
                reg aligned;
                always @(posedge clk) begin
                    sample <= pad[i];
                    aligned <= sample;
                end
                assign q[i] = aligned;
`endif
            end
        end
    endgenerate

endmodule
