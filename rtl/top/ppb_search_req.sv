module ppb_search_req
  import ppb_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    por,
  input  logic                    scan_en,

  input  logic                    req_push,
  input  logic [FLOW_W-1:0]       req_flow,
  input  logic [1:0]              req_slice,
  input  logic [SLOT_W-1:0]       req_slot,
  input  logic [KEY_W-1:0]        req_key,
  output logic                    req_room,

  output logic                    srq_valid,
  input  logic                    srq_ready,
  output logic [SEARCH_TAG_W-1:0] srq_tag,
  output logic [KEY_W-1:0]        srq_key,

  output logic                    quiet,
  output logic                    epoch
);

  localparam int ENTRY_W = FLOW_W + 2 + SLOT_W + KEY_W;
  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [PTR_W:0] FULL = (PTR_W+1)'(DEPTH);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  // epoch
  logic rst_delayed;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  always_ff @(posedge clk) begin
    if (por) begin
      epoch <= 1'b0;
    end else if (rst_delayed & ~rst) begin
      epoch <= ~epoch;
    end
  end

  // quiet period
  // quiet is 1 in the first QUIET_CYCLES cycles after the reset releases, and
  // send_open rises one cycle ahead of its end because srq_valid is a register.
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);
  localparam logic [QUIET_W-1:0] QUIET_END = QUIET_W'(QUIET_CYCLES);
  localparam logic [QUIET_W-1:0] OPEN_AT = QUIET_W'(QUIET_CYCLES - 2);

  logic [QUIET_W-1:0] quiet_count;
  logic               send_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
      send_open   <= 1'b0;
    end else begin
      if (quiet) begin
        quiet_count <= quiet_count + 1'b1;
      end
      send_open <= quiet_count >= OPEN_AT;
    end
  end

  assign quiet = quiet_count != QUIET_END;

  // request queue
  logic [PTR_W:0]     count;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [DEPTH-1:0]   entry_clk;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   read_hot;
  logic [ENTRY_W-1:0] head;

  // The entry at the write pointer is loaded in every cycle in which the
  // queue has room, since it is free then, and req_push only moves the
  // pointer. The push settles late in the ingress pop.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_room & (write_ptr == e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [ENTRY_W-1:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {req_flow, req_slice, req_slot, req_key};
    end

    assign entry[e] = word;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_read
    assign read_hot[e] = read_ptr == e;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (read_hot[e] ? entry[e] : '0);
    end
  end
  assign req_room = count != FULL;

  // request output
  // Every next state is computed from registers for both values of srq_ready,
  // which picks one in front of the flops. It passes only its buffer tree and
  // the multiplexer.
  localparam int OUT_W = SEARCH_TAG_W + KEY_W;

  logic             avail;
  logic [OUT_W-1:0] srq_held;
  logic [OUT_W-1:0] srq_go;
  logic [OUT_W-1:0] srq_stay;
  logic [OUT_W-1:0] srq_next;
  logic [PTR_W-1:0] read_step;
  logic [PTR_W:0]   count_stay;
  logic [PTR_W:0]   count_go;
  logic [PTR_W-1:0] read_go;
  logic [PTR_W:0]   count_next;
  logic [PTR_W-1:0] read_next;
  logic             valid_next;

  assign avail = send_open & (count != '0);

  assign srq_held = {srq_tag, srq_key};
  assign srq_go = avail ? {epoch, head[ENTRY_W-1 -: FLOW_W + 2 + SLOT_W], head[KEY_W-1:0]} : srq_held;
  assign srq_stay = srq_valid ? srq_held : srq_go;

  ppb_late_select #(
    .WIDTH (OUT_W)
  ) u_word_select (
    .select    (srq_ready),
    .data_one  (srq_go),
    .data_zero (srq_stay),
    .data_out  (srq_next)
  );

  always_ff @(posedge clk) begin
    {srq_tag, srq_key} <= srq_next;
  end

  // valid, count and pointers
  assign read_step = (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
  assign count_stay = count + (PTR_W+1)'(req_push);
  assign count_go = count_stay - (PTR_W+1)'(avail);
  assign read_go = avail ? read_step : read_ptr;

  ppb_late_select #(
    .WIDTH (PTR_W + PTR_W + 2)
  ) u_state_select (
    .select    (srq_ready),
    .data_one  ({avail, count_go, read_go}),
    .data_zero (srq_valid ? {1'b1, count_stay, read_ptr} : {avail, count_go, read_go}),
    .data_out  ({valid_next, count_next, read_next})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      srq_valid <= 1'b0;
      count     <= '0;
      read_ptr  <= '0;
    end else begin
      srq_valid <= valid_next;
      count     <= count_next;
      read_ptr  <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (req_push) begin
      write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
    end
  end

  // queue checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(req_push && count == FULL))
        else $error("request queue overflow");
    end
  end

endmodule
