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

  // the copy drives its own side of each bus and reads the board's side where it does not drive
  wire [31:0] sdram_dq;
  wire [31:0] bridge_data;
  wire [3:0] bridge_be;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : data_bits
      assign sdram_dq[i] = shadow.sdram_data_pads.tristate[i] ? tb_top.sdram_dq[i] : 1'bz;
      assign bridge_data[i] = shadow.bridge_data_pads.tristate[i] ? tb_top.bridge_data[i] : 1'bz;
    end
    for (i = 0; i < 4; i = i + 1) begin : enable_bits
      assign bridge_be[i] = shadow.bridge_data_pads.tristate[32 + i] ? tb_top.bridge_be[i] : 1'bz;
    end
  endgenerate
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

  function automatic string pin_name(input integer k);
    case (k)
      96: return "sdram_cke";
      95: return "sdram_cs_n";
      94: return "sdram_ras_n";
      93: return "sdram_cas_n";
      92: return "sdram_we_n";
      4: return "bridge_rd_n";
      3: return "bridge_wr_n";
      2: return "bridge_oe_n";
      1: return "bridge_wakeup_n";
      0: return "bridge_reset_n";
      default: ;
    endcase
    if (k >= 97) return $sformatf("led[%0d]", k - 97);
    if (k >= 90) return $sformatf("sdram_ba[%0d]", k - 90);
    if (k >= 77) return $sformatf("sdram_a[%0d]", k - 77);
    if (k >= 73) return $sformatf("sdram_dqm[%0d]", k - 73);
    if (k >= 41) return $sformatf("sdram_dq[%0d]", k - 41);
    if (k >= 9) return $sformatf("bridge_data[%0d]", k - 9);
    return $sformatf("bridge_be[%0d]", k - 5);
  endfunction

  longint compared;
  longint mismatches;
  longint first_cycle [0:PINS-1];
  longint differ_count [0:PINS-1];
  integer init;
  initial begin
    compared = 0;
    mismatches = 0;
    for (init = 0; init < PINS; init = init + 1) begin
      first_cycle[init] = -1;
      differ_count[init] = 0;
    end
  end

  // pins before reset follow power-up values, which a two-state simulator does not model, so the
  // comparison starts once every domain of the copy is out of reset
  wire running = shadow.rst_n === 1'b1 && shadow.sdr_rst_n === 1'b1 && shadow.brg_rst_n === 1'b1;

  task automatic compare(input string clock);
    reg [PINS-1:0] differ;
    integer k;
    if (!running)
      return;
    differ = {PINS{1'b0}};
    for (k = 0; k < PINS; k = k + 1)
      if ((expected[k] === 1'b0 || expected[k] === 1'b1) && actual[k] !== expected[k]) begin
        differ[k] = 1'b1;
        differ_count[k] = differ_count[k] + 1;
        if (first_cycle[k] < 0)
          first_cycle[k] = tb_top.cycle;
      end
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

  // progress of long runs
  always @(posedge shadow.clk)
    if (tb_top.cycle % 20000 == 0 && tb_top.cycle > 0)
      $display("netlist: cycle %0d, %0d of %0d pin samples differ", tb_top.cycle, mismatches, compared);

  final begin
    integer k;
    for (k = PINS - 1; k >= 0; k = k - 1)
      if (differ_count[k] > 0)
        $display("netlist: %s differs in %0d samples from cycle %0d", pin_name(k), differ_count[k], first_cycle[k]);
    $display("netlist: %0d pin samples compared with the RTL, %0d differ", compared, mismatches);
  end

endmodule
