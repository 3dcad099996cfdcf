// approved cells only, one SLVT cell of four
module vt_case (input clk, input a, input b, output q);
  wire n1, n2, n3, clk_buf;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buf));
  NAND2x1_ASAP7_75t_R gate1 (.A(a), .B(b), .Y(n1));
  AO21x1_ASAP7_75t_L gate2 (.A1(n1), .A2(a), .B(b), .Y(n2));
  INVx2_ASAP7_75t_SL gate3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk_buf), .D(n3), .QN(q));
endmodule
