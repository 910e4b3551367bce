`timescale 1ns/1ps

// negative control of the four-state run: a status LED driven unknown once every domain is out of
// reset must fail the case
module unknown_output;

  initial begin
    wait (`TB_CORE.rst_n === 1'b1 && `TB_CORE.sdr_rst_n === 1'b1 && `TB_CORE.brg_rst_n === 1'b1);
    repeat (100) @(posedge tb_top.engine_clock);
    force tb_top.led[0] = 1'bx;
  end

endmodule
