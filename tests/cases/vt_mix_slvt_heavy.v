module vt_mix_slvt_heavy (input a, input b, input clk, output y);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u3 (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_L u4 ();
endmodule
