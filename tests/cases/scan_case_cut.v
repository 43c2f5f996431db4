module scan_case (clk,
    d_in,
    enable_in,
    q_out,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d_in;
 input enable_in;
 output q_out;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire scan_en_buf;
 wire n_in0;
 wire n0;
 wire n1;
 wire n1_inv;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire \enable_q ;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buf));
 BUFx2_ASAP7_75t_L scan_in_buffer (.A(scan_in[0]),
    .Y(n_in0));
 SDFHx1_ASAP7_75t_R \flop0$_DFF_P_  (.CLK(clk),
    .QN(n0),
    .D(d_in),
    .SE(scan_en_buf),
    .SI(n_in0));
 SDFHx1_ASAP7_75t_L \flop1$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(n0),
    .SE(scan_en_buf),
    .SI(n0));
 INVx1_ASAP7_75t_SL chain_inverter (.A(n1),
    .Y(n1_inv));
 SDFHx1_ASAP7_75t_SL \flop2$_DFF_P_  (.CLK(clk),
    .QN(n2),
    .D(n1),
    .SE(scan_en),
    .SI(n1_inv));
 SDFHx1_ASAP7_75t_R \enable_q$_DFF_P_  (.CLK(clk),
    .QN(\enable_q ),
    .D(enable_in),
    .SE(scan_en),
    .SI(n2));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(\enable_q ),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \flop3$_DFF_P_  (.CLK(gated_clk),
    .QN(n3),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \flop4$_DFF_P_  (.CLK(gated_clk),
    .QN(n4),
    .D(n3),
    .SE(scan_en),
    .SI(n3));
 SDFHx1_ASAP7_75t_R \flop5$_DFF_P_  (.CLK(gated_clk),
    .QN(n5),
    .D(n4),
    .SE(scan_en),
    .SI(d_in));
 SDFHx1_ASAP7_75t_R \flop6$_DFF_P_  (.CLK(gated_clk),
    .QN(n6),
    .D(n5),
    .SE(scan_en),
    .SI(n5));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(n6),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R tap_0 ();
 assign scan_out[0] = \enable_q ;
 assign q_out = n6;
endmodule
