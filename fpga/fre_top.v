module fre_top #(
    parameter RESET_HOLD_CYCLES = 65536,
    parameter SDRAM_READ_LATENCY = 5,
    parameter BRIDGE_INPUT_LATENCY = 2
) (
    input clk_osc,
    input reset_button_n,
    output [3:0] led,

    output sdram_clk,
    output sdram_cke,
    output sdram_cs_n,
    output sdram_ras_n,
    output sdram_cas_n,
    output sdram_we_n,
    output [1:0] sdram_ba,
    output [12:0] sdram_a,
    inout [31:0] sdram_dq,
    output [3:0] sdram_dqm,

    input bridge_clk,
    inout [31:0] bridge_data,
    inout [3:0] bridge_be,
    input bridge_rxf_n,
    input bridge_txe_n,
    output bridge_rd_n,
    output bridge_wr_n,
    output bridge_oe_n,
    output bridge_wakeup_n,
    output bridge_reset_n
);

    // clocks
    wire clk;
    wire sdr_clk;
    wire sdr_clk_shifted;
    wire brg_clk = bridge_clk;
    wire engine_locked;
    wire sdram_locked;

    /* verilator lint_off PINCONNECTEMPTY */
    // engine pll has no second output
    fre_pll #(
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .CLKOP_DIV(12),
        .CLKOP_CPHASE(5)
    ) engine_pll (
        .reference(clk_osc),
        .primary(clk),
        .secondary(),
        .locked(engine_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the forwarded sdram clock lags the controller clock by 123.75 degrees (2.41 ns)
    fre_pll #(
        .CLKI_DIV(7),
        .CLKFB_DIV(40),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(1),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(3)
    ) sdram_pll (
        .reference(clk_osc),
        .primary(sdr_clk),
        .secondary(sdr_clk_shifted),
        .locked(sdram_locked)
    );

    // resets
    wire system_rst_n;
    wire engine_arst_n;
    wire sdram_arst_n;
    wire sdram_idle;
    wire bridge_alive;
    wire rst_n;
    wire sdr_rst_n;
    wire brg_rst_n;
    wire brg_monitor_rst_n;
    wire osc_rst_n;

    fre_reset_control #(.HOLD_CYCLES(RESET_HOLD_CYCLES)) reset_control (
        .clk_osc(clk_osc),
        .button_n(reset_button_n),
        .plls_locked(engine_locked && sdram_locked),
        .sdram_idle(sdram_idle),
        .system_rst_n(system_rst_n),
        .engine_arst_n(engine_arst_n),
        .sdram_arst_n(sdram_arst_n)
    );

    wire rst_n_local;
    wire sdr_rst_n_local;
    wire rst;
    wire sdr_rst;

    // the engine and sdram resets reach thousands of flops, so they ride a global network. the
    // flop clear pins are active high and synthesis inverts an active-low reset in front of each,
    // so the reset is inverted ahead of its buffer and the two inversions behind it cancel
    fre_reset_sync engine_reset (.clk(clk), .arst_n(engine_arst_n), .rst_n(rst_n_local));
    fre_global_buffer engine_reset_buffer (.d(!rst_n_local), .q(rst));
    assign rst_n = !rst;
    fre_reset_sync sdram_reset (.clk(sdr_clk), .arst_n(sdram_arst_n), .rst_n(sdr_rst_n_local));
    fre_global_buffer sdram_reset_buffer (.d(!sdr_rst_n_local), .q(sdr_rst));
    assign sdr_rst_n = !sdr_rst;
    fre_reset_sync bridge_reset (.clk(brg_clk), .arst_n(system_rst_n && bridge_alive), .rst_n(brg_rst_n));
    fre_reset_sync monitor_reset (.clk(brg_clk), .arst_n(system_rst_n), .rst_n(brg_monitor_rst_n));
    fre_reset_sync oscillator_reset (.clk(clk_osc), .arst_n(system_rst_n), .rst_n(osc_rst_n));

    // bridge clock monitor
    fre_clock_monitor bridge_monitor (
        .clk(clk),
        .rst_n(rst_n),
        .monitored_clk(brg_clk),
        .monitored_rst_n(brg_monitor_rst_n),
        .alive(bridge_alive)
    );

    // engine core
    wire sdram_cke_out;
    wire sdram_cs_n_out;
    wire sdram_ras_n_out;
    wire sdram_cas_n_out;
    wire sdram_we_n_out;
    wire [1:0] sdram_ba_out;
    wire [12:0] sdram_address_out;
    wire [3:0] sdram_dqm_out;
    wire [31:0] sdram_dq_out;
    wire sdram_dq_enable;
    wire [31:0] sdram_dq_in;
    wire [31:0] bridge_data_out;
    wire [3:0] bridge_be_out;
    wire bridge_data_enable;
    wire [31:0] bridge_data_in;
    wire [3:0] bridge_be_in;
    wire bridge_rxf_n_in;
    wire bridge_txe_n_in;
    wire bridge_rd_n_out;
    wire bridge_wr_n_out;
    wire bridge_oe_n_out;
    wire [3:0] status_led;

    // the bridge inputs take two cycles through IDDRX1F, counting its assumed alignment stage
    fre_core #(
        .SDRAM_READ_LATENCY(SDRAM_READ_LATENCY),
        .BRIDGE_INPUT_LATENCY(BRIDGE_INPUT_LATENCY)
    ) core (
        .clk(clk),
        .rst_n(rst_n),
        .sdr_clk(sdr_clk),
        .sdr_rst_n(sdr_rst_n),
        .brg_clk(brg_clk),
        .brg_rst_n(brg_rst_n),
        .sdram_cke(sdram_cke_out),
        .sdram_cs_n(sdram_cs_n_out),
        .sdram_ras_n(sdram_ras_n_out),
        .sdram_cas_n(sdram_cas_n_out),
        .sdram_we_n(sdram_we_n_out),
        .sdram_ba(sdram_ba_out),
        .sdram_address(sdram_address_out),
        .sdram_dqm(sdram_dqm_out),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_enable(sdram_dq_enable),
        .sdram_dq_in(sdram_dq_in),
        .bridge_data_out(bridge_data_out),
        .bridge_be_out(bridge_be_out),
        .bridge_data_enable(bridge_data_enable),
        .bridge_data_in(bridge_data_in),
        .bridge_be_in(bridge_be_in),
        .bridge_rxf_n(bridge_rxf_n_in),
        .bridge_txe_n(bridge_txe_n_in),
        .bridge_rd_n(bridge_rd_n_out),
        .bridge_wr_n(bridge_wr_n_out),
        .bridge_oe_n(bridge_oe_n_out),
        .bridge_alive(bridge_alive),
        .sdram_idle(sdram_idle),
        .status_led(status_led)
    );

    // sdram pins
    fre_pad_clock sdram_clock_pad (.clk(sdr_clk_shifted), .pad(sdram_clk));

    fre_pad_output #(.WIDTH(24)) sdram_command_pads (
        .clk(sdr_clk),
        .d({sdram_cke_out, sdram_cs_n_out, sdram_ras_n_out, sdram_cas_n_out, sdram_we_n_out,
            sdram_ba_out, sdram_address_out, sdram_dqm_out}),
        .pad({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})
    );

    // dq is sampled by one flop in each I/O cell, which fixes the read latency at 5
    fre_pad_bidir #(.WIDTH(32), .RESET_RELEASES(0), .FLOP(1)) sdram_data_pads (
        .clk(sdr_clk),
        .rst_n(sdr_rst_n),
        .d(sdram_dq_out),
        .enable(sdram_dq_enable),
        .q(sdram_dq_in),
        .pad(sdram_dq)
    );

    // bridge pins
    fre_pad_bidir #(.WIDTH(36), .ZERO_HOLD(1)) bridge_data_pads (
        .clk(brg_clk),
        .rst_n(brg_rst_n),
        .d({bridge_be_out, bridge_data_out}),
        .enable(bridge_data_enable),
        .q({bridge_be_in, bridge_data_in}),
        .pad({bridge_be, bridge_data})
    );

    fre_pad_input #(.WIDTH(2), .ZERO_HOLD(1)) bridge_status_pads (
        .clk(brg_clk),
        .pad({bridge_rxf_n, bridge_txe_n}),
        .q({bridge_rxf_n_in, bridge_txe_n_in})
    );

    fre_pad_output #(.WIDTH(4)) bridge_control_pads (
        .clk(brg_clk),
        .d({bridge_rd_n_out, bridge_wr_n_out, bridge_oe_n_out, 1'b1}),
        .pad({bridge_rd_n, bridge_wr_n, bridge_oe_n, bridge_wakeup_n})
    );

    // the bridge chip is reset with the system only, never at a cable return: its clock may stop
    // while it is in reset, and the bridge PHY discards whatever the chip kept over a pull
    fre_pad_output bridge_reset_pad (.clk(clk_osc), .d(osc_rst_n), .pad(bridge_reset_n));

    // board
    assign led = status_led;

endmodule
