`timescale 1ns/1ps

module pld_tb_macro_watch (
  input wire clk,
  input wire ce_in
);

  import pld_tb_pkg::*;

  int lane;
  int index;

  initial
    macro_register($sformatf("%m"), lane, index);

  always @(posedge clk)
    if (ce_in !== 1'b0 && lane >= 0)
      macro_marks[lane][index] = 1'b1;

endmodule

bind fakeram_256x128 pld_tb_macro_watch macro_watch (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 pld_tb_macro_watch macro_watch (.clk(clk), .ce_in(ce_in));
