module ppb_order
  import ppb_pkg::*;
#(
  parameter int CONTEXTS = CONTEXTS_DEFAULT
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              enq_valid,
  output logic              enq_ready,
  input  logic [1:0]        enq_slice,
  input  logic [SLOT_W-1:0] enq_slot,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [LEN_W-1:0]  enq_len,

  input  logic              done_valid,
  input  logic [1:0]        done_slice,
  input  logic [SLOT_W-1:0] done_slot,
  input  logic [FLOW_W-1:0] done_flow,

  output logic [SLICES-1:0] dsp_valid,
  output logic [SLOT_W-1:0] dsp_slot,
  output logic [SLICES-1:0] dsp_next,

  output logic              meta_valid,
  output logic [1:0]        meta_slice,
  output logic [FLOW_W-1:0] meta_flow,
  output logic [LEN_W-1:0]  meta_len,

  input  logic              out_room,
  input  logic [SLICES-1:0] slice_clear
);

  localparam int WORD_W = TAG_W + LEN_W + FLOW_W;

  logic              e1_valid;
  logic [FLOW_W-1:0] e1_flow;
  logic              e2_valid;
  logic [TAG_W-1:0]  e1_tag;
  logic [TAG_W-1:0]  e2_tag;
  logic [FLOW_W-1:0] e2_flow;
  logic [LEN_W-1:0]  e2_len;
  logic [TAG_W-1:0]  e2_tail;
  logic              e2_empty;
  logic              e2_head_done;

  logic              rsp_wake;
  logic              wake_valid;
  logic [FLOW_W-1:0] wake_flow;
  logic              enq_push_valid;
  logic [FLOW_W-1:0] enq_push_flow;

  logic              ready_valid;
  logic [FLOW_W-1:0] ready_flow;
  logic              pop;
  logic              pop_block;
  logic              pop_pending;
  logic [TAG_W-1:0]  pop_pending_tag;
  logic [LEN_W-1:0]  pop_pending_len;

  logic              read_valid;
  logic [TAG_W-1:0]  read_tag;
  logic              a2_valid;
  logic [FLOW_W-1:0] a2_flow;
  logic [TAG_W-1:0]  a2_head;
  logic [WORD_W-1:0] a2_word;

  logic              a3_valid;
  logic [FLOW_W-1:0] a3_flow;
  logic [TAG_W-1:0]  a3_head;
  logic [TAG_W-1:0]  a3_next;
  logic              a3_successor;
  logic              a3_next_done;
  logic              advance_push;

  // enqueue pipeline and tail table
  ppb_order_enqueue u_enqueue (
    .clk       (clk),
    .rst       (rst),
    .enq_valid (enq_valid),
    .enq_ready (enq_ready),
    .enq_slice (enq_slice),
    .enq_slot  (enq_slot),
    .enq_flow  (enq_flow),
    .enq_len   (enq_len),
    .e1_valid  (e1_valid),
    .e1_flow   (e1_flow),
    .e1_tag    (e1_tag),
    .e2_valid  (e2_valid),
    .e2_tag    (e2_tag),
    .e2_flow   (e2_flow),
    .e2_len    (e2_len),
    .e2_tail   (e2_tail)
  );

  // flow counts and pending heads
  ppb_order_flows u_flows (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .e1_valid        (e1_valid),
    .e1_flow         (e1_flow),
    .e2_valid        (e2_valid),
    .e2_flow         (e2_flow),
    .e2_tag          (e2_tag),
    .e2_len          (e2_len),
    .e2_empty        (e2_empty),
    .a2_valid        (a2_valid),
    .a2_flow         (a2_flow),
    .a3_valid        (a3_valid),
    .a3_flow         (a3_flow),
    .a3_successor    (a3_successor),
    .pop             (pop),
    .pop_flow        (ready_flow),
    .pop_pending     (pop_pending),
    .pop_pending_tag (pop_pending_tag),
    .pop_pending_len (pop_pending_len)
  );

  // done and waiting bits
  ppb_order_tags #(
    .CONTEXTS (CONTEXTS)
  ) u_tags (
    .clk           (clk),
    .rst           (rst),
    .slice_clear   (slice_clear),
    .rsp_valid     (done_valid),
    .rsp_tag       ({done_slice, done_slot}),
    .rsp_wake      (rsp_wake),
    .a3_valid      (a3_valid),
    .a3_head       (a3_head),
    .a3_successor  (a3_successor),
    .a3_next       (a3_next),
    .a3_next_done  (a3_next_done),
    .e1_head       (e1_tag),
    .e2_head_valid (e2_valid && e2_empty),
    .e2_head       (e2_tag),
    .e2_head_done  (e2_head_done)
  );

  // wake and enqueue pushes wait one cycle, which keeps the select cycle short
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid     <= 1'b0;
      enq_push_valid <= 1'b0;
    end else begin
      wake_valid     <= rsp_wake;
      enq_push_valid <= e2_valid && e2_empty && e2_head_done;
    end
  end

  always_ff @(posedge clk) begin
    wake_flow     <= done_flow;
    enq_push_flow <= e2_flow;
  end

  ppb_order_ready_fifo u_ready (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wake_valid    (wake_valid),
    .wake_flow     (wake_flow),
    .enq_valid     (enq_push_valid),
    .enq_flow      (enq_push_flow),
    .advance_valid (advance_push),
    .advance_flow  (a3_flow),
    .pop           (pop),
    .head_valid    (ready_valid),
    .head_flow     (ready_flow)
  );

  // context table and link queues
  ppb_order_context #(
    .WORD_W (WORD_W)
  ) u_context (
    .clk        (clk),
    .rst        (rst),
    .read_valid (read_valid),
    .read_tag   (read_tag),
    .link_valid (e2_valid && !e2_empty),
    .link_tail  (e2_tail),
    .link_word  ({e2_flow, e2_len, e2_tag}),
    .a2_head    (a2_head),
    .a2_word    (a2_word),
    .pop_block  (pop_block)
  );

  // head advance and dispatch
  ppb_order_advance #(
    .WORD_W (WORD_W)
  ) u_advance (
    .clk             (clk),
    .rst             (rst),
    .ready_valid     (ready_valid),
    .ready_flow      (ready_flow),
    .out_room        (out_room),
    .pop_block       (pop_block),
    .pop             (pop),
    .pop_pending     (pop_pending),
    .pop_pending_tag (pop_pending_tag),
    .pop_pending_len (pop_pending_len),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .a2_valid        (a2_valid),
    .a2_flow         (a2_flow),
    .a2_head         (a2_head),
    .a2_word         (a2_word),
    .a3_valid        (a3_valid),
    .a3_flow         (a3_flow),
    .a3_head         (a3_head),
    .a3_next         (a3_next),
    .a3_successor    (a3_successor),
    .a3_next_done    (a3_next_done),
    .advance_push    (advance_push),
    .dsp_valid       (dsp_valid),
    .dsp_slot        (dsp_slot),
    .dsp_next        (dsp_next),
    .meta_valid      (meta_valid),
    .meta_slice      (meta_slice),
    .meta_flow       (meta_flow),
    .meta_len        (meta_len)
  );

endmodule
