module ppb_order_flows
  import ppb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              e1_valid,
  input  logic [FLOW_W-1:0] e1_flow,
  input  logic              e2_valid,
  input  logic [FLOW_W-1:0] e2_flow,
  input  logic [TAG_W-1:0]  e2_tag,
  input  logic [LEN_W-1:0]  e2_len,
  output logic              e2_empty,

  input  logic              a2_valid,
  input  logic [FLOW_W-1:0] a2_flow,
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
  localparam int HEAD_W = TAG_W + LEN_W;

  logic [COUNT_W-1:0] count [FLOWS];
  logic [FLOWS-1:0]   pending_valid;
  logic [HEAD_W-1:0]  pending_head [FLOWS];

  logic [FLOWS-1:0]   e1_hot;
  logic [FLOWS-1:0]   a2_hot;
  logic [FLOWS-1:0]   e2_hot;
  logic [FLOWS-1:0]   a3_hot;
  logic [FLOWS-1:0]   pop_hot;
  logic [FLOWS-1:0]   e2_write;
  logic [FLOWS-1:0]   a3_write;
  logic [FLOWS-1:0]   head_write;
  logic [FLOWS-1:0]   row_write;
  logic [FLOWS-1:0]   count_clk;
  logic [FLOWS-1:0]   head_clk;

  logic [COUNT_W-1:0] e1_stored;
  logic [COUNT_W-1:0] a2_stored;
  logic [COUNT_W-1:0] e1_count;
  logic [COUNT_W-1:0] a2_count;
  logic [COUNT_W-1:0] e2_count;
  logic [COUNT_W-1:0] a3_count;
  logic               same_flow;
  logic [COUNT_W-1:0] e2_count_next;
  logic [COUNT_W-1:0] a3_count_next;
  logic [HEAD_W-1:0]  pop_head;

  // flow decoders
  for (genvar f = 0; f < FLOWS; f++) begin : g_hot
    assign e1_hot[f]     = e1_flow == FLOW_W'(f);
    assign a2_hot[f]     = a2_flow == FLOW_W'(f);
    assign e2_hot[f]     = e2_flow == FLOW_W'(f);
    assign a3_hot[f]     = a3_flow == FLOW_W'(f);
    assign pop_hot[f]    = pop_flow == FLOW_W'(f);
    assign e2_write[f]   = e2_valid && e2_hot[f];
    assign a3_write[f]   = a3_valid && a3_hot[f];
    assign head_write[f] = e2_write[f] && e2_empty;
  end

  // count and pending reads
  always_comb begin
    e1_stored = '0;
    a2_stored = '0;
    pop_head  = '0;
    for (int f = 0; f < FLOWS; f++) begin
      e1_stored = e1_stored | (e1_hot[f] ? count[f] : '0);
      a2_stored = a2_stored | (a2_hot[f] ? count[f] : '0);
      pop_head  = pop_head | (pop_hot[f] ? pending_head[f] : '0);
    end
  end

  // The counts of E2 and A3 are read one stage early and registered, to keep the
  // 128-way select out of their cycle. The writes of the read cycle land at the
  // same edge, so they are forwarded, the enqueue ahead of the advance as in the rows.
  assign e1_count = rst ? '0
                  : e2_valid && e2_flow == e1_flow ? e2_count_next
                  : a3_valid && a3_flow == e1_flow ? a3_count_next
                  : e1_stored;
  assign a2_count = rst ? '0
                  : e2_valid && e2_flow == a2_flow ? e2_count_next
                  : a3_valid && a3_flow == a2_flow ? a3_count_next
                  : a2_stored;

  always_ff @(posedge clk) begin
    e2_count <= e1_count;
    a3_count <= a2_count;
  end

  assign same_flow = a3_valid && a3_flow == e2_flow;

  // when both meet on one flow the advance goes first
  assign e2_empty      = e2_count == '0 || (e2_count == COUNT_W'(1) && same_flow);
  assign a3_successor  = a3_count > COUNT_W'(1);
  assign e2_count_next = rst ? '0 : same_flow ? e2_count : e2_count + COUNT_W'(1);
  assign a3_count_next = rst ? '0 : a3_count - COUNT_W'(1);

  // registered row decode
  // row_write[f] equals e2_write[f] || a3_write[f], decoded a cycle ahead from
  // the E1 and A2 registers, so that the row gates take only flops.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      row_write[f] <= !rst && ((e1_valid && e1_hot[f]) || (a2_valid && a2_hot[f]));
    end
  end

  // count rows
  // Every row is clocked in reset and then loads zero from both ports. The
  // advance write is masked when the enqueue takes the row.
  for (genvar f = 0; f < FLOWS; f++) begin : g_count
    logic [COUNT_W-1:0] word;

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || row_write[f]),
      .scan_en   (scan_en),
      .gated_clk (count_clk[f])
    );

    always_ff @(posedge count_clk[f]) begin
      word <= (e2_write[f] ? e2_count_next : '0)
            | (a3_write[f] && !e2_write[f] ? a3_count_next : '0);
    end

    assign count[f] = word;
  end

  // pending heads
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid & ~(pop ? pop_hot : '0)) | head_write;
    end
  end

  // A head row is loaded on every row write while it holds no pending head,
  // and only pending_valid takes e2_empty. The row is unread until then.
  for (genvar f = 0; f < FLOWS; f++) begin : g_head
    logic [HEAD_W-1:0] word;

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write[f] && !pending_valid[f]),
      .scan_en   (scan_en),
      .gated_clk (head_clk[f])
    );

    always_ff @(posedge head_clk[f]) begin
      word <= {e2_len, e2_tag};
    end

    assign pending_head[f] = word;
  end

  assign pop_pending = |(pending_valid & pop_hot);
  assign {pop_pending_len, pop_pending_tag} = pop_head;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(e2_valid && e2_empty && pop && pop_flow == e2_flow))
        else $error("ppb_order: pending head of flow %0d written while popped", e2_flow);
      assert (!(a3_valid && a3_count == '0))
        else $error("ppb_order: advance of flow %0d with a count of zero", a3_flow);
      assert (!(e2_valid && e2_empty && pending_valid[e2_flow]))
        else $error("ppb_order: empty flow %0d holds a pending head", e2_flow);
      assert (row_write == (e2_write | a3_write))
        else $error("ppb_order: registered row decode differs from the E2 and A3 writes");
      assert (!(e2_valid && e2_count != count[e2_flow]))
        else $error("ppb_order: registered count %0d of flow %0d at E2 differs from the row's %0d", e2_count, e2_flow, count[e2_flow]);
      assert (!(a3_valid && a3_count != count[a3_flow]))
        else $error("ppb_order: registered count %0d of flow %0d at A3 differs from the row's %0d", a3_count, a3_flow, count[a3_flow]);
    end
  end

endmodule
