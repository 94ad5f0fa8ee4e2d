// Two buffer blocks under a top

module stitch_block (a, spare, y);
  input a;
  input spare;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(y));
endmodule

module stitch_top (i, o, p);
  input i;
  output o;
  output p;
  wire t1;
  wire t2;
  wire t3;
  BUFx2_ASAP7_75t_R d (.A(i), .Y(t1));
  stitch_block u_a (.a(t1), .spare(i), .y(t2));
  stitch_block u_b (.a(t2), .spare(i), .y(t3));
  BUFx2_ASAP7_75t_R m (.A(t2), .Y(p));
  BUFx2_ASAP7_75t_R l (.A(t3), .Y(o));
endmodule
