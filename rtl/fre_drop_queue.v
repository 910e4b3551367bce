module fre_drop_queue #(
    parameter WIDTH = 16,
    parameter DEPTH = 2
) (
    input              clk,
    input              rst_n,

    input              offer,
    input  [WIDTH-1:0] offer_key,
    output             refused,

    output             valid,
    output [WIDTH-1:0] key,
    input              grant
);

    // rows in flops with the head in row 0, so an offer is compared with every row
    reg  [DEPTH-1:0]       held;
    reg  [DEPTH*WIDTH-1:0] rows;

    wire [DEPTH-1:0] same;
    genvar r;
    generate
        for (r = 0; r < DEPTH; r = r + 1) begin : compare
            assign same[r] = held[r] && rows[WIDTH*r +: WIDTH] == offer_key;
        end
    endgenerate

    wire leave = held[0] && grant;
    wire room  = !held[DEPTH-1] || leave;
    wire fresh = offer && !(|same);
    wire push  = fresh && room;

    assign refused = fresh && !room;
    assign valid   = held[0];
    assign key     = rows[0 +: WIDTH];

    // rows stay packed from row 0
    wire [DEPTH-1:0]       held_left = leave ? held >> 1 : held;
    wire [DEPTH*WIDTH-1:0] rows_left = leave ? rows >> WIDTH : rows;
    wire [DEPTH-1:0]       push_row  = push ? ~held_left & {held_left[DEPTH-2:0], 1'b1} : {DEPTH{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= {DEPTH{1'b0}};
        else
            held <= held_left | push_row;
    end

    always @(posedge clk) begin : shift
        integer n;
        for (n = 0; n < DEPTH; n = n + 1)
            rows[WIDTH*n +: WIDTH] <= push_row[n] ? offer_key : rows_left[WIDTH*n +: WIDTH];
    end

endmodule
