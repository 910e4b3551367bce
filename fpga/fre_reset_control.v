module fre_reset_control #(
    parameter HOLD_CYCLES = 65536
) (
    input clk_osc,
    input button_n,
    input plls_locked,
    input sdram_idle,
    output system_rst_n,
    output engine_arst_n,
    output sdram_arst_n
);

    localparam COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

    wire button_synced_n;
    wire locked_synced;
    wire idle_synced;

    // the oscillator domain has no reset of its own, so these synchronizers start from configuration
    fre_sync #(.RESET_VALUE(0)) button_sync (.clk(clk_osc), .rst_n(1'b1), .d(button_n), .q(button_synced_n));
    fre_sync #(.RESET_VALUE(0)) locked_sync (.clk(clk_osc), .rst_n(1'b1), .d(plls_locked), .q(locked_synced));
    fre_sync #(.RESET_VALUE(0)) idle_sync (.clk(clk_osc), .rst_n(1'b1), .d(sdram_idle), .q(idle_synced));

    // power-on state comes from configuration, every other flop in the design is reset from here
    /* verilator lint_off PROCASSINIT */
    reg [COUNT_WIDTH-1:0] hold_count = {COUNT_WIDTH{1'b0}};
    reg [COUNT_WIDTH-1:0] sdram_hold_count = {COUNT_WIDTH{1'b0}};
    // ready and sdram_ready are the roots of every asynchronous reset
    /* verilator lint_off SYNCASYNCNET */
    reg ready = 1'b0;
    reg sdram_ready = 1'b0;
    /* verilator lint_on SYNCASYNCNET */
    reg idle_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    // system hold, restarted by the button and by a loss of lock
    always @(posedge clk_osc) begin
        if (!button_synced_n || !locked_synced) begin
            hold_count <= {COUNT_WIDTH{1'b0}};
            ready <= 1'b0;
        end else if (hold_count != HOLD_CYCLES[COUNT_WIDTH-1:0]) begin
            hold_count <= hold_count + 1'b1;
        end else begin
            ready <= 1'b1;
        end
    end

    // sdram hold, restarted by a loss of lock only. The button must not reach it, because a reset of
    // the controller cuts the burst it is executing and stops refresh for the whole hold.
    always @(posedge clk_osc) begin
        if (!locked_synced) begin
            sdram_hold_count <= {COUNT_WIDTH{1'b0}};
            sdram_ready <= 1'b0;
        end else if (sdram_hold_count != HOLD_CYCLES[COUNT_WIDTH-1:0]) begin
            sdram_hold_count <= sdram_hold_count + 1'b1;
        end else begin
            sdram_ready <= 1'b1;
        end
    end

    // the engine stays in reset until the sdram side has drained
    always @(posedge clk_osc) begin
        if (!ready)
            idle_seen <= 1'b0;
        else if (idle_synced)
            idle_seen <= 1'b1;
    end

    assign system_rst_n = ready;
    assign sdram_arst_n = sdram_ready;
    assign engine_arst_n = ready && idle_seen;

endmodule
