// Small netlist with too many SLVT cells

module slvt_heavy (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  wire ab;
  wire abc;
  wire abc_n;
  wire q_n;

  NAND2xp5_ASAP7_75t_SL nand_ab (.A(a), .B(b), .Y(ab));
  NOR2xp33_ASAP7_75t_SL nor_abc (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_L invert (.A(abc), .Y(abc_n));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(abc_n), .QN(q_n));
  BUFx2_ASAP7_75t_R drive (.A(q_n), .Y(y));
endmodule
