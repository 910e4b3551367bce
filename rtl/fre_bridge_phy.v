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
    localparam [STAGE_ADDR_WIDTH:0] STAGE_MARGIN = 7 + INPUT_LATENCY;
    localparam [STAGE_ADDR_WIDTH:0] HUNT_SLOTS = 2;
    localparam READ_BUDGET = 63;

    localparam [31:0] SYNC_HEADER = 32'h0000_0005;
    localparam [31:0] SYNC_CHECK_BASE = 32'h0000_000a;
    // one word that the host port reads as a report of a dropped frame; it never comes from the bridge
    localparam [31:0] LINK_ERROR = 32'h0000_0007;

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

    // packet framing into the staging buffer
    // a frame is staged word by word and committed only when its check word matches. After a bad
    // header or check, and after every reset, the framer hunts until three words in a row form a
    // whole SYNC. While hunting each word is kept in the second slot past the committed words, and
    // the constant SYNC header is written into the first slot when the SYNC completes.
    reg [STAGE_ADDR_WIDTH:0] stage_write;
    reg [STAGE_ADDR_WIDTH:0] stage_commit;
    reg [STAGE_ADDR_WIDTH:0] stage_drain;
    reg hunting;
    reg frame_active;
    reg [5:0] frame_left;
    reg [31:0] frame_check;
    reg [31:0] previous_word;
    reg [31:0] sync_expected;
    reg previous_held;
    reg earlier_sync;

    wire [7:0] header_type = bridge_data_in[7:0];
    wire [15:0] header_length = bridge_data_in[31:16];
    wire header_valid = bridge_data_in[15:8] == 8'd0 && (
        (header_type == 8'h01 && (header_length == 16'd9 || header_length == 16'd33)) ||
        (header_type == 8'h02 && header_length == 16'd1) ||
        (header_type == 8'h03 && header_length == 16'd2) ||
        (header_type == 8'h04 && header_length == 16'd1) ||
        ((header_type == 8'h05 || header_type == 8'h06) && header_length == 16'd0));

    wire check_word = frame_active && frame_left == 6'd1;
    wire check_good = bridge_data_in == frame_check;
    // the sum is taken as the previous word arrives, which keeps the adder off the write path
    wire sync_complete = earlier_sync && previous_held && bridge_data_in == sync_expected;

    wire frame_word = word_arrived && !hunting && (frame_active ? !check_word : header_valid);
    wire frame_good = word_arrived && !hunting && check_word && check_good;
    wire frame_error = word_arrived && !hunting && (frame_active ? check_word && !check_good : !header_valid);
    wire sync_found = word_arrived && hunting && sync_complete;
    wire hunt_word = word_arrived && hunting && !sync_complete;

    wire [STAGE_ADDR_WIDTH:0] stage_used = stage_write - stage_drain;
    wire stage_room = stage_used <= STAGE_DEPTH - STAGE_MARGIN;
    wire stage_enable = frame_word || frame_error || sync_found || hunt_word;
    reg [STAGE_ADDR_WIDTH-1:0] stage_address;
    reg [31:0] stage_data;

    always @(*) begin
        stage_address = stage_write[STAGE_ADDR_WIDTH-1:0];
        stage_data = bridge_data_in;
        if (frame_error) begin
            stage_address = stage_commit[STAGE_ADDR_WIDTH-1:0];
            stage_data = LINK_ERROR;
        end else if (sync_found) begin
            stage_address = stage_commit[STAGE_ADDR_WIDTH-1:0];
            stage_data = SYNC_HEADER;
        end else if (hunt_word) begin
            stage_address = stage_commit[STAGE_ADDR_WIDTH-1:0] + 1'b1;
        end
    end

    always @(posedge brg_clk or negedge phy_rst_n) begin
        if (!phy_rst_n) begin
            hunting <= 1'b1;
            frame_active <= 1'b0;
            frame_left <= 6'd0;
            frame_check <= 32'd0;
            previous_word <= 32'd0;
            sync_expected <= SYNC_CHECK_BASE;
            previous_held <= 1'b0;
            earlier_sync <= 1'b0;
            stage_write <= HUNT_SLOTS;
            stage_commit <= 0;
        end else if (word_arrived) begin
            previous_word <= bridge_data_in;
            sync_expected <= bridge_data_in + SYNC_CHECK_BASE;
            previous_held <= hunt_word;
            earlier_sync <= previous_word == SYNC_HEADER;

            if (frame_word) begin
                stage_write <= stage_write + 1'b1;
                if (frame_active) begin
                    frame_left <= frame_left - 6'd1;
                    frame_check <= {frame_check[30:0], frame_check[31]} + bridge_data_in;
                end else begin
                    frame_active <= 1'b1;
                    frame_left <= header_length[5:0] + 6'd2;
                    frame_check <= bridge_data_in;
                end
            end

            if (frame_good) begin
                frame_active <= 1'b0;
                stage_commit <= stage_write;
            end

            // the error word is committed in place of the frame, two hunting slots follow it
            if (frame_error) begin
                hunting <= 1'b1;
                frame_active <= 1'b0;
                stage_commit <= stage_commit + 1'b1;
                stage_write <= stage_commit + HUNT_SLOTS + 1'b1;
            end

            if (sync_found) begin
                hunting <= 1'b0;
                stage_commit <= stage_commit + HUNT_SLOTS;
            end
        end
    end

    // whole packets into the crossing FIFO
    wire [31:0] stage_read_data;
    wire down_write_ready;
    reg drain_full;
    wire drain_load = stage_drain != stage_commit && (!drain_full || down_write_ready);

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
            stage_drain <= 0;
            drain_full <= 1'b0;
        end else begin
            if (drain_load)
                stage_drain <= stage_drain + 1'b1;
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
    localparam [15:0] WRITE_BUDGET = 16'd64;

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
                load_left <= up_read_data[18:16] + 3'd1;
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
    wire write_yield = chip_has_data && stage_room && (write_count >= WRITE_BUDGET || bridge_txe_n);
    wire send_stop = send_pointer == commit_pointer || write_yield;
    wire send_word = bus_state == BUS_WRITE && !send_stop && !bridge_txe_n && !word_refused;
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
