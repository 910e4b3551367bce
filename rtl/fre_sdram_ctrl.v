module fre_sdram_ctrl #(
    parameter SDRAM_READ_LATENCY = 5,
    parameter CAS_LATENCY = 3,
    parameter T_RCD = 3,
    parameter T_RP = 3,
    parameter T_RAS = 6,
    parameter T_RC = 9,
    parameter T_RRD = 2,
    parameter T_WR = 2,
    parameter T_RFC = 10,
    parameter T_MRD = 2,
    parameter REFRESH_INTERVAL = 1092,
    parameter REFRESH_LEAD = 96,
    parameter POWER_UP_CYCLES = 28572,
    parameter WARM_CYCLES = 16,
    parameter INIT_REFRESHES = 8
) (
    input sdr_clk,
    input sdr_rst_n,

    input warm_start,
    output reg initialized,
    output idle,

    input command_present,
    input command_valid,
    output command_ready,
    input command_write,
    input [25:5] command_address,
    input [1:0] command_bursts,
    input [255:0] command_data,

    output reg read_valid,
    output reg [31:0] read_data,
    output reg write_done,

    output sdram_cke,
    output reg sdram_cs_n,
    output reg sdram_ras_n,
    output reg sdram_cas_n,
    output reg sdram_we_n,
    output reg [1:0] sdram_ba,
    output reg [12:0] sdram_address,
    output reg [3:0] sdram_dqm,
    output reg [31:0] sdram_dq_out,
    output reg sdram_dq_enable,
    input [31:0] sdram_dq_in
);

    localparam BURST = 8;

    // timer loads, in cycles after the command minus one; every load is at least two so that the
    // registered row compares have settled before the bank can be used again
    localparam WAIT_RCD = (T_RCD > 3 ? T_RCD : 3) - 1;
    localparam WAIT_RP = (T_RP > 3 ? T_RP : 3) - 1;
    localparam WAIT_RAS = (T_RAS > 3 ? T_RAS : 3) - 1;
    localparam WAIT_RC = (T_RC > 3 ? T_RC : 3) - 1;
    localparam WAIT_RRD = (T_RRD > 1 ? T_RRD : 1) - 1;
    localparam WAIT_READ_PRECHARGE = BURST - 1;
    localparam WAIT_WRITE_PRECHARGE = BURST - 2 + T_WR;
    localparam WAIT_BURST = BURST - 1;
    localparam WAIT_READ_WRITE = BURST + CAS_LATENCY;
    localparam WAIT_RFC = T_RFC - 1;
    localparam WAIT_MRD = T_MRD - 1;
    localparam [12:0] MODE = 13'h033;
    localparam READ_PIPE = SDRAM_READ_LATENCY + BURST;

    localparam INIT_START = 3'd0;
    localparam INIT_WAIT = 3'd1;
    localparam INIT_PRECHARGE = 3'd2;
    localparam INIT_REFRESH = 3'd3;
    localparam INIT_MODE = 3'd4;
    localparam INIT_DONE = 3'd5;

    integer b;
    integer c;

    // bank state
    reg [3:0] bank_open;
    reg [12:0] bank_row [0:3];
    reg [3:0] activate_wait [0:3];
    reg [3:0] precharge_wait [0:3];
    reg [3:0] column_wait [0:3];
    reg [1:0] rrd_wait;
    reg [3:0] read_wait;
    reg [3:0] write_wait;
    reg [3:0] busy_wait;

    // executing command
    reg current_valid;
    reg current_write;
    reg [20:0] current_unit;
    reg [1:0] current_left;
    reg [255:0] current_data;
    reg [3:0] current_bank;
    reg [3:0] current_equal;

    wire [1:0] current_bank_index = current_unit[20:19];
    wire [12:0] current_row = current_unit[18:6];

    // waiting command, looked at ahead of time
    reg [3:0] next_equal;
    wire [1:0] next_bank_index = command_address[25:24];
    wire [12:0] next_row = command_address[23:11];
    wire [3:0] next_bank = 4'b0001 << next_bank_index;

    // initialization and refresh
    reg [2:0] init_state;
    reg [2:0] start_wait;
    reg [14:0] init_count;
    reg [3:0] init_refreshes;
    reg [10:0] refresh_count;
    reg refresh_due;

    // data bursts
    reg [223:0] write_shift;
    reg [2:0] write_beats;
    reg write_active;
    reg [READ_PIPE-1:0] read_pipe;

    // command candidates, computed a cycle ahead from registered state; a command is followed by one
    // cycle without a command, so that no candidate is ever used with state older than its own command
    reg cooldown;
    reg candidate_column;
    reg candidate_precharge;
    reg candidate_activate;
    reg candidate_ahead_precharge;
    reg candidate_ahead_activate;
    reg candidate_refresh_precharge;
    reg candidate_refresh;
    reg [1:0] current_age;
    reg [1:0] next_age;

    wire current_fresh = current_age != 2'd0;
    wire next_fresh = next_age != 2'd0;
    wire running = init_state == INIT_DONE;
    wire free = busy_wait <= 4'd1;

    reg [3:0] column_soon;
    reg [3:0] precharge_soon;
    reg [3:0] activate_soon;
    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            column_soon[c] = column_wait[c] <= 4'd1;
            precharge_soon[c] = precharge_wait[c] <= 4'd1;
            activate_soon[c] = activate_wait[c] <= 4'd1;
        end
    end

    wire rrd_soon = rrd_wait <= 2'd1;
    wire bus_soon = current_write ? write_wait <= 4'd1 : read_wait <= 4'd1;
    wire current_hit = |(current_bank & bank_open & current_equal);
    wire current_other = |(current_bank & bank_open & ~current_equal);
    wire current_closed = |(current_bank & ~bank_open);
    wire next_hit = |(next_bank & bank_open & next_equal);
    wire next_other = |(next_bank & bank_open & ~next_equal);
    wire current_base = running && free && current_valid && current_fresh;
    wire ahead_base = running && free && command_present && next_fresh && !refresh_due && !next_hit &&
                      !(current_valid && current_bank_index == next_bank_index);
    wire refresh_base = running && free && refresh_due && !current_valid;

    // issue
    wire allow = !cooldown;
    wire current_row_wanted = candidate_precharge || candidate_activate;
    wire go_column = allow && candidate_column;
    wire go_precharge = allow && candidate_precharge;
    wire go_activate = allow && candidate_activate;
    wire go_ahead_precharge = allow && candidate_ahead_precharge && !candidate_column && !current_row_wanted;
    wire go_ahead_activate = allow && candidate_ahead_activate && !candidate_column && !current_row_wanted;
    wire go_refresh_precharge = allow && candidate_refresh_precharge;
    wire go_refresh = allow && candidate_refresh;
    wire do_activate = go_activate || go_ahead_activate;
    wire do_precharge = go_precharge || go_ahead_precharge;
    wire [3:0] row_bank = current_row_wanted ? current_bank : next_bank;
    wire [1:0] row_bank_index = current_row_wanted ? current_bank_index : next_bank_index;
    wire [12:0] activate_row = current_row_wanted ? current_row : next_row;

    wire last_burst = current_left == 2'd0;
    wire take = running && !refresh_due && command_valid && !current_valid;
    assign command_ready = take;

    // initialization steps
    wire init_precharge = init_state == INIT_WAIT && init_count == 15'd0;
    wire init_step = busy_wait == 4'd0;
    wire init_mode = init_state == INIT_REFRESH && init_step && init_refreshes == INIT_REFRESHES[3:0];
    wire init_refresh = init_state == INIT_REFRESH && init_step && init_refreshes != INIT_REFRESHES[3:0];
    wire init_done = init_state == INIT_MODE && init_step;
    wire write_start = go_column && current_write;

    // clock enable stays high; a flop set only by its reset became an undefined constant in synthesis
    assign sdram_cke = 1'b1;

    // the reset reaches only the command pins, the sequencer and the valid bits; bank state and
    // timers are cleared while the controller is not running, everything else is data
    always @(posedge sdr_clk or negedge sdr_rst_n) begin
        if (!sdr_rst_n) begin
            sdram_cs_n <= 1'b1;
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n <= 1'b1;
            sdram_dqm <= 4'hf;
            sdram_dq_enable <= 1'b0;
            initialized <= 1'b0;
            init_state <= INIT_START;
            start_wait <= 3'd0;
            cooldown <= 1'b0;
            candidate_column <= 1'b0;
            candidate_precharge <= 1'b0;
            candidate_activate <= 1'b0;
            candidate_ahead_precharge <= 1'b0;
            candidate_ahead_activate <= 1'b0;
            candidate_refresh_precharge <= 1'b0;
            candidate_refresh <= 1'b0;
            current_valid <= 1'b0;
            write_active <= 1'b0;
            read_pipe <= {READ_PIPE{1'b0}};
            read_valid <= 1'b0;
        end else begin
            sdram_cs_n <= !(init_precharge || init_refresh || init_mode || go_column || do_activate ||
                            do_precharge || go_refresh_precharge || go_refresh);
            sdram_ras_n <= !(init_precharge || init_refresh || init_mode || do_activate || do_precharge ||
                             go_refresh_precharge || go_refresh);
            sdram_cas_n <= !(init_refresh || init_mode || go_column || go_refresh);
            sdram_we_n <= !(init_precharge || init_mode || write_start || do_precharge || go_refresh_precharge);

            // initialization
            case (init_state)
                INIT_START: begin
                    start_wait <= start_wait + 1'b1;
                    if (start_wait[2])
                        init_state <= INIT_WAIT;
                end
                INIT_WAIT:
                    if (init_precharge)
                        init_state <= INIT_PRECHARGE;
                INIT_PRECHARGE:
                    if (init_step)
                        init_state <= INIT_REFRESH;
                INIT_REFRESH:
                    if (init_mode)
                        init_state <= INIT_MODE;
                INIT_MODE:
                    if (init_done) begin
                        init_state <= INIT_DONE;
                        initialized <= 1'b1;
                        sdram_dqm <= 4'h0;
                    end
                default: ;
            endcase

            // candidates for the next cycle
            cooldown <= go_column || do_activate || do_precharge || go_refresh_precharge || go_refresh;
            candidate_column <= current_base && current_hit && |(current_bank & column_soon) && bus_soon;
            candidate_precharge <= current_base && current_other && |(current_bank & precharge_soon);
            candidate_activate <= current_base && current_closed && |(current_bank & activate_soon) && rrd_soon;
            candidate_ahead_precharge <= ahead_base && next_other && |(next_bank & precharge_soon);
            candidate_ahead_activate <= ahead_base && !next_other && |(next_bank & activate_soon) && rrd_soon;
            candidate_refresh_precharge <= refresh_base && (|bank_open) && (&precharge_soon);
            candidate_refresh <= refresh_base && !(|bank_open) && (&activate_soon);

            if (take)
                current_valid <= 1'b1;
            if (go_column && last_burst)
                current_valid <= 1'b0;

            // write data, word 0 leaves with the command
            if (write_start)
                write_active <= 1'b1;
            else if (write_active && write_beats == 3'd1)
                write_active <= 1'b0;
            // the output enable is one gate from its inputs, so it shares no LUT with the
            // write-data shift beside the DQ pins
            sdram_dq_enable <= write_start || write_active;

            read_pipe <= {read_pipe[READ_PIPE-2:0], go_column && !current_write};
            read_valid <= |read_pipe[READ_PIPE-1:SDRAM_READ_LATENCY];
        end
    end

    always @(posedge sdr_clk) begin

        // command address
        if (init_precharge || go_refresh_precharge) begin
            sdram_ba <= 2'd0;
            sdram_address <= 13'h0400;
        end
        if (init_mode) begin
            sdram_ba <= 2'd0;
            sdram_address <= MODE;
        end
        if (go_column) begin
            sdram_ba <= current_bank_index;
            sdram_address <= {4'd0, current_unit[5:0], 3'd0};
        end
        if (do_activate) begin
            sdram_ba <= row_bank_index;
            sdram_address <= activate_row;
        end
        if (do_precharge) begin
            sdram_ba <= row_bank_index;
            sdram_address <= 13'd0;
        end

        // row compares, one cycle behind
        for (b = 0; b < 4; b = b + 1) begin
            current_equal[b] <= bank_row[b] == current_row;
            next_equal[b] <= bank_row[b] == next_row;
        end
        if (current_valid && !current_fresh)
            current_age <= current_age + 1'b1;
        if (!command_present || take)
            next_age <= 2'd0;
        else if (!next_fresh)
            next_age <= next_age + 1'b1;

        // timers
        for (b = 0; b < 4; b = b + 1) begin
            if (activate_wait[b] != 4'd0)
                activate_wait[b] <= activate_wait[b] - 1'b1;
            if (precharge_wait[b] != 4'd0)
                precharge_wait[b] <= precharge_wait[b] - 1'b1;
            if (column_wait[b] != 4'd0)
                column_wait[b] <= column_wait[b] - 1'b1;
        end
        if (rrd_wait != 2'd0)
            rrd_wait <= rrd_wait - 1'b1;
        if (read_wait != 4'd0)
            read_wait <= read_wait - 1'b1;
        if (write_wait != 4'd0)
            write_wait <= write_wait - 1'b1;
        if (busy_wait != 4'd0)
            busy_wait <= busy_wait - 1'b1;

        // initialization
        if (init_state == INIT_START)
            init_count <= warm_start ? WARM_CYCLES[14:0] : POWER_UP_CYCLES[14:0];
        if (init_state == INIT_WAIT)
            init_count <= init_count - 1'b1;
        if (init_precharge)
            busy_wait <= WAIT_RP[3:0];
        if (init_state == INIT_PRECHARGE)
            init_refreshes <= 4'd0;
        if (init_refresh) begin
            init_refreshes <= init_refreshes + 1'b1;
            busy_wait <= WAIT_RFC[3:0];
        end
        if (init_mode)
            busy_wait <= WAIT_MRD[3:0];
        if (init_done)
            refresh_count <= REFRESH_INTERVAL - REFRESH_LEAD - 1;

        // refresh timing
        if (running) begin
            if (refresh_count != 11'd0)
                refresh_count <= refresh_count - 1'b1;
            else
                refresh_due <= 1'b1;
        end

        // command intake
        if (take) begin
            current_age <= 2'd0;
            current_write <= command_write;
            current_unit <= command_address;
            current_left <= command_write ? 2'd0 : command_bursts;
            current_data <= command_data;
            current_bank <= next_bank;
        end

        // column commands
        if (go_column) begin
            read_wait <= WAIT_BURST[3:0];
            write_wait <= current_write ? WAIT_BURST[3:0] : WAIT_READ_WRITE[3:0];
            for (b = 0; b < 4; b = b + 1)
                if (current_bank[b])
                    precharge_wait[b] <= current_write ? WAIT_WRITE_PRECHARGE[3:0] : WAIT_READ_PRECHARGE[3:0];
            current_unit <= current_unit + 1'b1;
            current_bank <= 4'b0001 << (current_unit[20:19] + {1'b0, &current_unit[18:0]});
            current_left <= current_left - 1'b1;
            current_age <= 2'd0;
        end

        // row commands
        if (do_activate) begin
            rrd_wait <= WAIT_RRD[1:0];
            for (b = 0; b < 4; b = b + 1)
                if (row_bank[b]) begin
                    bank_open[b] <= 1'b1;
                    bank_row[b] <= activate_row;
                    activate_wait[b] <= WAIT_RC[3:0];
                    precharge_wait[b] <= WAIT_RAS[3:0];
                    column_wait[b] <= WAIT_RCD[3:0];
                end
        end
        if (do_precharge) begin
            for (b = 0; b < 4; b = b + 1)
                if (row_bank[b]) begin
                    bank_open[b] <= 1'b0;
                    activate_wait[b] <= WAIT_RP[3:0];
                end
        end

        // refresh
        if (go_refresh_precharge) begin
            bank_open <= 4'd0;
            for (b = 0; b < 4; b = b + 1)
                activate_wait[b] <= WAIT_RP[3:0];
        end
        if (go_refresh) begin
            busy_wait <= WAIT_RFC[3:0];
            refresh_due <= 1'b0;
            refresh_count <= REFRESH_INTERVAL - REFRESH_LEAD - 1;
        end

        // the initialization sequence precharges every bank and outlasts every timer
        if (!running) begin
            bank_open <= 4'd0;
            refresh_due <= 1'b0;
            rrd_wait <= 2'd0;
            read_wait <= 4'd0;
            write_wait <= 4'd0;
            for (b = 0; b < 4; b = b + 1) begin
                activate_wait[b] <= 4'd0;
                precharge_wait[b] <= 4'd0;
                column_wait[b] <= 4'd0;
            end
        end

        // write data, word 0 leaves with the command
        if (write_start) begin
            sdram_dq_out <= current_data[31:0];
            write_shift <= current_data[255:32];
            write_beats <= 3'd7;
        end else if (write_active) begin
            sdram_dq_out <= write_shift[31:0];
            write_shift <= write_shift >> 32;
            write_beats <= write_beats - 1'b1;
        end
        // a write starts only once the previous burst has left (write_wait), so the last beat
        // needs no term from the issue logic, which sits by the command pins
        write_done <= write_active && write_beats == 3'd1;

        // read capture
        read_data <= sdram_dq_in;
    end

    assign idle = !current_valid && !write_active && !sdram_dq_enable && !(|read_pipe) && !read_valid;

endmodule
