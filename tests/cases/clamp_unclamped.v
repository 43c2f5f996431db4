module ppb_slice (clk, scan_en, out_port, scan_out);
  input clk;
  input scan_en;
  output [1:0] out_port;
  output [0:0] scan_out;
endmodule

module ppb_top (clk, rst_n, scan_en, iso_in, rst_in, out_port, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] iso_in;
  input rst_in;
  output [3:0] out_port;
  output [1:0] scan_out;

  wire [1:0] iso_clk;
  wire [1:0] iso_clk_n;
  wire core_rst;
  wire core_rst_n;
  wire \u_clamp2.isolate_next ;
  wire \u_clamp3.isolate_next ;
  wire \u_clamp2.pass_copy[0] ;
  wire \u_clamp3.pass_copy[0] ;
  wire \u_clamp2.pass[0] ;
  wire \u_clamp3.pass[0] ;
  wire [1:0] slice2_port;
  wire [1:0] slice3_port;
  wire slice2_scan;
  wire slice3_scan;
  wire clamp3_port1;
  wire unclamped_net;

  DFFHQNx1_ASAP7_75t_R \u_ring.u_ctrl_sync.sync_out[4]  (.CLK(clk), .D(iso_in[0]), .QN(iso_clk_n[0]));
  DFFHQNx1_ASAP7_75t_R \u_ring.u_ctrl_sync.sync_out[5]  (.CLK(clk), .D(iso_in[1]), .QN(iso_clk_n[1]));
  DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage[1]  (.CLK(clk), .D(rst_in), .QN(core_rst_n));
  INVx1_ASAP7_75t_R inv_iso0 (.A(iso_clk_n[0]), .Y(iso_clk[0]));
  INVx1_ASAP7_75t_R inv_iso1 (.A(iso_clk_n[1]), .Y(iso_clk[1]));
  INVx1_ASAP7_75t_R inv_rst (.A(core_rst_n), .Y(core_rst));
  OR2x2_ASAP7_75t_R or_next2 (.A(iso_clk[0]), .B(core_rst), .Y(\u_clamp2.isolate_next ));
  OR2x2_ASAP7_75t_R or_next3 (.A(iso_clk[1]), .B(core_rst), .Y(\u_clamp3.isolate_next ));
  DFFASRHQNx1_ASAP7_75t_R \u_clamp2.g_group[0].u_isolate  (.CLK(clk), .D(\u_clamp2.isolate_next ), .SETN(rst_n), .RESETN(1'b1), .QN(\u_clamp2.pass_copy[0] ));
  DFFASRHQNx1_ASAP7_75t_R \u_clamp3.g_group[0].u_isolate  (.CLK(clk), .D(\u_clamp3.isolate_next ), .SETN(rst_n), .RESETN(1'b1), .QN(\u_clamp3.pass_copy[0] ));
  OR2x2_ASAP7_75t_R or_pass2 (.A(scan_en), .B(\u_clamp2.pass_copy[0] ), .Y(\u_clamp2.pass[0] ));
  OR2x2_ASAP7_75t_R or_pass3 (.A(scan_en), .B(\u_clamp3.pass_copy[0] ), .Y(\u_clamp3.pass[0] ));

  ppb_slice u_slice2 (.clk(clk), .scan_en(scan_en), .out_port(slice2_port), .scan_out(slice2_scan));
  ppb_slice u_slice3 (.clk(clk), .scan_en(scan_en), .out_port(slice3_port), .scan_out(slice3_scan));

  AND2x2_ASAP7_75t_R \u_clamp2.g_bit[0].u_and  (.A(slice2_scan), .B(\u_clamp2.pass[0] ), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R \u_clamp2.g_bit[1].u_and  (.A(slice2_port[0]), .B(\u_clamp2.pass[0] ), .Y(out_port[0]));
  AND2x2_ASAP7_75t_R \u_clamp2.g_bit[2].u_and  (.A(slice2_port[1]), .B(\u_clamp2.pass[0] ), .Y(out_port[1]));
  AND2x2_ASAP7_75t_R \u_clamp3.g_bit[0].u_and  (.A(slice3_scan), .B(\u_clamp3.pass[0] ), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_SL \u_clamp3.g_bit[1].u_and  (.A(slice3_port[0]), .B(\u_clamp3.pass[0] ), .Y(out_port[2]));
  AND2x4_ASAP7_75t_R \u_clamp3.g_bit[2].u_and  (.A(slice3_port[1]), .B(\u_clamp3.pass[0] ), .Y(clamp3_port1));
  INVx1_ASAP7_75t_R u_unclamped_use (.A(slice3_port[1]), .Y(unclamped_net));
  BUFx2_ASAP7_75t_R output_buffer (.A(clamp3_port1), .Y(out_port[3]));
endmodule
