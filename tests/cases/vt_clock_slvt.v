// SLVT buffer in the clock path
module vt_case (input clk, input a, input b, output q);
  wire n1, n2, n3, n4, n5, n6, clk_buf;
  BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_buf));
  NAND2x1_ASAP7_75t_R gate1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R gate2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R gate3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_R gate4 (.A(n3), .Y(n4));
  INVx2_ASAP7_75t_R gate5 (.A(n4), .Y(n5));
  INVx2_ASAP7_75t_R gate6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_buf), .D(n6), .QN(q));
endmodule
