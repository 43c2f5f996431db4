module ppb_ring_station
  import ppb_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                core_rst_ring,
  input  logic                scan_en,

  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  input  logic                clk,
  input  logic                core_rst,
  input  logic [SLICES-1:0]   count_in,
  input  logic [SLICES-1:0]   count_out,
  output logic [SLICES-1:0]   slice_en_clk,
  output logic [1:0]          iso_clk,
  output logic [1:0]          slice_rst_clk
);

  localparam logic [31:0] RING_ID = 32'h5050_4201;
  localparam logic [7:0]  CTRL_RESET = 8'hF3;
  localparam logic [7:0]  CTRL_CORE_RESET = 8'hF0;

  localparam logic [7:0] ADDR_RING_ID      = 8'h00;
  localparam logic [7:0] ADDR_SLICE_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HDR_IN       = 8'h10;
  localparam logic [7:0] ADDR_HDR_OUT      = 8'h14;
  localparam logic [7:0] ADDR_PARKED       = 8'h18;

  // frame fields
  logic              frame_write;
  logic              frame_answered;
  logic [5:0]        frame_hop;
  logic [7:0]        frame_addr;
  logic [31:0]       frame_data;
  logic              access;

  assign {frame_write, frame_answered, frame_hop, frame_addr, frame_data} = ring_in_data;
  assign access = ring_in_valid & ~ring_rst & ~frame_answered & (frame_hop == '0);

  // power control
  // SLICE_CTRL is reset only when the core reset is also asserted, so a ring
  // reset alone leaves every clamp and slice reset as it was.
  logic       por;
  logic [7:0] slice_ctrl;

  assign por = ring_rst & core_rst_ring;

  always_ff @(posedge ring_clk) begin
    if (por) begin
      slice_ctrl <= CTRL_RESET;
    end else if (access & frame_write & (frame_addr == ADDR_SLICE_CTRL)) begin
      slice_ctrl <= frame_data[7:0];
    end
  end

  // clk-side copies
  logic [7:0] ctrl_clk;

  ppb_sync #(
    .WIDTH       (8),
    .RESET_VALUE (CTRL_CORE_RESET)
  ) u_ctrl_sync (
    .clk      (clk),
    .rst      (core_rst),
    .async_in (slice_ctrl),
    .sync_out (ctrl_clk)
  );

  assign slice_en_clk  = ctrl_clk[3:0];
  assign iso_clk       = ctrl_clk[5:4];
  assign slice_rst_clk = ctrl_clk[7:6];

  // counters and status copies
  // The clk copies of the controls travel in the counter snapshot, so SLICE_STATUS[7:0] is one clk cycle's
  // value and keeps the last snapshot through a core reset instead of the copies' reset value.
  logic [SLICES-1:0][31:0] hdr_in_copy;
  logic [SLICES-1:0][31:0] hdr_out_copy;
  logic [SLICES-1:0][8:0]  parked_copy;
  logic [7:0]              ctrl_copy;
  logic                    copy_valid;
  logic                    core_rst_seen;

  ppb_ring_counters u_counters (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .count_in     (count_in),
    .count_out    (count_out),
    .slice_clear  ({slice_rst_clk, 2'b00}),
    .ctrl         (ctrl_clk),
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .hdr_in_copy  (hdr_in_copy),
    .hdr_out_copy (hdr_out_copy),
    .parked_copy  (parked_copy),
    .ctrl_copy    (ctrl_copy),
    .copy_valid   (copy_valid)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_rst_seen <= 1'b0;
    end else begin
      core_rst_seen <= core_rst_ring;
    end
  end

  // register read
  logic [31:0] read_data;
  logic [1:0]  read_slice;

  assign read_slice = frame_addr[1:0];

  always_comb begin
    read_data = '0;
    case (frame_addr & 8'hFC)
      ADDR_HDR_IN:  read_data = copy_valid ? hdr_in_copy[read_slice] : '0;
      ADDR_HDR_OUT: read_data = copy_valid ? hdr_out_copy[read_slice] : '0;
      ADDR_PARKED:  read_data = copy_valid ? 32'(parked_copy[read_slice]) : '0;
      default: begin
        case (frame_addr)
          ADDR_RING_ID:      read_data = RING_ID;
          ADDR_SLICE_CTRL:   read_data = 32'(slice_ctrl);
          ADDR_SLICE_STATUS: read_data = 32'({core_rst_seen, copy_valid ? ctrl_copy : 8'h00});
          default:           read_data = '0;
        endcase
      end
    endcase
  end

  // frame out
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_answered) begin
      ring_out_data <= ring_in_data;
    end else if (frame_hop != '0) begin
      ring_out_data <= {frame_write, frame_answered, frame_hop - 6'd1, frame_addr, frame_data};
    end else begin
      ring_out_data <= {frame_write, 1'b1, frame_hop, frame_addr, frame_write ? frame_data : read_data};
    end
  end

endmodule
