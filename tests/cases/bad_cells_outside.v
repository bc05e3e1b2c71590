// Cell check case: fractional-drive cell

module bad_cells_outside (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
