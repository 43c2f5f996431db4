module ppb_slice_renamed (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire d;
  wire e;
  wire q;

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(in_valid), .QN(d));
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(e));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(e), .QN(q));
  BUFx2_ASAP7_75t_R u_buf (.A(q), .Y(out_valid));
endmodule
