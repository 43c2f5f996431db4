module ppb_order_flows
  import ppb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              e2_valid,
  input  logic [FLOW_W-1:0] e2_flow,
  input  logic [TAG_W-1:0]  e2_tag,
  input  logic [LEN_W-1:0]  e2_len,
  output logic              e2_empty,

  input  logic              a3_valid,
  input  logic [FLOW_W-1:0] a3_flow,
  output logic              a3_successor,

  input  logic              pop,
  input  logic [FLOW_W-1:0] pop_flow,
  output logic              pop_pending,
  output logic [TAG_W-1:0]  pop_pending_tag,
  output logic [LEN_W-1:0]  pop_pending_len
);

  localparam int COUNT_W = 11;

  logic [COUNT_W-1:0] count [FLOWS];
  logic [FLOWS-1:0]   pending_valid;
  logic [TAG_W-1:0]   pending_tag [FLOWS];
  logic [LEN_W-1:0]   pending_len [FLOWS];

  logic [COUNT_W-1:0] e2_count;
  logic [COUNT_W-1:0] a3_count;
  logic               same_flow;
  logic [COUNT_W-1:0] e2_count_next;
  logic [COUNT_W-1:0] a3_count_next;
  logic [FLOWS-1:0]   e2_hot;
  logic [FLOWS-1:0]   a3_hot;
  logic [FLOWS-1:0]   pop_hot;

  // flow decoders
  assign e2_hot  = FLOWS'(1) << e2_flow;
  assign a3_hot  = FLOWS'(1) << a3_flow;
  assign pop_hot = FLOWS'(1) << pop_flow;

  // count reads
  assign e2_count  = count[e2_flow];
  assign a3_count  = count[a3_flow];
  assign same_flow = a3_valid && a3_flow == e2_flow;

  // when both meet on one flow the advance goes first
  assign e2_empty      = e2_count == '0 || (e2_count == COUNT_W'(1) && same_flow);
  assign a3_successor  = a3_count > COUNT_W'(1);
  assign e2_count_next = same_flow ? e2_count : e2_count + COUNT_W'(1);
  assign a3_count_next = a3_count - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < FLOWS; f++) begin
        count[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (e2_valid && e2_hot[f]) begin
          count[f] <= e2_count_next;
        end else if (a3_valid && a3_hot[f]) begin
          count[f] <= a3_count_next;
        end
      end
    end
  end

  // pending heads
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (e2_valid && e2_empty && e2_hot[f]) begin
          pending_valid[f] <= 1'b1;
        end else if (pop && pop_hot[f]) begin
          pending_valid[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (e2_valid && e2_empty && e2_hot[f]) begin
        pending_tag[f] <= e2_tag;
        pending_len[f] <= e2_len;
      end
    end
  end

  assign pop_pending     = pending_valid[pop_flow];
  assign pop_pending_tag = pending_tag[pop_flow];
  assign pop_pending_len = pending_len[pop_flow];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(e2_valid && e2_empty && pop && pop_flow == e2_flow))
        else $error("ppb_order: pending head of flow %0d written while popped", e2_flow);
      assert (!(a3_valid && a3_count == '0))
        else $error("ppb_order: advance of flow %0d with a count of zero", a3_flow);
      assert (!(e2_valid && e2_empty && pending_valid[e2_flow]))
        else $error("ppb_order: empty flow %0d holds a pending head", e2_flow);
    end
  end

endmodule
