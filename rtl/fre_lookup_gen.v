module fre_lookup_gen #(
    parameter [31:0] SEED = 32'h1
) (
    input              clk,
    input              rst_n,

    input              enable,
    input  [7:0]       interval,

    input              key_write_valid,
    input  [5:0]       key_write_index,
    // bits 127:118 of a key entry are not defined
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0]     key_write_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output             lookup_valid,
    input              lookup_ready,
    input              response_valid,
    input  [7:0]       response_tag,
    output reg [7:0]   lookup_tag,
    output reg [15:0]  lookup_region,
    output reg [7:0]   lookup_variant,
    output reg [9:0]   lookup_pd,
    output reg [47:0]  lookup_va,
    output reg [15:0]  lookup_length,
    output reg [3:0]   lookup_access,

    output             issued
);

    // the offset draws from a register of its own, because bits of one shift register taken a
    // cycle or two apart are shifted copies, which tied each key entry to a few of its offsets
    reg [31:0] random, offset_random;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            random        <= SEED;
            offset_random <= {SEED[15:0], SEED[31:16]};
        end else begin
            random        <= {1'b0, random[31:1]} ^ (random[0] ? 32'h80200003 : 32'h0);
            offset_random <= {1'b0, offset_random[31:1]} ^ (offset_random[0] ? 32'h80200003 : 32'h0);
        end
    end

    reg [6:0] key_count;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            key_count <= 7'd0;
        else if (key_write_valid && {1'b0, key_write_index} >= key_count)
            key_count <= {1'b0, key_write_index} + 7'd1;
    end

    // draw an entry among those written
    reg [5:0] count_mask;
    always @(*) begin : mask
        integer n;
        count_mask = 6'd0;
        for (n = 0; n < 6; n = n + 1)
            if ((key_count - 7'd1) >> n != 7'd0)
                count_mask[n] = 1'b1;
    end
    wire [5:0] draw_raw   = random[5:0] & count_mask;
    wire [5:0] draw_entry = {1'b0, draw_raw} >= key_count ? draw_raw - key_count[5:0] : draw_raw;

    // key read, then the masked draw, then offset, then address and length
    reg          key_valid, mask_valid, offset_valid, output_valid;
    wire [123:0] key_entry;
    wire [117:0] key_data = key_entry[117:0];
    reg  [117:0] mask_key, offset_key;
    reg  [31:0]  mask_raw, offset;
    reg  [7:0]   timer;

    wire output_take  = lookup_valid && lookup_ready;
    wire output_free  = !output_valid || output_take;
    wire offset_move  = offset_valid && output_free;
    wire offset_free  = !offset_valid || offset_move;
    wire mask_move    = mask_valid && offset_free;
    wire mask_free    = !mask_valid || mask_move;
    wire key_move     = key_valid && mask_free;
    // reading the entry written in the same cycle is undefined in the ram, so that draw waits a cycle
    wire key_clash    = key_write_valid && key_write_index == draw_entry;
    wire key_read     = enable && key_count != 7'd0 && (!key_valid || key_move) && !key_clash;

    // the top bit of each key's length is found as the key is written and stored beside it, so
    // that the span mask behind the block ram, which has no output register, is a short decode
    wire [31:0] write_length = key_write_data[113:82];
    wire [4:0]  write_top;
    wire [15:1] top_half    = write_top[4] ? write_length[31:17] : write_length[15:1];
    wire [7:1]  top_byte    = write_top[3] ? top_half[15:9] : top_half[7:1];
    wire [3:1]  top_nibble  = write_top[2] ? top_byte[7:5] : top_byte[3:1];
    wire        top_odd     = write_top[1] ? top_nibble[3] : top_nibble[1];
    assign write_top = {|write_length[31:16], |top_half[15:8], |top_byte[7:4], |top_nibble[3:2], top_odd};

    fre_ram_sdp #(.WIDTH(124), .DEPTH(64), .ADDR_WIDTH(6)) key_table (
        .clk(clk),
        .write_enable(key_write_valid),
        .write_address(key_write_index),
        .write_data({|write_length, write_top, key_write_data[117:0]}),
        .read_enable(key_read),
        .read_address(draw_entry),
        .read_data(key_entry)
    );

    // offset below the length, from random bits under the length's top bit less the length when
    // they reach it; the mask and the subtraction sit in separate stages, because the key comes
    // straight from block ram. span_mask bit i is set when the length has a bit at i or above.
    wire        key_any = key_entry[123];
    wire [4:0]  key_top = key_entry[122:118];
    wire [31:0] span_mask;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : span
            if (bit_index == 0) begin : lowest
                assign span_mask[bit_index] = key_any;
            end else begin : above
                assign span_mask[bit_index] = key_any && key_top >= bit_index;
            end
        end
    endgenerate
    wire [32:0] offset_less = {1'b0, mask_raw} - {1'b0, mask_key[113:82]};
    wire [31:0] offset_next = offset_less[32] ? mask_raw : offset_less[31:0];

    // a length of 1 to 256 bytes, cut at the end of the key's range
    wire [31:0] remaining   = offset_key[113:82] - offset;
    wire [8:0]  length_raw  = {1'b0, random[15:8]} + 9'd1;
    wire        length_cut  = remaining[31:9] == 23'd0 && remaining[8:0] < length_raw;
    wire [15:0] length_next = remaining == 32'd0 ? 16'd1 :
                              length_cut ? {7'd0, remaining[8:0]} : {7'd0, length_raw};

    // up to 128 lookups are open, as many as a port holds, and open tags stay distinct, so a lookup
    // that waits long for its response never holds up the next one. The top bit of a tag turns
    // over each time it comes back.
    reg        tag_valid;
    wire       tag_available;
    wire [7:0] tag_next;
    wire       tag_load = !tag_valid || output_take;

    fre_free_ring #(.WIDTH(8)) tags (
        .clk(clk),
        .rst_n(rst_n),
        .available(tag_available),
        .value(tag_next),
        .take(tag_load && tag_available),
        .give(response_valid),
        .given({~response_tag[7], response_tag[6:0]})
    );

    assign lookup_valid = output_valid && timer == 8'd0 && enable && tag_valid;
    assign issued       = output_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            key_valid    <= 1'b0;
            mask_valid   <= 1'b0;
            offset_valid <= 1'b0;
            output_valid <= 1'b0;
            lookup_tag   <= 8'd0;
            lookup_region <= 16'd0;
            timer        <= 8'd0;
            tag_valid    <= 1'b0;
        end else begin
            if (key_read)
                key_valid <= 1'b1;
            else if (key_move)
                key_valid <= 1'b0;

            if (key_move)
                mask_valid <= 1'b1;
            else if (mask_move)
                mask_valid <= 1'b0;

            if (mask_move)
                offset_valid <= 1'b1;
            else if (offset_move)
                offset_valid <= 1'b0;

            // the region is also traced, so it leaves reset defined
            if (offset_move) begin
                output_valid  <= 1'b1;
                lookup_region <= offset_key[15:0];
            end else if (output_take)
                output_valid <= 1'b0;

            if (tag_load) begin
                tag_valid <= tag_available;
                if (tag_available)
                    lookup_tag <= tag_next;
            end
            if (output_take)
                timer <= interval - 8'd1;
            else if (timer != 8'd0)
                timer <= timer - 8'd1;

            // a stopped generator forgets its drawn keys, the table may change meanwhile
            if (!enable) begin
                key_valid    <= 1'b0;
                mask_valid   <= 1'b0;
                offset_valid <= 1'b0;
                output_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (key_move) begin
            mask_key <= key_data;
            mask_raw <= offset_random & span_mask;
        end
        if (mask_move) begin
            offset_key <= mask_key;
            offset     <= offset_next;
        end
        if (offset_move) begin
            lookup_variant <= offset_key[23:16];
            lookup_pd      <= offset_key[33:24];
            lookup_va      <= offset_key[81:34] + {16'd0, offset};
            lookup_length  <= length_next;
            lookup_access  <= offset_key[117:114];
        end
    end

endmodule
