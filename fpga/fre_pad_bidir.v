module fre_pad_bidir #(
    parameter WIDTH = 1,
    parameter ZERO_HOLD = 0,
    parameter RESET_RELEASES = 1,
    // plain I/O cell flops all three ways, since an input flop cannot share its cell with ODDRX1F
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

    // output enables, released from configuration
    wire [WIDTH-1:0] tristate;

    // without RESET_RELEASES the bus is released at the first edge of a reset, through the enable
    // that the reset clears, so a word stays driven for as long as the unreset command and mask
    // registers beside it present its beat
    genvar i;
    generate
        if (FLOP) begin : cells
            // a register of its own for each pin, since synthesis merges the bits of one
            for (i = 0; i < WIDTH; i = i + 1) begin : bits
                /* verilator lint_off PROCASSINIT */
                reg held = 1'b1;
                /* verilator lint_on PROCASSINIT */
                if (RESET_RELEASES) begin : immediate
                    (* syn_useioff = 1, keep = "true" *)
                    always @(posedge clk or negedge rst_n) begin
                        if (!rst_n)
                            held <= 1'b1;
                        else
                            held <= !enable;
                    end
                end else begin : clocked
                    (* syn_useioff = 1, keep = "true" *)
                    always @(posedge clk)
                        held <= !enable;
                end
                assign tristate[i] = held;
            end
        end else begin : shared
            /* verilator lint_off PROCASSINIT */
            reg [WIDTH-1:0] held = {WIDTH{1'b1}};
            /* verilator lint_on PROCASSINIT */
            if (RESET_RELEASES) begin : immediate
                (* keep = "true" *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        held <= {WIDTH{1'b1}};
                    else
                        held <= {WIDTH{!enable}};
                end
            end else begin : clocked
                (* keep = "true" *)
                always @(posedge clk)
                    held <= {WIDTH{!enable}};
            end
            assign tristate = held;
        end
    endgenerate

    fre_pad_output #(.WIDTH(WIDTH), .FLOP(FLOP)) outputs (.clk(clk), .d(d), .pad(driven));
    fre_pad_input #(.WIDTH(WIDTH), .FLOP(FLOP), .ZERO_HOLD(ZERO_HOLD)) inputs (.clk(clk), .pad(received), .q(q));

    // synthesis turns an inferred tristate into the bidirectional buffer of the pad, but nextpnr
    // then drives its tristate pin through an inverter, so a flop in the I/O cell needs the
    // buffer instantiated
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
`ifdef SYNTHESIS
            if (FLOP) begin : instantiated
                BB buffer (.I(driven[i]), .T(tristate[i]), .O(received[i]), .B(pad[i]));
            end else begin : inferred
                assign pad[i] = tristate[i] ? 1'bz : driven[i];
                assign received[i] = pad[i];
            end
`else
            assign pad[i] = tristate[i] ? 1'bz : driven[i];
            assign received[i] = pad[i];
`endif
        end
    endgenerate

endmodule

`ifdef SYNTHESIS
// the bidirectional pad buffer of the device library, missing from the black boxes that
// read_slang is given
(* blackbox *)
module BB (
    input I,
    input T,
    output O,
    inout B
);
endmodule
`endif
