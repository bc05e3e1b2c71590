// Cell check case: SLVT share above limit

module stage (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(y));
endmodule

module bad_cells_slvt (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  stage u_stage_0 (.a(a), .y(n1));
  stage u_stage_1 (.a(n1), .y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
