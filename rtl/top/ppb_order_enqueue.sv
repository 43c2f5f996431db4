module ppb_order_enqueue
  import ppb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              enq_valid,
  output logic              enq_ready,
  input  logic [1:0]        enq_slice,
  input  logic [SLOT_W-1:0] enq_slot,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [LEN_W-1:0]  enq_len,

  output logic              e1_valid,
  output logic [FLOW_W-1:0] e1_flow,
  output logic [TAG_W-1:0]  e1_tag,
  output logic              e2_valid,
  output logic [TAG_W-1:0]  e2_tag,
  output logic [FLOW_W-1:0] e2_flow,
  output logic [LEN_W-1:0]  e2_len,
  output logic [TAG_W-1:0]  e2_tail
);

  logic              accept;
  logic [LEN_W-1:0]  e1_len;
  logic              e3_valid;
  logic [FLOW_W-1:0] e3_flow;
  logic [63:0]       tail_rdata;

  assign accept = enq_valid & enq_ready;

  // E0 accept
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
      e1_valid  <= 1'b0;
      e2_valid  <= 1'b0;
      e3_valid  <= 1'b0;
    end else begin
      enq_ready <= 1'b1;
      e1_valid  <= accept;
      e2_valid  <= e1_valid;
      e3_valid  <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_tag  <= {enq_slice, enq_slot};
    e1_flow <= enq_flow;
    e1_len  <= enq_len;
    e2_tag  <= e1_tag;
    e2_flow <= e1_flow;
    e2_len  <= e1_len;
    e3_flow <= e2_flow;
  end

  // E1 tail read, E2 tail write
  ppb_regfile_128x64 u_tail (
    .clk   (clk),
    .ren   (e1_valid),
    .raddr (e1_flow),
    .rdata (tail_rdata),
    .wen   (e2_valid),
    .waddr (e2_flow),
    .wdata ({{(64 - TAG_W){1'b0}}, e2_tag}),
    .wmask ({{(64 - TAG_W){1'b0}}, {TAG_W{1'b1}}})
  );

  assign e2_tail = tail_rdata[TAG_W-1:0];

  // the tail table has no bypass, so one flow must not come back within four cycles
  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      assert (!(e1_valid && e1_flow == enq_flow))
        else $error("ppb_order: flow %0d enqueued one cycle after the last", enq_flow);
      assert (!(e2_valid && e2_flow == enq_flow))
        else $error("ppb_order: flow %0d enqueued two cycles after the last", enq_flow);
      assert (!(e3_valid && e3_flow == enq_flow))
        else $error("ppb_order: flow %0d enqueued three cycles after the last", enq_flow);
    end
  end

endmodule
