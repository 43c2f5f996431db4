module scan_case_top (clk,
    d_in,
    isolate,
    q_out,
    ring_clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d_in;
 input isolate;
 output [1:0] q_out;
 input ring_clk;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire clk_buf;
 wire isolate_n;
 wire pass;
 wire \iso_q ;
 wire \u_status_sync.meta ;
 wire sync_q;
 wire ring_q;
 wire [1:0] block1_out;
 wire [1:0] block1_in;
 wire top0;
 wire top1;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buf));
 scan_case u_block0 (.clk(clk_buf),
    .d_in(d_in),
    .enable_in(d_in),
    .q_out(q_out[0]),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_R block1_in_buffer0 (.A(scan_in[2]),
    .Y(block1_in[0]));
 BUFx2_ASAP7_75t_R block1_in_buffer1 (.A(scan_in[3]),
    .Y(block1_in[1]));
 scan_case u_block1 (.clk(clk),
    .d_in(d_in),
    .enable_in(d_in),
    .q_out(q_out[1]),
    .scan_en(scan_en),
    .scan_in(block1_in),
    .scan_out(block1_out));
 INVx1_ASAP7_75t_R isolate_inverter (.A(isolate),
    .Y(isolate_n));
 SDFHx1_ASAP7_75t_R \iso_q$_DFF_P_  (.CLK(clk),
    .QN(\iso_q ),
    .D(isolate_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 OR2x2_ASAP7_75t_R pass_gate (.A(\iso_q ),
    .B(scan_en),
    .Y(pass));
 AND2x2_ASAP7_75t_R \g_clamp[0].u_and  (.A(block1_out[0]),
    .B(pass),
    .Y(scan_out[2]));
 AND2x2_ASAP7_75t_R \g_clamp[1].u_and  (.A(block1_out[1]),
    .B(pass),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \top0$_DFF_P_  (.CLK(clk_buf),
    .QN(top0),
    .D(d_in),
    .SE(scan_en),
    .SI(\iso_q ));
 DFFHQNx1_ASAP7_75t_R \u_status_sync.meta$_DFF_P_  (.CLK(clk),
    .QN(\u_status_sync.meta ),
    .D(ring_q));
 SDFHx1_ASAP7_75t_R \u_status_sync.out$_DFF_P_  (.CLK(clk),
    .QN(sync_q),
    .D(\u_status_sync.meta ),
    .SE(scan_en),
    .SI(top0));
 BUFx2_ASAP7_75t_R top_out_buffer (.A(sync_q),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \ring_q$_DFF_P_  (.CLK(ring_clk),
    .QN(ring_q),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[5]));
 assign scan_out[5] = ring_q;
endmodule
