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
  logic               load;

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

  // The output register has no clock gate and holds through its multiplexer,
  // so that srq_ready reaches only that select, the valid flop and the
  // pointers.
  logic avail;
  logic stall;

  assign avail = send_open & (count != '0);
  assign stall = srq_valid & ~srq_ready;
  assign load = avail & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count <= count + (PTR_W+1)'(req_push) - (PTR_W+1)'(load);
      if (req_push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // request output
  always_ff @(posedge clk) begin
    if (rst) begin
      srq_valid <= 1'b0;
    end else begin
      srq_valid <= avail | stall;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      srq_tag <= {epoch, head[ENTRY_W-1 -: FLOW_W + 2 + SLOT_W]};
      srq_key <= head[KEY_W-1:0];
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
