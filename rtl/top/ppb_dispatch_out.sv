module ppb_dispatch_out
  import ppb_pkg::*;
#(
  parameter int POP_TO_DISPATCH = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [SLICES-1:0]             dsp_next,
  input  logic                          meta_valid,
  input  logic [1:0]                    meta_slice,
  input  logic [FLOW_W-1:0]             meta_flow,
  input  logic [LEN_W-1:0]              meta_len,
  output logic                          out_room,

  input  logic [SLICES-1:0]             out_valid,
  input  logic [SLICES-1:0][HDR_W-1:0]  out_hdr,
  input  logic [SLICES-1:0][PORT_W-1:0] out_port,
  output logic [SLICES-1:0]             out_count,

  output logic                          tmd_valid,
  input  logic                          tmd_ready,
  output logic [HDR_W-1:0]              tmd_hdr,
  output logic [FLOW_W-1:0]             tmd_flow,
  output logic [LEN_W-1:0]              tmd_len,
  output logic [PORT_W-1:0]             tmd_port
);

  // A header holds its place from its pop in the ordering unit until it leaves on
  // tmd. With the tmd register as the last place, that loop is POP_TO_DISPATCH +
  // SLICE_LATENCY + 2 cycles long, so one header a cycle needs that many places.
  localparam int PLACES = POP_TO_DISPATCH + SLICE_LATENCY + 2;
  localparam int DEPTH = PLACES - 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int WORD_W = HDR_W + PORT_W + FLOW_W + LEN_W;
  localparam logic [PTR_W:0] FULL = (PTR_W+1)'(DEPTH);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);
  localparam logic [PTR_W+1:0] PLACES_HELD = (PTR_W+2)'(PLACES);
  localparam logic [PTR_W+1:0] ROOM_LIMIT = (PTR_W+2)'(PLACES - POP_TO_DISPATCH);

  // meta delay line
  logic [SLICE_LATENCY-1:0]             delay_valid;
  logic [SLICE_LATENCY-1:0][1:0]        delay_slice;
  logic [SLICE_LATENCY-1:0][FLOW_W-1:0] delay_flow;
  logic [SLICE_LATENCY-1:0][LEN_W-1:0]  delay_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[SLICE_LATENCY-2:0], meta_valid};
    end
    delay_slice <= {delay_slice[SLICE_LATENCY-2:0], meta_slice};
    delay_flow  <= {delay_flow[SLICE_LATENCY-2:0], meta_flow};
    delay_len   <= {delay_len[SLICE_LATENCY-2:0], meta_len};
  end

  // slice output select
  logic                  arrive;
  logic [1:0]            arrive_slice;
  logic [SLICES-1:0]     select;
  logic [HDR_W-1:0]      arrive_hdr;
  logic [PORT_W-1:0]     arrive_port;
  logic [WORD_W-1:0]     arrive_word;

  assign arrive = delay_valid[SLICE_LATENCY-1];
  assign arrive_slice = delay_slice[SLICE_LATENCY-1];

  always_comb begin
    arrive_hdr = '0;
    arrive_port = '0;
    for (int s = 0; s < SLICES; s++) begin
      select[s] = arrive & (arrive_slice == s[1:0]) & out_valid[s];
      arrive_hdr = arrive_hdr | (select[s] ? out_hdr[s] : '0);
      arrive_port = arrive_port | (select[s] ? out_port[s] : '0);
    end
  end

  assign arrive_word = {arrive_hdr, arrive_port, delay_flow[SLICE_LATENCY-1], delay_len[SLICE_LATENCY-1]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      out_count[s] = arrive & (arrive_slice == s[1:0]);
    end
  end

  // output fifo
  // Every arrival is written at the write pointer, also one that goes straight
  // on to the tmd register, so that the entry gates see no tmd_ready. Such an
  // entry is read in the cycle it is written and is free again at once.
  logic [PTR_W:0]      count;
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [DEPTH-1:0]    entry_clk;
  logic [WORD_W-1:0]   entry [DEPTH];
  logic                avail;

  assign avail = arrive | (count != '0);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive & (write_ptr == e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= arrive_word;
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (arrive) begin
      write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
    end
  end

  // tmd output
  // Every next state is computed from registers for both values of tmd_ready,
  // which picks one in front of the flops. It passes only its buffer tree and
  // the multiplexer.
  logic [DEPTH-1:0]  read_hot;
  logic [WORD_W-1:0] tmd_word;
  logic [WORD_W-1:0] tmd_held;
  logic [WORD_W-1:0] tmd_go;
  logic [WORD_W-1:0] tmd_stay;
  logic [WORD_W-1:0] tmd_next;
  logic [PTR_W-1:0]  read_step;
  logic [PTR_W:0]    count_go;
  logic [PTR_W:0]    count_stay;
  logic [PTR_W-1:0]  read_go;
  logic [PTR_W:0]    count_next;
  logic [PTR_W-1:0]  read_next;
  logic              valid_next;

  for (genvar e = 0; e < DEPTH; e++) begin : g_read
    assign read_hot[e] = (count != '0) & (read_ptr == e);
  end

  always_comb begin
    tmd_word = (count != '0) ? '0 : arrive_word;
    for (int e = 0; e < DEPTH; e++) begin
      tmd_word = tmd_word | (read_hot[e] ? entry[e] : '0);
    end
  end

  assign tmd_held = {tmd_hdr, tmd_port, tmd_flow, tmd_len};
  assign tmd_go = avail ? tmd_word : tmd_held;
  assign tmd_stay = tmd_valid ? tmd_held : tmd_go;

  ppb_late_select #(
    .WIDTH (WORD_W)
  ) u_word_select (
    .select    (tmd_ready),
    .data_one  (tmd_go),
    .data_zero (tmd_stay),
    .data_out  (tmd_next)
  );

  always_ff @(posedge clk) begin
    {tmd_hdr, tmd_port, tmd_flow, tmd_len} <= tmd_next;
  end

  // valid, count and read pointer
  assign read_step = (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
  assign count_stay = count + (PTR_W+1)'(arrive);
  assign count_go = count_stay - (PTR_W+1)'(avail);
  assign read_go = avail ? read_step : read_ptr;

  ppb_late_select #(
    .WIDTH (PTR_W + PTR_W + 2)
  ) u_state_select (
    .select    (tmd_ready),
    .data_one  ({avail, count_go, read_go}),
    .data_zero (tmd_valid ? {1'b1, count_stay, read_ptr} : {avail, count_go, read_go}),
    .data_out  ({valid_next, count_next, read_next})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tmd_valid <= 1'b0;
      count     <= '0;
      read_ptr  <= '0;
    end else begin
      tmd_valid <= valid_next;
      count     <= count_next;
      read_ptr  <= read_next;
    end
  end

  // reservations
  // The ordering unit's pops are not seen here, so a header is counted from its
  // dsp_next, and room is left for the POP_TO_DISPATCH - 1 pops that may not
  // have shown yet plus the pop of this cycle. Both counts and both room tests
  // are formed ahead of tmd_ready, which only picks one of them.
  logic [PTR_W+1:0] held_stay;
  logic [PTR_W+1:0] held_leave;
  logic [PTR_W+1:0] held;
  logic [PTR_W+1:0] held_next;
  logic             room_next;

  assign held_stay = held + (PTR_W+2)'(|dsp_next);
  assign held_leave = held_stay - (PTR_W+2)'(tmd_valid);

  ppb_late_select #(
    .WIDTH (PTR_W + 3)
  ) u_held_select (
    .select    (tmd_ready),
    .data_one  ({held_leave, held_leave <= ROOM_LIMIT}),
    .data_zero ({held_stay, held_stay <= ROOM_LIMIT}),
    .data_out  ({held_next, room_next})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= '0;
      out_room <= 1'b0;
    end else begin
      held     <= held_next;
      out_room <= room_next;
    end
  end

  // output checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(arrive && count == FULL && tmd_valid && !tmd_ready))
        else $error("output fifo overflow");
      assert (!(arrive && !out_valid[arrive_slice]))
        else $error("slice %0d gave no header in its dispatch slot", arrive_slice);
      assert ((out_valid & ~select) == '0)
        else $error("slice output without a dispatch");
      assert (held <= PLACES_HELD)
        else $error("more headers in flight than output places");
    end
  end

endmodule
