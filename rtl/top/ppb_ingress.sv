module ppb_ingress
  import ppb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           prs_valid,
  output logic                           prs_ready,
  input  logic [HDR_W-1:0]               prs_hdr,
  input  logic [KEY_W-1:0]               prs_key,
  input  logic [FLOW_W-1:0]              prs_flow,
  input  logic [LEN_W-1:0]               prs_len,
  input  logic [OFF_W-1:0]               prs_l3_off,

  input  logic [SLICES-1:0]              slice_en,
  input  logic [SLICES-1:0]              free_valid,
  input  logic [SLICES-1:0][SLOT_W-1:0]  free_slot,
  output logic [SLICES-1:0]              in_valid,
  output logic [HDR_W-1:0]               in_hdr,
  output logic [OFF_W-1:0]               in_l3_off,

  input  logic                           req_room,
  output logic                           req_push,
  output logic [FLOW_W-1:0]              req_flow,
  output logic [1:0]                     req_slice,
  output logic [SLOT_W-1:0]              req_slot,
  output logic [KEY_W-1:0]               req_key,

  output logic                           enq_valid,
  input  logic                           enq_ready,
  output logic [1:0]                     enq_slice,
  output logic [SLOT_W-1:0]              enq_slot,
  output logic [FLOW_W-1:0]              enq_flow,
  output logic [LEN_W-1:0]               enq_len
);

  localparam int ENTRY_W = HDR_W + KEY_W + FLOW_W + LEN_W + OFF_W;

  // input skid
  // The head entry feeds the header bus without a read select. The second
  // entry holds a header that arrives while the head is still waiting.
  logic [1:0]         skid_count;
  logic               head_clk;
  logic               spare_clk;
  logic [ENTRY_W-1:0] head_word;
  logic [ENTRY_W-1:0] spare_word;
  logic [ENTRY_W-1:0] prs_word;
  logic               push;
  logic               pop;
  logic               head_from_prs;
  logic               head_from_spare;
  logic               spare_from_prs;
  logic [1:0]         count_next;

  assign prs_word = {prs_hdr, prs_key, prs_flow, prs_len, prs_l3_off};
  assign push = prs_valid & prs_ready;

  // no push arrives while two entries are held, because prs_ready is low
  assign head_from_prs   = push & ((skid_count == 2'd0) | pop);
  assign head_from_spare = pop & (skid_count == 2'd2);
  assign spare_from_prs  = push & ~pop & (skid_count == 2'd1);

  ppb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_from_prs | head_from_spare),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= (head_from_prs ? prs_word : '0) | (head_from_spare ? spare_word : '0);
  end

  ppb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_from_prs),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= prs_word;
  end

  assign count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      prs_ready  <= 1'b0;
    end else begin
      skid_count <= count_next;
      prs_ready  <= count_next <= 2'd1;
    end
  end

  // skid head
  logic               head_valid;
  logic [HDR_W-1:0]   head_hdr;
  logic [KEY_W-1:0]   head_key;
  logic [FLOW_W-1:0]  head_flow;
  logic [LEN_W-1:0]   head_len;
  logic [OFF_W-1:0]   head_l3_off;

  assign head_valid = skid_count != 2'd0;
  assign {head_hdr, head_key, head_flow, head_len, head_l3_off} = head_word;

  // same-flow spacing
  // Flows are compared with the enqueue transfers rather than with the steering
  // decisions, so that a stalled enqueue cannot bunch two headers of one flow.
  logic [1:0]              sent_valid;
  logic [1:0][FLOW_W-1:0]  sent_flow;
  logic                    flow_hold;

  assign flow_hold = (enq_valid & (enq_flow == head_flow))
                   | (sent_valid[0] & (sent_flow[0] == head_flow))
                   | (sent_valid[1] & (sent_flow[1] == head_flow));

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= {sent_valid[0], enq_valid & enq_ready};
    end
    sent_flow <= {sent_flow[0], enq_flow};
  end

  // slice choice
  logic                last_valid;
  logic [1:0]          last_slice;
  logic [1:0]          next_slice;
  logic [SLICES-1:0]   eligible;
  logic                any_eligible;
  logic [1:0]          choice;

  // The slices' free slots are registered on arrival, because the far slices are about 300 um away. A slice shows
  // the slot it was given for two cycles after its in_valid, and this view one cycle later still, so a slice is
  // skipped while the view shows a slot sent to it in those cycles.
  logic [SLICES-1:0]              view_valid;
  logic [SLICES-1:0][SLOT_W-1:0]  view_slot;
  logic [SLICES-1:0]              written;
  logic [SLICES-1:0]              written_late;
  logic [SLICES-1:0][SLOT_W-1:0]  written_slot;
  logic [SLICES-1:0]              stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      view_valid <= '0;
    end else begin
      view_valid <= free_valid;
    end
    view_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written      <= '0;
      written_late <= '0;
    end else begin
      written      <= in_valid;
      written_late <= written;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (pop && choice == s[1:0]) begin
        written_slot[s] <= view_slot[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      stale[s] = (written[s] | written_late[s]) & (view_slot[s] == written_slot[s]);
      eligible[s] = slice_en[s] & view_valid[s] & ~stale[s] & ~(last_valid & (last_slice == s[1:0]));
    end
  end

  assign any_eligible = |eligible;

  always_comb begin
    choice = next_slice;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (eligible[2'(next_slice + k[1:0])]) begin
        choice = 2'(next_slice + k[1:0]);
      end
    end
  end

  assign pop = head_valid & any_eligible & ~flow_hold & req_room & (~enq_valid | enq_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_slice <= '0;
      next_slice <= '0;
    end else begin
      last_valid <= pop;
      if (pop) begin
        last_slice <= choice;
        next_slice <= choice + 2'd1;
      end
    end
  end

  // slice write
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        in_valid[s] <= pop & (choice == s[1:0]);
      end
    end
  end

  // The header bus follows the skid head, which only changes on a push or a pop,
  // so it needs no load enable.
  always_ff @(posedge clk) begin
    in_hdr    <= head_hdr;
    in_l3_off <= head_l3_off;
  end

  // search request
  assign req_push  = pop;
  assign req_flow  = head_flow;
  assign req_slice = choice;
  assign req_slot  = view_slot[choice];
  assign req_key   = head_key;

  // enqueue
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
    end else if (pop) begin
      enq_valid <= 1'b1;
    end else if (enq_ready) begin
      enq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      enq_slice <= choice;
      enq_slot  <= view_slot[choice];
      enq_flow  <= head_flow;
      enq_len   <= head_len;
    end
  end

endmodule
