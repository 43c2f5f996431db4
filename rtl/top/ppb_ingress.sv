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
  // An entry is written in every cycle in which prs_ready is 1, whether a
  // header is presented or not, so that prs_valid reaches only the count and
  // the write pointer. The entry at the write pointer is free whenever
  // prs_ready is 1.
  logic [1:0]              skid_count;
  logic                    write_ptr;
  logic                    read_ptr;
  logic [1:0]              entry_clk;
  logic [ENTRY_W-1:0]      entry [2];
  logic [1:0][FLOW_W-1:0]  entry_flow;
  logic [ENTRY_W-1:0]      head_word;
  logic                    push;
  logic                    pop;
  logic [1:0]              count_next;

  assign push = prs_valid & prs_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (prs_ready & (write_ptr == e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [ENTRY_W-1:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {prs_hdr, prs_key, prs_flow, prs_len, prs_l3_off};
    end

    assign entry[e] = word;
    assign entry_flow[e] = word[LEN_W + OFF_W +: FLOW_W];
  end

  assign head_word = read_ptr ? entry[1] : entry[0];
  assign count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      prs_ready  <= 1'b0;
    end else begin
      skid_count <= count_next;
      write_ptr  <= write_ptr ^ push;
      read_ptr   <= read_ptr ^ pop;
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
  // Each entry is compared on its own and the read pointer picks the result,
  // to keep the entry select out of the pop path.
  logic [1:0]              sent_valid;
  logic [1:0][FLOW_W-1:0]  sent_flow;
  logic [1:0]              entry_hold;
  logic                    flow_hold;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_hold[e] = (enq_valid & (enq_flow == entry_flow[e]))
                    | (sent_valid[0] & (sent_flow[0] == entry_flow[e]))
                    | (sent_valid[1] & (sent_flow[1] == entry_flow[e]));
    end
  end

  assign flow_hold = entry_hold[read_ptr];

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

  // The header bus follows the skid head without a load enable, because the
  // slice takes it only with in_valid.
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
