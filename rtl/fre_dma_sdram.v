module fre_dma_sdram #(
    parameter RESPONSE_DEPTH = 64
) (
    input clk,
    input link_rst_n,
    input sdr_clk,
    input sdr_rst_n,
    input link_arst_n,

    input command_push,
    output command_room,
    input [23:0] command_word,
    input data_push,
    input [63:0] data_word,
    output [5:0] data_level,
    output response_valid,
    output [64:0] response_word,
    input warm,
    output reg [2:0] taken_gray,

    output warm_start,
    input controller_idle,
    output command_present,
    output command_valid,
    input command_ready,
    output command_write,
    output [25:5] command_address,
    output [1:0] command_bursts,
    output [255:0] command_data,
    input read_valid,
    input [31:0] read_data,
    input write_done,
    output sdram_idle
);

    wire link_released_n;
    wire sdr_link_rst_n;

    fre_reset_sync link_reset (
        .clk(sdr_clk),
        .arst_n(link_arst_n),
        .rst_n(link_released_n)
    );

    // an engine reset clears this side only on an sdram clock edge, because the controller loads the
    // waiting command on a combinational take and a clear within its setup window could load part of it
    reg link_open;

    always @(posedge sdr_clk or negedge link_released_n) begin
        if (!link_released_n)
            link_open <= 1'b0;
        else
            link_open <= 1'b1;
    end

    fre_sync link_open_sync (
        .clk(sdr_clk),
        .rst_n(sdr_rst_n),
        .d(link_open),
        .q(sdr_link_rst_n)
    );

    fre_sync warm_sync (
        .clk(sdr_clk),
        .rst_n(sdr_rst_n),
        .d(warm),
        .q(warm_start)
    );

    wire fifo_command_valid;
    wire [23:0] fifo_command;
    wire fifo_data_valid;
    wire [63:0] fifo_data;
    wire [6:0] response_level;

    // state, the only flops on the link reset outside the crossings
    reg waiting_valid;
    reg [2:0] data_count;
    reg [6:0] reserved;
    reg [2:0] taken_count;
    reg half_full;
    reg push_valid;

    // data path, no reset
    reg waiting_write;
    reg [1:0] waiting_bursts;
    reg [20:0] waiting_unit;
    reg [255:0] waiting_data;
    reg [6:0] level_seen;
    reg [6:0] load_pending;
    reg [6:0] committed;
    reg room_ok;
    reg [31:0] half_word;
    reg [64:0] push_data;

    wire load = !waiting_valid && fifo_command_valid && room_ok;
    wire data_pop = fifo_data_valid && data_count != 3'd4;
    // the waiting register is freed a cycle after the take, which keeps the controller's intake off a
    // round trip through this side, and the controller cannot take the stale command because it holds
    // the one it took. The taken count returns the engine's credit in the take cycle itself, since the
    // take only enables its flops.
    wire take_now = command_valid && command_ready;
    reg take;
    wire [2:0] taken_count_next = taken_count + 1'b1;
    wire [6:0] load_need = fifo_command[23] ? 7'd1 : {3'd0, fifo_command[22:21], 2'b00} + 7'd4;

    assign command_present = waiting_valid;
    assign command_valid = waiting_valid && (!waiting_write || data_count == 3'd4);
    assign command_write = waiting_write;
    assign command_address = waiting_unit;
    assign command_bursts = waiting_bursts;
    assign command_data = waiting_data;
    // registered before its synchronizer in the oscillator domain, so no glitch of the terms can be
    // sampled; the flop has no reset, since the reset sequence waits on it
    reg idle_held;
    always @(posedge sdr_clk)
        idle_held <= controller_idle && !waiting_valid;
    assign sdram_idle = idle_held;

    always @(posedge sdr_clk or negedge sdr_link_rst_n) begin
        if (!sdr_link_rst_n) begin
            waiting_valid <= 1'b0;
            take <= 1'b0;
            data_count <= 3'd0;
            reserved <= 7'd0;
            taken_count <= 3'd0;
            taken_gray <= 3'd0;
            half_full <= 1'b0;
            push_valid <= 1'b0;
        end else begin
            reserved <= reserved + load_pending - {6'd0, push_valid};
            take <= take_now;

            if (load)
                waiting_valid <= 1'b1;
            if (data_pop)
                data_count <= data_count + 1'b1;
            if (take) begin
                waiting_valid <= 1'b0;
                if (waiting_write)
                    data_count <= 3'd0;
            end
            if (take_now) begin
                taken_count <= taken_count_next;
                taken_gray <= taken_count_next ^ (taken_count_next >> 1);
            end

            push_valid <= write_done || (read_valid && half_full);
            if (!write_done && read_valid)
                half_full <= !half_full;
        end
    end

    // the sum is up to three cycles old, so it leaves room for the load still on its way into it,
    // two more returns and the next load, each load at most a 128-byte read; every term is
    // recomputed from reset state within three cycles, before any command can arrive
    always @(posedge sdr_clk) begin
        level_seen <= response_level;
        load_pending <= load ? load_need : 7'd0;
        committed <= level_seen + reserved;
        room_ok <= committed <= RESPONSE_DEPTH - 34;

        if (load) begin
            waiting_write <= fifo_command[23];
            waiting_bursts <= fifo_command[22:21];
            waiting_unit <= fifo_command[20:0];
        end
        if (data_pop)
            waiting_data[64*data_count +: 64] <= fifo_data;

        // two words make one return beat
        if (read_valid && !write_done)
            half_word <= read_data;
        push_data <= write_done ? {1'b1, 64'd0} : {1'b0, read_data, half_word};
    end

    // the command FIFO never holds more than the credits, the data FIFO is filled by its level and
    // the return FIFO by space reserved before each command is taken
    /* verilator lint_off PINCONNECTEMPTY */

    // engine to SDRAM
    fre_async_fifo #(
        .WIDTH(24),
        .ADDR_WIDTH(2)
    ) command_fifo (
        .write_clk(clk),
        .write_rst_n(link_rst_n),
        .write_valid(command_push),
        .write_ready(command_room),
        .write_data(command_word),
        .read_clk(sdr_clk),
        .read_rst_n(sdr_link_rst_n),
        .read_valid(fifo_command_valid),
        .read_ready(load),
        .read_data(fifo_command),
        .write_level()
    );

    fre_async_fifo #(
        .WIDTH(64),
        .ADDR_WIDTH(5)
    ) data_fifo (
        .write_clk(clk),
        .write_rst_n(link_rst_n),
        .write_valid(data_push),
        .write_ready(),
        .write_data(data_word),
        .read_clk(sdr_clk),
        .read_rst_n(sdr_link_rst_n),
        .read_valid(fifo_data_valid),
        .read_ready(data_pop),
        .read_data(fifo_data),
        .write_level(data_level)
    );

    // SDRAM to engine
    fre_async_fifo #(
        .WIDTH(65),
        .ADDR_WIDTH(6)
    ) response_fifo (
        .write_clk(sdr_clk),
        .write_rst_n(sdr_link_rst_n),
        .write_valid(push_valid),
        .write_ready(),
        .write_data(push_data),
        .read_clk(clk),
        .read_rst_n(link_rst_n),
        .read_valid(response_valid),
        .read_ready(1'b1),
        .read_data(response_word),
        .write_level(response_level)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
