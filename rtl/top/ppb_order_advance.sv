module ppb_order_advance
  import ppb_pkg::*;
#(
  parameter int WORD_W = 31
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              ready_valid,
  input  logic [FLOW_W-1:0] ready_flow,
  input  logic              out_room,
  input  logic              pop_block,
  output logic              pop,

  input  logic              pop_pending,
  input  logic [TAG_W-1:0]  pop_pending_tag,
  input  logic [LEN_W-1:0]  pop_pending_len,

  output logic              read_valid,
  output logic [TAG_W-1:0]  read_tag,
  output logic              a2_valid,
  output logic [FLOW_W-1:0] a2_flow,
  output logic [TAG_W-1:0]  a2_head,
  input  logic [WORD_W-1:0] a2_word,

  output logic              a3_valid,
  output logic [FLOW_W-1:0] a3_flow,
  output logic [TAG_W-1:0]  a3_head,
  output logic [TAG_W-1:0]  a3_next,
  input  logic              a3_successor,
  input  logic              a3_next_done,
  output logic              advance_push,

  output logic [SLICES-1:0] dsp_valid,
  output logic [SLOT_W-1:0] dsp_slot,
  output logic [SLICES-1:0] dsp_next,
  output logic              meta_valid,
  output logic [1:0]        meta_slice,
  output logic [FLOW_W-1:0] meta_flow,
  output logic [LEN_W-1:0]  meta_len
);

  logic              a1_valid;
  logic [FLOW_W-1:0] a1_flow;
  logic              a1_pending;
  logic [TAG_W-1:0]  a1_pending_tag;
  logic [LEN_W-1:0]  a1_pending_len;
  logic [63:0]       head_rdata;
  logic [TAG_W-1:0]  a1_head;
  logic [LEN_W-1:0]  a1_len;

  logic [LEN_W-1:0]  a2_len;

  logic [WORD_W-1:0] a3_word;
  logic [LEN_W-1:0]  a3_len;
  logic [LEN_W-1:0]  a3_next_len;
  logic [FLOW_W-1:0] a3_word_flow;

  // A0 pop
  assign pop = ready_valid && out_room && !pop_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid   <= 1'b0;
      a2_valid   <= 1'b0;
      a3_valid   <= 1'b0;
      dsp_valid  <= '0;
      meta_valid <= 1'b0;
    end else begin
      a1_valid   <= pop;
      a2_valid   <= a1_valid;
      a3_valid   <= a2_valid;
      dsp_valid  <= dsp_next;
      meta_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_flow        <= ready_flow;
    a1_pending     <= pop_pending;
    a1_pending_tag <= pop_pending_tag;
    a1_pending_len <= pop_pending_len;
  end

  // head table, written only by advances
  ppb_regfile_128x64 u_head (
    .clk   (clk),
    .ren   (pop),
    .raddr (ready_flow),
    .rdata (head_rdata),
    .wen   (a3_valid && a3_successor),
    .waddr (a3_flow),
    .wdata ({{(64 - TAG_W - LEN_W){1'b0}}, a3_next_len, a3_next}),
    .wmask ({{(64 - TAG_W - LEN_W){1'b0}}, {(TAG_W + LEN_W){1'b1}}})
  );

  // A1 head record, context read
  assign a1_head    = a1_pending ? a1_pending_tag : head_rdata[TAG_W-1:0];
  assign a1_len     = a1_pending ? a1_pending_len : head_rdata[TAG_W+LEN_W-1:TAG_W];
  assign read_valid = a1_valid;
  assign read_tag   = a1_head;

  always_ff @(posedge clk) begin
    a2_flow <= a1_flow;
    a2_head <= a1_head;
    a2_len  <= a1_len;
  end

  // A2 context word
  assign dsp_next = a2_valid ? SLICES'(1) << a2_head[9:8] : '0;

  always_ff @(posedge clk) begin
    a3_flow    <= a2_flow;
    a3_head    <= a2_head;
    a3_word    <= a2_word;
    a3_len     <= a2_len;
  end

  // A3 select
  assign dsp_slot     = a3_head[7:0];
  assign meta_slice   = a3_head[9:8];
  assign meta_flow    = a3_flow;
  assign meta_len     = a3_len;
  assign a3_next      = a3_word[TAG_W-1:0];
  assign a3_next_len  = a3_word[TAG_W+LEN_W-1:TAG_W];
  assign a3_word_flow = a3_word[TAG_W+LEN_W+FLOW_W-1:TAG_W+LEN_W];
  assign advance_push = a3_valid && a3_successor && a3_next_done;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !out_room))
        else $error("ppb_order: pop while out_room is 0");
      assert (!(a3_valid && a3_successor && a3_word_flow != a3_flow))
        else $error("ppb_order: successor of tag %03x belongs to flow %0d, not %0d", a3_head, a3_word_flow, a3_flow);
    end
  end

endmodule
