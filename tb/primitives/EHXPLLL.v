`timescale 1ns/1ps
// the model takes every parameter and pin of the device, uses only the dividers and phases, and
// runs its outputs from delays computed at run time
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter LOCK_CYCLES = 64
) (
  input CLKI,
  input CLKFB,
  input PHASESEL1,
  input PHASESEL0,
  input PHASEDIR,
  input PHASESTEP,
  input PHASELOADREG,
  input STDBY,
  input PLLWAKESYNC,
  input RST,
  input ENCLKOP,
  input ENCLKOS,
  input ENCLKOS2,
  input ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output reg INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // outputs are aligned to the input reference through the feedback divider; a phase setting
  // delays an output by whole and eighth VCO periods beyond the zero setting (CPHASE = DIV - 1)
  localparam integer FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_CPHASE = FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE - CLKOS_DIV + 1 :
                                       FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE - CLKOS2_DIV + 1 :
                                       FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE - CLKOS3_DIV + 1 :
                                       CLKOP_CPHASE - CLKOP_DIV + 1;
  localparam integer FEEDBACK_FPHASE = FEEDBK_PATH == "CLKOS"  ? CLKOS_FPHASE :
                                       FEEDBK_PATH == "CLKOS2" ? CLKOS2_FPHASE :
                                       FEEDBK_PATH == "CLKOS3" ? CLKOS3_FPHASE : CLKOP_FPHASE;

  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  realtime input_edge;
  realtime start_time;
  realtime input_period;
  realtime vco_period;
  integer input_edges;
  integer lock_count;
  reg running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
    input_edges = 0;
    lock_count = 0;
    running = 1'b0;
    input_edge = 0;
    start_time = 0;
    input_period = 0;
    vco_period = 0;
  end

  function automatic real phase_delay(input integer cphase, input integer div, input integer fphase);
    phase_delay = ((cphase - div + 1) + fphase / 8.0 - FEEDBACK_CPHASE - FEEDBACK_FPHASE / 8.0) * vco_period;
  endfunction

  // reference measurement and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_edges = 0;
      lock_count = 0;
      running = 1'b0;
      LOCK = 1'b0;
      INTLOCK = 1'b0;
    end else begin
      if (input_edges > 0)
        input_period = $realtime - input_edge;
      input_edge = $realtime;
      if (input_edges < 3)
        input_edges = input_edges + 1;
      // the start edge is set before running rises, because the outputs read it as they wake on running
      if (input_edges >= 3 && !running) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        start_time = input_edge;
        running = 1'b1;
      end
      if (running && lock_count < LOCK_CYCLES)
        lock_count = lock_count + 1;
      LOCK = running && lock_count >= LOCK_CYCLES;
      INTLOCK = LOCK;
    end
  end

  // each output runs from the reference edge at which the PLL started, so the edges never drift

  task automatic run_output(input integer output_index, input integer div, input integer cphase, input integer fphase);
    real period;
    real offset;
    longint n;
    period = vco_period * div;
    offset = phase_delay(cphase, div, fphase);
    while (offset < 0)
      offset = offset + period;
    while (offset >= period)
      offset = offset - period;
    n = 0;
    while ($realtime > start_time + offset + n * period)
      n = n + 1;
    while (running) begin
      #(start_time + offset + n * period - $realtime);
      set_output(output_index, 1'b1);
      #(start_time + offset + n * period + period / 2.0 - $realtime);
      set_output(output_index, 1'b0);
      n = n + 1;
    end
  endtask

  always begin
    wait (running);
    if (CLKOP_ENABLE == "ENABLED")
      run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    else
      @(negedge running);
  end

  always begin
    wait (running);
    if (CLKOS_ENABLE == "ENABLED")
      run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    else
      @(negedge running);
  end

  always begin
    wait (running);
    if (CLKOS2_ENABLE == "ENABLED")
      run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    else
      @(negedge running);
  end

  always begin
    wait (running);
    if (CLKOS3_ENABLE == "ENABLED")
      run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    else
      @(negedge running);
  end

  task automatic set_output(input integer output_index, input reg value);
    case (output_index)
      0: CLKOP = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
