// encoder and decoder share one file by design
/* verilator lint_off DECLFILENAME */
module fre_secded_encode (
    input  [63:0] data,
    output [7:0]  check
);

    localparam [63:0] ROW0 = 64'hf1000000001fffff;
    localparam [63:0] ROW1 = 64'he300000fffe0003f;
    localparam [63:0] ROW2 = 64'hc7003ff003e007c1;
    localparam [63:0] ROW3 = 64'h8f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h1f71c711c4438884;
    localparam [63:0] ROW5 = 64'h3eb65926488c9108;
    localparam [63:0] ROW6 = 64'h7cdaaa4a91152210;
    localparam [63:0] ROW7 = 64'hf8ed348d221a4420;

    assign check = {^(data & ROW7), ^(data & ROW6), ^(data & ROW5), ^(data & ROW4),
                    ^(data & ROW3), ^(data & ROW2), ^(data & ROW1), ^(data & ROW0)};

endmodule

module fre_secded_decode (
    input  [63:0] data,
    input  [7:0]  check,
    output [63:0] corrected,
    output        single_error,
    output        double_error
);

    localparam [63:0] ROW0 = 64'hf1000000001fffff;
    localparam [63:0] ROW1 = 64'he300000fffe0003f;
    localparam [63:0] ROW2 = 64'hc7003ff003e007c1;
    localparam [63:0] ROW3 = 64'h8f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h1f71c711c4438884;
    localparam [63:0] ROW5 = 64'h3eb65926488c9108;
    localparam [63:0] ROW6 = 64'h7cdaaa4a91152210;
    localparam [63:0] ROW7 = 64'hf8ed348d221a4420;

    wire [7:0] recomputed;
    wire [7:0] syndrome = recomputed ^ check;
    reg  [63:0] flip;
    integer i;

    fre_secded_encode encode (.data(data), .check(recomputed));

    always @(*) begin
        for (i = 0; i < 64; i = i + 1)
            flip[i] = syndrome == {ROW7[i], ROW6[i], ROW5[i], ROW4[i], ROW3[i], ROW2[i], ROW1[i], ROW0[i]};
    end

    // every syndrome of weight 1 or 3 names a bit, of weight 5 only the columns of bits 63:56
    wire [2:0] low_weight  = {2'd0, syndrome[0]} + {2'd0, syndrome[1]} + {2'd0, syndrome[2]} + {2'd0, syndrome[3]};
    wire [2:0] high_weight = {2'd0, syndrome[4]} + {2'd0, syndrome[5]} + {2'd0, syndrome[6]} + {2'd0, syndrome[7]};
    wire [3:0] weight      = {1'b0, low_weight} + {1'b0, high_weight};

    assign corrected    = data ^ flip;
    assign single_error = weight == 4'd1 || weight == 4'd3 || |flip[63:56];
    assign double_error = |syndrome & ~single_error;

endmodule
