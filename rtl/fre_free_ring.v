module fre_free_ring #(
    parameter WIDTH = 7
) (
    input              clk,
    input              rst_n,

    output             available,
    output [WIDTH-1:0] value,
    input              take,

    input              give,
    input  [WIDTH-1:0] given
);

    // values 0 to 127 are handed out in order after reset, and then those given back, in the order
    // given, from the read register of a 128-row ring
    reg  [WIDTH:0]   fresh;
    reg  [7:0]       write, read;
    reg              front_valid;
    wire [WIDTH-1:0] front;

    wire fresh_left = fresh != 128;
    wire from_ring  = take && !fresh_left;
    wire rows       = write != read;
    wire pop        = rows && (!front_valid || from_ring);

    assign available = fresh_left || front_valid;
    assign value     = fresh_left ? fresh[WIDTH-1:0] : front;

    // the ring holds at most 128 values, so a read never meets the row being written
    fre_ram_sdp #(.WIDTH(WIDTH), .DEPTH(128), .ADDR_WIDTH(7)) ring (
        .clk(clk),
        .write_enable(give),
        .write_address(write[6:0]),
        .write_data(given),
        .read_enable(pop),
        .read_address(read[6:0]),
        .read_data(front)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh       <= {(WIDTH+1){1'b0}};
            write       <= 8'd0;
            read        <= 8'd0;
            front_valid <= 1'b0;
        end else begin
            if (take && fresh_left)
                fresh <= fresh + 1'b1;
            if (give)
                write <= write + 8'd1;
            if (pop) begin
                read        <= read + 8'd1;
                front_valid <= 1'b1;
            end else if (from_ring)
                front_valid <= 1'b0;
        end
    end

endmodule
