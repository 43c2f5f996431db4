module ppb_order_tags
  import ppb_pkg::*;
#(
  parameter int CONTEXTS = CONTEXTS_DEFAULT
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [SLICES-1:0] slice_clear,

  input  logic              rsp_valid,
  input  logic [TAG_W-1:0]  rsp_tag,
  output logic              rsp_wake,

  input  logic              a3_valid,
  input  logic [TAG_W-1:0]  a3_head,
  input  logic              a3_successor,
  input  logic [TAG_W-1:0]  a3_next,
  output logic              a3_next_done,

  input  logic              e2_head_valid,
  input  logic [TAG_W-1:0]  e2_head,
  output logic              e2_head_done
);

  logic [CONTEXTS-1:0] done [SLICES];
  logic [CONTEXTS-1:0] waiting [SLICES];
  logic [255:0]        done_view [SLICES];
  logic [255:0]        waiting_view [SLICES];

  logic [SLICES-1:0]   rsp_slice_hot;
  logic [255:0]        rsp_slot_hot;
  logic [SLICES-1:0]   head_slice_hot;
  logic [255:0]        head_slot_hot;
  logic [SLICES-1:0]   next_slice_hot;
  logic [255:0]        next_slot_hot;
  logic [SLICES-1:0]   enq_slice_hot;
  logic [255:0]        enq_slot_hot;

  logic                clear_head;
  logic                wait_next;
  logic                wait_enq;

  // selects of 1,024 bits, padded to full slices
  for (genvar s = 0; s < SLICES; s++) begin : g_view
    assign done_view[s]    = 256'(done[s]);
    assign waiting_view[s] = 256'(waiting[s]);
  end

  assign a3_next_done = done_view[a3_next[9:8]][a3_next[7:0]] || (rsp_valid && rsp_tag == a3_next);
  assign e2_head_done = done_view[e2_head[9:8]][e2_head[7:0]] || (rsp_valid && rsp_tag == e2_head);
  assign rsp_wake     = rsp_valid && waiting_view[rsp_tag[9:8]][rsp_tag[7:0]];

  assign clear_head = a3_valid;
  assign wait_next  = a3_valid && a3_successor && !a3_next_done;
  assign wait_enq   = e2_head_valid && !e2_head_done;

  // decoders
  assign rsp_slice_hot  = SLICES'(1) << rsp_tag[9:8];
  assign rsp_slot_hot   = 256'(1) << rsp_tag[7:0];
  assign head_slice_hot = SLICES'(1) << a3_head[9:8];
  assign head_slot_hot  = 256'(1) << a3_head[7:0];
  assign next_slice_hot = SLICES'(1) << a3_next[9:8];
  assign next_slot_hot  = 256'(1) << a3_next[7:0];
  assign enq_slice_hot  = SLICES'(1) << e2_head[9:8];
  assign enq_slot_hot   = 256'(1) << e2_head[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLICES; s++) begin
        done[s]    <= '0;
        waiting[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          if (slice_clear[s]) begin
            done[s][i]    <= 1'b0;
            waiting[s][i] <= 1'b0;
          end else begin
            if (rsp_valid && rsp_slice_hot[s] && rsp_slot_hot[i]) begin
              done[s][i] <= 1'b1;
            end else if (clear_head && head_slice_hot[s] && head_slot_hot[i]) begin
              done[s][i] <= 1'b0;
            end
            if (rsp_valid && rsp_slice_hot[s] && rsp_slot_hot[i]) begin
              waiting[s][i] <= 1'b0;
            end else if (wait_next && next_slice_hot[s] && next_slot_hot[i]) begin
              waiting[s][i] <= 1'b1;
            end else if (wait_enq && enq_slice_hot[s] && enq_slot_hot[i]) begin
              waiting[s][i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(a3_valid && !done_view[a3_head[9:8]][a3_head[7:0]]))
        else $error("ppb_order: dispatch of tag %03x whose done bit is clear", a3_head);
      assert (!(rsp_valid && done_view[rsp_tag[9:8]][rsp_tag[7:0]]))
        else $error("ppb_order: second response for tag %03x", rsp_tag);
      assert (!(rsp_valid && a3_valid && rsp_tag == a3_head))
        else $error("ppb_order: response for tag %03x in its dispatch cycle", rsp_tag);
    end
  end

endmodule
