module fre_bridge_phy #(
    parameter DOWN_ADDR_WIDTH = 9,
    parameter UP_ADDR_WIDTH = 5,
    parameter INPUT_LATENCY = 1
) (
    input brg_clk,
    input brg_rst_n,

    // bridge chip, through the I/O registers
    output reg [31:0] bridge_data_out,
    output [3:0] bridge_be_out,
    output reg bridge_data_enable,
    input [31:0] bridge_data_in,
    /* verilator lint_off UNUSEDSIGNAL */
    // every packet is whole 32-bit words, so byte enables carry nothing
    input [3:0] bridge_be_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input bridge_rxf_n,
    input bridge_txe_n,
    output reg bridge_rd_n,
    output reg bridge_wr_n,
    output reg bridge_oe_n,

    // engine side of the crossing FIFOs
    input clk,
    input link_rst_n,
    output down_valid,
    input down_ready,
    output [31:0] down_data,
    input up_valid,
    output up_ready,
    input [31:0] up_data,
    output [UP_ADDR_WIDTH:0] up_level
);

    localparam STAGE_ADDR_WIDTH = 7;
    localparam [STAGE_ADDR_WIDTH:0] STAGE_DEPTH = 1 << STAGE_ADDR_WIDTH;
    // up to INPUT_LATENCY + 6 slots fill after the last count that lets reading go on, and two more
    // are spare
    localparam [STAGE_ADDR_WIDTH:0] STAGE_MARGIN = 8 + INPUT_LATENCY;
    localparam [STAGE_ADDR_WIDTH:0] HUNT_SLOTS = 2;
    localparam READ_BUDGET = 63;

    localparam [31:0] SYNC_HEADER = 32'h0000_0005;
    localparam [31:0] SYNC_CHECK_BASE = 32'h0000_000a;
    // one word that the host port reads as a report of a dropped frame; it never comes from the bridge
    localparam [31:0] LINK_ERROR = 32'h0000_0007;

    localparam TEST_NONE = 2'd0;
    localparam TEST_HEADER = 2'd1;
    localparam TEST_CHECK = 2'd2;
    localparam TEST_SYNC = 2'd3;

    localparam BUS_IDLE = 2'd0;
    localparam BUS_READ_START = 2'd1;
    localparam BUS_READ = 2'd2;
    localparam BUS_WRITE = 2'd3;

    wire phy_rst_n;

    // held in reset while the engine side of the link is
    fre_reset_sync reset_sync (
        .clk(brg_clk),
        .arst_n(brg_rst_n & link_rst_n),
        .rst_n(phy_rst_n)
    );

    assign bridge_be_out = 4'hf;

    // read qualification
    // RD_N reaches the chip one cycle after it leaves here, and the chip's RXF_N and DATA of that
    // cycle come back INPUT_LATENCY cycles later, so a word is taken when the delayed RD_N and
    // RXF_N are both low
    reg [INPUT_LATENCY:0] read_pipe;

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n)
            read_pipe <= {(INPUT_LATENCY + 1){1'b0}};
        else
            read_pipe <= {read_pipe[INPUT_LATENCY-1:0], !bridge_rd_n};
    end

    wire word_arrived = read_pipe[INPUT_LATENCY] && !bridge_rxf_n;

    // input stage
    // every word is registered in the fabric before the framer compares it, because the route
    // from the I/O cells takes most of a bridge cycle on the full device
    reg [31:0] read_word;
    reg read_valid;

    always @(posedge brg_clk)
        read_word <= bridge_data_in;

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= word_arrived;
    end

    // packet framing into the staging buffer
    // a frame is staged word by word and committed only when its check word matches. After a bad
    // header or check, and after every reset, the framer hunts until three words in a row form a
    // whole SYNC. While hunting each word is kept in the second slot past the committed words, and
    // the constant SYNC header is written into the first slot when the SYNC completes.
    reg [STAGE_ADDR_WIDTH:0] stage_write;
    reg [STAGE_ADDR_WIDTH:0] stage_commit;
    reg [STAGE_ADDR_WIDTH-1:0] stage_next;
    reg [STAGE_ADDR_WIDTH:0] stage_ready;
    reg [STAGE_ADDR_WIDTH:0] stage_drain;
    reg [STAGE_ADDR_WIDTH:0] stage_limit;
    reg hunting;
    reg frame_active;
    reg [1:0] word_test;
    reg [5:0] frame_left;
    reg [31:0] expected;
    reg previous_header;

    // compare trees
    // each node of these trees is one LUT and is kept. Otherwise the LUT mapper stretches a path to
    // the depth of the slowest path in the whole design, which is engine logic at half the clock
    // rate, and builds the compares as chains.
    // one 32-bit compare serves the check word and the last word of a SYNC, since the framer waits
    // for at most one of them. While hunting, expected holds the previous word plus
    // SYNC_CHECK_BASE, otherwise the running check of the frame.
    wire [31:0] word_difference = read_word ^ expected;
    (* keep = "true" *) wire [15:0] pair_expected;
    (* keep = "true" *) wire [3:0] byte_expected;
    (* keep = "true" *) wire word_expected;

    // a valid header has type 1 to 6 and a length of 0, 1, 2, 9 or 33, so bits 31:22, 20, 18 and
    // 15:3 are zero. Length bits 21, 19, 17 and 16 tell 1, 9 or 33 (odd) and 2, 9 or 33 (above
    // one), and each type takes one combination of the two.
    wire [2:0] header_type = read_word[2:0];
    wire [3:0] header_length_bits = {read_word[21], read_word[19], read_word[17], read_word[16]};
    wire [24:0] header_zero_bits = {read_word[31:22], read_word[20], read_word[18], read_word[15:3]};
    wire header_odd_type = header_type == 3'd1 || header_type == 3'd2 || header_type == 3'd4;
    wire header_even_type = header_type == 3'd3 || header_type == 3'd5 || header_type == 3'd6;
    (* keep = "true" *) wire [5:0] header_zero_nibble;
    (* keep = "true" *) wire header_length_listed;
    (* keep = "true" *) wire header_length_odd;
    (* keep = "true" *) wire header_length_above_one;
    (* keep = "true" *) wire header_length_zero;
    (* keep = "true" *) wire header_zero_low;
    (* keep = "true" *) wire header_zero_high;
    (* keep = "true" *) wire header_odd_fits;
    (* keep = "true" *) wire header_above_fits;
    (* keep = "true" *) wire header_valid;
    (* keep = "true" *) wire sync_header;
    (* keep = "true" *) wire zero_word;

    genvar part;
    generate
        for (part = 0; part < 16; part = part + 1) begin : pairs
            assign pair_expected[part] = word_difference[2*part +: 2] == 2'b00;
        end
        for (part = 0; part < 4; part = part + 1) begin : bytes
            assign byte_expected[part] = &pair_expected[4*part +: 4];
        end
        for (part = 0; part < 6; part = part + 1) begin : nibbles
            assign header_zero_nibble[part] = header_zero_bits[4*part +: 4] == 4'd0;
        end
    endgenerate

    assign word_expected = &byte_expected;

    // length bits 21, 19, 17, 16 of 0, 1, 2, 9 and 33
    assign header_length_listed = header_length_bits == 4'b0000 || header_length_bits == 4'b0001 ||
                                  header_length_bits == 4'b0010 || header_length_bits == 4'b0101 ||
                                  header_length_bits == 4'b1001;
    assign header_length_odd = header_length_bits[0];
    assign header_length_above_one = |header_length_bits[3:1];
    assign header_length_zero = header_length_bits == 4'b0000;
    assign header_zero_low = &header_zero_nibble[3:0];
    assign header_zero_high = &header_zero_nibble[5:4] && !header_zero_bits[24] && header_length_listed;
    assign header_odd_fits = header_odd_type ? header_length_odd : header_even_type && !header_length_odd;
    assign header_above_fits = header_type == 3'd1 || header_type == 3'd3 ? header_length_above_one :
                               !header_length_above_one;
    assign header_valid = header_zero_low && header_zero_high && header_odd_fits && header_above_fits;
    assign sync_header = header_zero_low && &header_zero_nibble[5:4] && !header_zero_bits[24] &&
                         header_length_zero && header_type == 3'd5;
    assign zero_word = header_zero_low && &header_zero_nibble[5:4] && !header_zero_bits[24] &&
                       header_length_zero && header_type == 3'd0;

    // decisions
    // word_test gives the test that the next word faces. A word that fails it is replaced by an
    // error word in the first uncommitted slot, and the last word of a SYNC puts the SYNC header
    // there; both are marks below. A zero word where a header is due is the host's filler ahead of
    // a SYNC, so its mark is a zero word, for which the host port sends no NAK.
    wire check_due = word_test == TEST_CHECK;
    wire filler = word_test == TEST_HEADER && zero_word;
    (* keep = "true" *) wire commit_slot;
    wire frame_good;
    wire write_next;

    assign commit_slot = word_test == TEST_HEADER ? !header_valid :
                         word_test == TEST_CHECK ? !word_expected :
                         word_test == TEST_SYNC && word_expected;
    assign frame_good = read_valid && check_due && word_expected;
    assign write_next = word_test == TEST_NONE || (word_test == TEST_SYNC && !word_expected);

    // the framer's decisions end at the write port of the staging buffer
    // a header is due only when stage_next equals stage_commit, and a check word is written only
    // when it fails, so only the last word of a SYNC makes the address wait for the compare
    reg stage_enable;
    reg [STAGE_ADDR_WIDTH-1:0] stage_address;
    reg [31:0] stage_data;

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n)
            stage_enable <= 1'b0;
        else
            stage_enable <= read_valid && !frame_good;
    end

    always @(posedge brg_clk) begin
        if (write_next)
            stage_address <= stage_next;
        else
            stage_address <= stage_commit[STAGE_ADDR_WIDTH-1:0];
        stage_data <= !commit_slot ? read_word : hunting ? SYNC_HEADER : filler ? 32'd0 : LINK_ERROR;
    end

    // next test and pointers for either outcome
    // these come from registers only and are kept, so that each pointer is one gate past commit_slot
    (* keep = "true" *) reg [1:0] test_marked;
    (* keep = "true" *) reg [1:0] test_plain;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH:0] commit_marked;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH:0] commit_plain;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH:0] write_marked;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH:0] write_plain;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH-1:0] next_marked;
    (* keep = "true" *) reg [STAGE_ADDR_WIDTH-1:0] next_plain;

    always @(*) begin
        // SYNC found
        test_marked = TEST_HEADER;
        commit_marked = stage_commit + HUNT_SLOTS;
        write_marked = stage_write;
        next_marked = stage_write[STAGE_ADDR_WIDTH-1:0];
        // hunted word
        test_plain = previous_header ? TEST_SYNC : TEST_NONE;
        commit_plain = stage_commit;
        write_plain = stage_write;
        next_plain = stage_next;

        if (!hunting) begin
            // the error word is committed in place of the frame, two hunting slots follow it
            test_marked = TEST_NONE;
            commit_marked = stage_commit + 1'b1;
            write_marked = stage_commit + HUNT_SLOTS + 1'b1;
            next_marked = stage_commit[STAGE_ADDR_WIDTH-1:0] + HUNT_SLOTS[STAGE_ADDR_WIDTH-1:0];

            if (check_due) begin
                // good frame
                test_plain = TEST_HEADER;
                commit_plain = stage_write;
            end else begin
                // header or body word
                test_plain = frame_active && frame_left == 6'd2 ? TEST_CHECK : TEST_NONE;
                write_plain = stage_write + 1'b1;
                next_plain = stage_write[STAGE_ADDR_WIDTH-1:0] + 1'b1;
            end
        end
    end

    // framer state
    // stage_next is stage_write while framing and stage_commit + 1 while hunting, so that the write
    // address picks between two registers only
    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            hunting <= 1'b1;
            frame_active <= 1'b0;
            word_test <= TEST_NONE;
            stage_write <= HUNT_SLOTS;
            stage_commit <= 0;
            stage_next <= 1;
            frame_left <= 6'd0;
            expected <= 32'd0;
            previous_header <= 1'b0;
        end else if (read_valid) begin
            hunting <= hunting != commit_slot;
            frame_active <= !hunting && !check_due && !commit_slot;
            word_test <= commit_slot ? test_marked : test_plain;
            stage_commit <= commit_slot ? commit_marked : commit_plain;
            stage_write <= commit_slot ? write_marked : write_plain;
            stage_next <= commit_slot ? next_marked : next_plain;

            // a frame that ends or fails leaves nothing here that is read again
            previous_header <= sync_header;
            if (hunting)
                expected <= read_word + SYNC_CHECK_BASE;
            else if (frame_active)
                expected <= {expected[30:0], expected[31]} + read_word;
            else
                expected <= read_word;
            if (frame_active)
                frame_left <= frame_left - 6'd1;
            else
                frame_left <= read_word[21:16] + 6'd2;
        end
    end

    // whole packets into the crossing FIFO
    // the drain reads only up to stage_ready. A good frame's words are all in the RAM by the cycle
    // of its check word, so its commit is shown at once. An error word or a SYNC header reaches the
    // RAM a cycle after its commit, so that commit is shown a cycle late, because the RAM gives no
    // defined data for a read of the row being written.
    wire [31:0] stage_read_data;
    wire down_write_ready;
    reg drain_full;
    wire drain_load = stage_drain != stage_ready && (!drain_full || down_write_ready);

    // reading stops once more than STAGE_DEPTH - STAGE_MARGIN slots are in use, which is the sign
    // of stage_limit - stage_write with stage_limit kept that far ahead of the drain
    wire [STAGE_ADDR_WIDTH:0] stage_room_left = stage_limit - stage_write;
    wire stage_room = !stage_room_left[STAGE_ADDR_WIDTH];

    fre_ram_sdp #(
        .WIDTH(32),
        .DEPTH(1 << STAGE_ADDR_WIDTH),
        .ADDR_WIDTH(STAGE_ADDR_WIDTH)
    ) stage (
        .clk(brg_clk),
        .write_enable(stage_enable),
        .write_address(stage_address),
        .write_data(stage_data),
        .read_enable(drain_load),
        .read_address(stage_drain[STAGE_ADDR_WIDTH-1:0]),
        .read_data(stage_read_data)
    );

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            stage_ready <= 0;
            stage_drain <= 0;
            stage_limit <= STAGE_DEPTH - STAGE_MARGIN;
            drain_full <= 1'b0;
        end else begin
            stage_ready <= frame_good ? stage_write : stage_commit;
            if (drain_load) begin
                stage_drain <= stage_drain + 1'b1;
                stage_limit <= stage_limit + 1'b1;
            end
            drain_full <= drain_load || (drain_full && !down_write_ready);
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    // the bridge side writes whole packets only after staging, so it never needs the level
    fre_async_fifo #(
        .WIDTH(32),
        .ADDR_WIDTH(DOWN_ADDR_WIDTH)
    ) down_fifo (
        .write_clk(brg_clk),
        .write_rst_n(phy_rst_n),
        .write_valid(drain_full),
        .write_ready(down_write_ready),
        .write_data(stage_read_data),
        .read_clk(clk),
        .read_rst_n(link_rst_n),
        .read_valid(down_valid),
        .read_ready(down_ready),
        .read_data(down_data),
        .write_level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // upstream word buffer: whole packets are committed before their first word goes out, and a
    // word leaves the buffer only once the chip has taken it
    localparam SEND_ADDR_WIDTH = 4;
    // 64 words, a power of two so that the budget test needs no carry chain
    localparam WRITE_BUDGET_BITS = 6;

    wire up_read_valid;
    wire [31:0] up_read_data;
    reg [31:0] packet [0:(1 << SEND_ADDR_WIDTH)-1];
    reg [SEND_ADDR_WIDTH:0] load_pointer;
    reg [SEND_ADDR_WIDTH:0] commit_pointer;
    reg [SEND_ADDR_WIDTH:0] send_pointer;
    reg [SEND_ADDR_WIDTH:0] confirm_pointer;
    reg [2:0] load_left;
    wire [SEND_ADDR_WIDTH:0] buffer_used = load_pointer - confirm_pointer;

    wire up_read_ready = buffer_used[SEND_ADDR_WIDTH] == 1'b0;
    wire packet_take = up_read_valid && up_read_ready;
    wire packet_ready = commit_pointer != confirm_pointer;

    fre_async_fifo #(
        .WIDTH(32),
        .ADDR_WIDTH(UP_ADDR_WIDTH)
    ) up_fifo (
        .write_clk(clk),
        .write_rst_n(link_rst_n),
        .write_valid(up_valid),
        .write_ready(up_ready),
        .write_data(up_data),
        .read_clk(brg_clk),
        .read_rst_n(phy_rst_n),
        .read_valid(up_read_valid),
        .read_ready(up_read_ready),
        .read_data(up_read_data),
        .write_level(up_level)
    );

    always @(posedge brg_clk) begin
        if (packet_take)
            packet[load_pointer[SEND_ADDR_WIDTH-1:0]] <= up_read_data;
    end

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            load_pointer <= 0;
            commit_pointer <= 0;
            load_left <= 3'd0;
        end else if (packet_take) begin
            load_pointer <= load_pointer + 1'b1;
            if (load_left == 3'd0)
                load_left <= up_read_data[18:16] + 3'd2;
            else
                load_left <= load_left - 3'd1;
            if (load_left == 3'd1)
                commit_pointer <= load_pointer + 1'b1;
        end
    end

    // write confirmation
    // words stream one a cycle. The chip's TXE_N for a word is seen INPUT_LATENCY + 1 cycles after
    // WR_N leaves, and nothing is sent while the TXE_N seen is high. A refused word and every word
    // after it are sent again: once the chip raises TXE_N it keeps it high while it hands a buffer
    // over, longer than the INPUT_LATENCY + 2 cycles that a word is in flight, so no later word in
    // flight is taken
    reg [INPUT_LATENCY:0] write_pipe;
    wire word_confirmed = write_pipe[INPUT_LATENCY];
    wire word_taken = word_confirmed && !bridge_txe_n;
    wire word_refused = word_confirmed && bridge_txe_n;
    wire write_flight = write_pipe != {(INPUT_LATENCY + 1){1'b0}} || !bridge_wr_n;

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n)
            write_pipe <= {(INPUT_LATENCY + 1){1'b0}};
        else if (word_refused)
            write_pipe <= {(INPUT_LATENCY + 1){1'b0}};
        else
            write_pipe <= {write_pipe[INPUT_LATENCY-1:0], !bridge_wr_n};
    end

    // bus direction and strobes
    reg [1:0] bus_state;
    reg [5:0] read_count;
    reg [15:0] write_count;
    reg prefer_write;
    wire chip_has_data = !bridge_rxf_n;
    wire read_stop = !stage_room || (packet_ready && (read_count == READ_BUDGET || !chip_has_data));
    wire send_empty = send_pointer == commit_pointer;

    // a send waits for the room check only in its last term
    wire send_open = bus_state == BUS_WRITE && !send_empty && !bridge_txe_n && !word_refused;
    wire yield_wanted = chip_has_data && (write_count >> WRITE_BUDGET_BITS != 16'd0 || bridge_txe_n);
    wire write_yield = yield_wanted && stage_room;
    wire send_stop = send_empty || write_yield;
    wire send_word = send_open && !write_yield;
    wire write_done = bus_state == BUS_WRITE && send_stop && !write_flight;

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            send_pointer <= 0;
            confirm_pointer <= 0;
        end else begin
            if (word_taken)
                confirm_pointer <= confirm_pointer + 1'b1;
            if (word_refused)
                send_pointer <= confirm_pointer;
            else if (send_word)
                send_pointer <= send_pointer + 1'b1;
        end
    end

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            bus_state <= BUS_IDLE;
            bridge_oe_n <= 1'b1;
            bridge_rd_n <= 1'b1;
            bridge_wr_n <= 1'b1;
            bridge_data_enable <= 1'b0;
            bridge_data_out <= 32'd0;
            read_count <= 6'd0;
            write_count <= 16'd0;
            prefer_write <= 1'b0;
        end else begin
            bridge_wr_n <= 1'b1;
            case (bus_state)
                BUS_IDLE: begin
                    if (packet_ready && (prefer_write || !chip_has_data || !stage_room)) begin
                        bus_state <= BUS_WRITE;
                        bridge_data_enable <= 1'b1;
                        write_count <= 16'd0;
                    end else if (chip_has_data && stage_room) begin
                        bus_state <= BUS_READ_START;
                        bridge_oe_n <= 1'b0;
                    end
                end
                BUS_READ_START: begin
                    bus_state <= BUS_READ;
                    bridge_rd_n <= 1'b0;
                    read_count <= 6'd0;
                end
                BUS_READ: begin
                    if (read_stop) begin
                        bus_state <= BUS_IDLE;
                        bridge_rd_n <= 1'b1;
                        bridge_oe_n <= 1'b1;
                        prefer_write <= 1'b1;
                    end else if (read_count != READ_BUDGET) begin
                        read_count <= read_count + 6'd1;
                    end
                end
                default: begin
                    if (send_word) begin
                        bridge_wr_n <= 1'b0;
                        bridge_data_out <= packet[send_pointer[SEND_ADDR_WIDTH-1:0]];
                        write_count <= write_count + 16'd1;
                    end
                    if (write_done) begin
                        bus_state <= BUS_IDLE;
                        bridge_data_enable <= 1'b0;
                        prefer_write <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
