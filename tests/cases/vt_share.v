// Two of five cells are SLVT (40%), over the 28% allowed.
// expect: over the limit of 28%
module ulladulla (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L g4 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R q (.CLK(clk), .D(n4), .QN(y));
endmodule
