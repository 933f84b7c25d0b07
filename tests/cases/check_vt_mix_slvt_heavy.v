// Netlist with two SLVT cells in five (40%)
module tpe_top(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R g4 (.A(n3), .Y(y));
  BUFx2_ASAP7_75t_L g5 (.A(n1), .Y(z));
endmodule
