module ppb_ring_counters
  import ppb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [SLICES-1:0]        count_in,
  input  logic [SLICES-1:0]        count_out,
  input  logic [SLICES-1:0]        slice_clear,
  input  logic [7:0]               ctrl,

  input  logic                     ring_clk,
  input  logic                     ring_rst,
  output logic [SLICES-1:0][31:0]  hdr_in_copy,
  output logic [SLICES-1:0][31:0]  hdr_out_copy,
  output logic [SLICES-1:0][8:0]   parked_copy,
  output logic [7:0]               ctrl_copy,
  output logic                     copy_valid
);

  localparam int SNAP_W = SLICES * (32 + 32 + 9) + 8;

  // counters
  // The count pulses are registered first, because the output pulses come from the far slices and the
  // counters are read only through the snapshot, where one cycle more is not seen.
  logic [SLICES-1:0]       in_pulse;
  logic [SLICES-1:0]       out_pulse;
  logic [SLICES-1:0][31:0] hdr_in;
  logic [SLICES-1:0][31:0] hdr_out;
  logic [SLICES-1:0][8:0]  parked;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pulse  <= '0;
      out_pulse <= '0;
    end else begin
      in_pulse  <= count_in;
      out_pulse <= count_out;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst) begin
        hdr_in[s]  <= '0;
        hdr_out[s] <= '0;
      end else begin
        hdr_in[s]  <= hdr_in[s] + 32'(in_pulse[s]);
        hdr_out[s] <= hdr_out[s] + 32'(out_pulse[s]);
      end
      if (rst | slice_clear[s]) begin
        parked[s] <= '0;
      end else begin
        parked[s] <= parked[s] + 9'(in_pulse[s]) - 9'(out_pulse[s]);
      end
    end
  end

  // snapshot, clk side
  logic              request;
  logic              request_sync;
  logic              acknowledge;
  logic              capture;
  logic              snap_clk;
  logic [SNAP_W-1:0] snapshot;

  ppb_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  ppb_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  // After a core reset ctrl leaves its reset value at the edge that releases request_sync, one edge before the
  // first capture, so no snapshot holds the reset value.
  always_ff @(posedge snap_clk) begin
    snapshot <= {hdr_in, hdr_out, parked, ctrl};
  end

  // snapshot, ring side
  // The request toggles again as soon as the copy is taken, so the copies are
  // refreshed every few ring cycles without any read asking for it.
  logic acknowledge_sync;
  logic running;
  logic settled;
  logic take;
  logic copy_clk;

  ppb_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign settled = acknowledge_sync == request;
  assign take = running & settled;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      running <= 1'b0;
    end else if (settled) begin
      request <= ~request;
      running <= 1'b1;
    end
  end

  // The copies hold no reset. copy_valid stays low from a ring reset until the
  // next copy is taken, and the register read returns zero while it is low.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_valid <= 1'b0;
    end else if (take) begin
      copy_valid <= 1'b1;
    end
  end

  ppb_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    {hdr_in_copy, hdr_out_copy, parked_copy, ctrl_copy} <= snapshot;
  end

endmodule
