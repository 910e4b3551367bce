module fre_pad_bidir #(
    parameter WIDTH = 1,
    parameter ZERO_HOLD = 0,
    parameter RESET_RELEASES = 1,
    // plain I/O cell flops both ways, since an input flop cannot share its cell with ODDRX1F
    parameter FLOP = 0
) (
    input clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // only a pad that is released at once uses the reset
    input rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input [WIDTH-1:0] d,
    input enable,
    output [WIDTH-1:0] q,
    inout [WIDTH-1:0] pad
);

    wire [WIDTH-1:0] driven;
    wire [WIDTH-1:0] received;

    // one enable flop per pin so that each sits next to its pad, released from configuration
    /* verilator lint_off PROCASSINIT */
    reg [WIDTH-1:0] tristate = {WIDTH{1'b1}};
    /* verilator lint_on PROCASSINIT */

    // without RESET_RELEASES the bus is released at the first edge of a reset, through the enable
    // that the reset clears, so a word stays driven for as long as the unreset command and mask
    // registers beside it present its beat
    generate
        if (RESET_RELEASES) begin : immediate
            (* keep = "true" *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    tristate <= {WIDTH{1'b1}};
                else
                    tristate <= {WIDTH{!enable}};
            end
        end else begin : clocked
            (* keep = "true" *)
            always @(posedge clk)
                tristate <= {WIDTH{!enable}};
        end
    endgenerate

    fre_pad_output #(.WIDTH(WIDTH), .FLOP(FLOP)) outputs (.clk(clk), .d(d), .pad(driven));
    fre_pad_input #(.WIDTH(WIDTH), .FLOP(FLOP), .ZERO_HOLD(ZERO_HOLD)) inputs (.clk(clk), .pad(received), .q(q));

    // synthesis turns the tristate into the bidirectional buffer of the pad
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            assign pad[i] = tristate[i] ? 1'bz : driven[i];
        end
    endgenerate
    assign received = pad;

endmodule
