// two SLVT cells of four
module vt_case (input clk, input a, input b, output q);
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL gate1 (.A(a), .B(b), .Y(n1));
  AO21x1_ASAP7_75t_R gate2 (.A1(n1), .A2(a), .B(b), .Y(n2));
  INVx2_ASAP7_75t_SL gate3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(n3), .QN(q));
endmodule
