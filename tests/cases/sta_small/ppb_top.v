module ppb_top (clk, prs_valid, tmd_valid);
  input clk;
  input prs_valid;
  output tmd_valid;
  wire launch;
  wire o0;
  wire o1;
  wire o2;
  wire o3;
  wire a01;
  wire a23;
  wire all_valid;
  wire q;

  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk), .D(prs_valid), .QN(launch));
  ppb_slice u_slice0 (.clk(clk), .in_valid(launch), .out_valid(o0));
  ppb_slice u_slice1 (.clk(clk), .in_valid(launch), .out_valid(o1));
  ppb_slice u_slice2 (.clk(clk), .in_valid(launch), .out_valid(o2));
  ppb_slice u_slice3 (.clk(clk), .in_valid(launch), .out_valid(o3));
  AND2x2_ASAP7_75t_R g_and01 (.A(o0), .B(o1), .Y(a01));
  AND2x2_ASAP7_75t_R g_and23 (.A(o2), .B(o3), .Y(a23));
  AND2x2_ASAP7_75t_R g_and (.A(a01), .B(a23), .Y(all_valid));
  DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk), .D(all_valid), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(tmd_valid));
endmodule
