module fre_pad_flop #(
    parameter WIDTH = 1
) (
    input clk,
    input [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    // syn_useioff has nextpnr pack each flop into the I/O cell of the pin that it drives or that
    // drives it, and nextpnr stops on a flop it cannot place there
    (* syn_useioff = 1 *)
    always @(posedge clk)
        q <= d;

endmodule
