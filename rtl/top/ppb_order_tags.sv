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

  input  logic [TAG_W-1:0]  e1_head,
  input  logic              e2_head_valid,
  input  logic [TAG_W-1:0]  e2_head,
  output logic              e2_head_done
);

  // bits in rows of 16 slots
  localparam int COLUMNS = 16;
  localparam int ROWS = (CONTEXTS + COLUMNS - 1) / COLUMNS;

  logic [COLUMNS-1:0] done [SLICES][ROWS];
  logic [COLUMNS-1:0] waiting [SLICES][ROWS];
  logic [255:0]       done_view [SLICES];

  logic                clear_head;
  logic                wait_next;
  logic                wait_enq;
  logic [SLICES-1:0]   kill;

  logic [COLUMNS-1:0]  rsp_column;
  logic [COLUMNS-1:0]  head_column;
  logic [COLUMNS-1:0]  next_column;
  logic [COLUMNS-1:0]  enq_column;
  logic [COLUMNS-1:0]  look_column;
  logic [ROWS-1:0]     rsp_row [SLICES];
  logic [ROWS-1:0]     head_row [SLICES];
  logic [ROWS-1:0]     next_row [SLICES];
  logic [ROWS-1:0]     enq_row [SLICES];
  logic [ROWS-1:0]     look_row [SLICES];

  logic [COLUMNS-1:0]  next_line;
  logic [COLUMNS-1:0]  enq_line;
  logic [COLUMNS-1:0]  rsp_line;
  logic                e1_head_done;
  logic                e2_done_early;

  // flat view for the checks
  for (genvar s = 0; s < SLICES; s++) begin : g_view
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign done_view[s][r*COLUMNS +: COLUMNS] = done[s][r];
    end
    if (ROWS * COLUMNS < 256) begin : g_pad
      assign done_view[s][255:ROWS*COLUMNS] = '0;
    end
  end

  // row and column decoders, shared by reads and writes
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign rsp_column[c]  = rsp_tag[3:0] == 4'(c);
    assign head_column[c] = a3_head[3:0] == 4'(c);
    assign next_column[c] = a3_next[3:0] == 4'(c);
    assign enq_column[c]  = e2_head[3:0] == 4'(c);
    assign look_column[c] = e1_head[3:0] == 4'(c);
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_decode
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign rsp_row[s][r]  = rsp_tag[9:4] == 6'(s * 16 + r);
      assign head_row[s][r] = a3_head[9:4] == 6'(s * 16 + r);
      assign next_row[s][r] = a3_next[9:4] == 6'(s * 16 + r);
      assign enq_row[s][r]  = e2_head[9:4] == 6'(s * 16 + r);
      assign look_row[s][r] = e1_head[9:4] == 6'(s * 16 + r);
    end
  end

  // reads, a row first and then its column
  always_comb begin
    next_line = '0;
    enq_line  = '0;
    rsp_line  = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        next_line = next_line | (next_row[s][r] ? done[s][r] : '0);
        enq_line  = enq_line | (look_row[s][r] ? done[s][r] : '0);
        rsp_line  = rsp_line | (rsp_row[s][r] ? waiting[s][r] : '0);
      end
    end
  end

  assign a3_next_done = |(next_line & next_column) || (rsp_valid && rsp_tag == a3_next);
  // The done bit of an enqueued tag is read in E1 and registered, so that E2 only adds the response of its own
  // cycle. A done bit set in E1 is the registered compare, and nothing clears the bit of a tag being enqueued.
  assign e1_head_done = |(enq_line & look_column) || (rsp_valid && rsp_tag == e1_head);

  always_ff @(posedge clk) begin
    e2_done_early <= e1_head_done;
  end

  assign e2_head_done = e2_done_early || (rsp_valid && rsp_tag == e2_head);
  assign rsp_wake     = rsp_valid && |(rsp_line & rsp_column);

  assign clear_head = a3_valid;
  assign wait_next  = a3_valid && a3_successor && !a3_next_done;
  assign wait_enq   = e2_head_valid && !e2_head_done;

  // A waiting bit is never set for the tag of a same-cycle response, because
  // wait_next and wait_enq exclude it. The response therefore only clears.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic               set_done_slice;
    logic               clear_done_slice;
    logic               clear_wait_slice;
    logic               set_next_slice;
    logic               set_enq_slice;
    logic [COLUMNS-1:0] clear_done_column;
    logic [COLUMNS-1:0] clear_wait_column;

    assign kill[s] = rst || slice_clear[s];

    assign set_done_slice    = rsp_valid && !kill[s];
    assign clear_done_slice  = clear_head && !kill[s];
    assign clear_wait_slice  = rsp_valid && !kill[s];
    assign set_next_slice    = wait_next && !kill[s];
    assign set_enq_slice     = wait_enq && !kill[s];
    assign clear_done_column = head_column | {COLUMNS{kill[s]}};
    assign clear_wait_column = rsp_column | {COLUMNS{kill[s]}};

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic               set_done;
      logic               clear_done;
      logic               clear_wait;
      logic               set_next;
      logic               set_enq;
      logic [COLUMNS-1:0] done_next;
      logic [COLUMNS-1:0] waiting_next;

      assign set_done   = set_done_slice && rsp_row[s][r];
      assign clear_done = (clear_done_slice && head_row[s][r]) || kill[s];
      assign clear_wait = (clear_wait_slice && rsp_row[s][r]) || kill[s];
      assign set_next   = set_next_slice && next_row[s][r];
      assign set_enq    = set_enq_slice && enq_row[s][r];

      for (genvar c = 0; c < COLUMNS; c++) begin : g_bit
        if (r * COLUMNS + c < CONTEXTS) begin : g_used
          assign done_next[c]    = (set_done && rsp_column[c])
                                 || (done[s][r][c] && !(clear_done && clear_done_column[c]));
          assign waiting_next[c] = (set_next && next_column[c])
                                 || (set_enq && enq_column[c])
                                 || (waiting[s][r][c] && !(clear_wait && clear_wait_column[c]));
        end else begin : g_unused
          assign done_next[c]    = 1'b0;
          assign waiting_next[c] = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        done[s][r]    <= done_next;
        waiting[s][r] <= waiting_next;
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
