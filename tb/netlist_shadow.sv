`timescale 1ns/1ps

// The synthesized netlist keeps few of the internal nets that the testbench probes, so the RTL of
// fre_top runs beside it on the same pins and the probes read the RTL copy. Every output of the
// netlist is compared with the copy on the falling edges of the clocks, so the event log stays
// valid only while both agree. An unknown value in the RTL copy matches anything.
module netlist_shadow;

  wire [3:0] led;
  wire sdram_clk;
  wire sdram_cke;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire bridge_rd_n;
  wire bridge_wr_n;
  wire bridge_oe_n;
  wire bridge_wakeup_n;
  wire bridge_reset_n;

  // weak copies of the board buses, so that the copy reads what the board carries and its own
  // drive shows on its side only
  wire [31:0] sdram_dq;
  wire [31:0] bridge_data;
  wire [3:0] bridge_be;
  assign (weak0, weak1) sdram_dq = tb_top.sdram_dq;
  assign (weak0, weak1) bridge_data = tb_top.bridge_data;
  assign (weak0, weak1) bridge_be = tb_top.bridge_be;
  pullup (bridge_wakeup_n);

  fre_top_shadow shadow (
    .clk_osc(tb_top.clk_osc),
    .reset_button_n(tb_top.reset_button_n),
    .led(led),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm),
    .bridge_clk(tb_top.bridge_clk),
    .bridge_data(bridge_data),
    .bridge_be(bridge_be),
    .bridge_rxf_n(tb_top.bridge_rxf_n),
    .bridge_txe_n(tb_top.bridge_txe_n),
    .bridge_rd_n(bridge_rd_n),
    .bridge_wr_n(bridge_wr_n),
    .bridge_oe_n(bridge_oe_n),
    .bridge_wakeup_n(bridge_wakeup_n),
    .bridge_reset_n(bridge_reset_n)
  );

  // the forwarded sdram clock is left out, as the netlist drives it from an ODDRX1F and the RTL
  // passes the clock through
  localparam integer PINS = 101;
  wire [PINS-1:0] expected = {led, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                              sdram_dqm, sdram_dq, bridge_data, bridge_be, bridge_rd_n, bridge_wr_n, bridge_oe_n,
                              bridge_wakeup_n, bridge_reset_n};
  wire [PINS-1:0] actual = {tb_top.led, tb_top.sdram_cke, tb_top.sdram_cs_n, tb_top.sdram_ras_n, tb_top.sdram_cas_n,
                            tb_top.sdram_we_n, tb_top.sdram_ba, tb_top.sdram_a, tb_top.sdram_dqm, tb_top.sdram_dq,
                            tb_top.bridge_data, tb_top.bridge_be, tb_top.bridge_rd_n, tb_top.bridge_wr_n,
                            tb_top.bridge_oe_n, tb_top.bridge_wakeup_n, tb_top.bridge_reset_n};

  longint compared;
  longint mismatches;
  initial begin
    compared = 0;
    mismatches = 0;
  end

  task automatic compare(input string clock);
    reg [PINS-1:0] differ;
    integer k;
    differ = {PINS{1'b0}};
    for (k = 0; k < PINS; k = k + 1)
      if ((expected[k] === 1'b0 || expected[k] === 1'b1) && actual[k] !== expected[k])
        differ[k] = 1'b1;
    compared = compared + 1;
    if (differ != {PINS{1'b0}}) begin
      mismatches = mismatches + 1;
      if (mismatches <= 10)
        tb_top.error($sformatf("netlist differs from the RTL at the %s edge: pins %h, RTL %h, netlist %h", clock,
                               differ, expected, actual));
    end
  endtask

  // pins change only on rising edges, so a sample just after each falling edge sees them settled
  always @(negedge shadow.clk) #0.1 compare("engine");
  always @(negedge shadow.sdr_clk) #0.1 compare("sdram");
  always @(negedge tb_top.bridge_clk) #0.1 compare("bridge");
  always @(negedge tb_top.clk_osc) #0.1 compare("oscillator");

  final
    $display("netlist: %0d pin samples compared with the RTL, %0d differ", compared, mismatches);

endmodule
