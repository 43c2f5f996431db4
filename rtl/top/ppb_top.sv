module ppb_top
  import ppb_pkg::*;
#(
  parameter int CONTEXTS = ppb_pkg::CONTEXTS_DEFAULT
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic                    prs_valid,
  output logic                    prs_ready,
  input  logic [HDR_W-1:0]        prs_hdr,
  input  logic [KEY_W-1:0]        prs_key,
  input  logic [FLOW_W-1:0]       prs_flow,
  input  logic [LEN_W-1:0]        prs_len,
  input  logic [OFF_W-1:0]        prs_l3_off,

  output logic                    srq_valid,
  input  logic                    srq_ready,
  output logic [SEARCH_TAG_W-1:0] srq_tag,
  output logic [KEY_W-1:0]        srq_key,

  input  logic                    srs_valid,
  input  logic [SEARCH_TAG_W-1:0] srs_tag,
  input  logic [ACTION_W-1:0]     srs_action,
  output logic                    srs_credit,

  output logic                    tmd_valid,
  input  logic                    tmd_ready,
  output logic [HDR_W-1:0]        tmd_hdr,
  output logic [FLOW_W-1:0]       tmd_flow,
  output logic [LEN_W-1:0]        tmd_len,
  output logic [PORT_W-1:0]       tmd_port,

  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,

  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]       scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;
  logic core_rst_ring;
  logic ring_rst_core;
  logic por_core;

  ppb_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (core_rst)
  );

  ppb_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst    (ring_rst)
  );

  ppb_reset_sync u_core_reset_ring_sync (
    .clk    (ring_clk),
    .arst_n (rst_n),
    .rst    (core_rst_ring)
  );

  ppb_reset_sync u_ring_reset_core_sync (
    .clk    (clk),
    .arst_n (ring_rst_n),
    .rst    (ring_rst_core)
  );

  assign por_core = core_rst & ring_rst_core;

  // handshake outputs
  // The reset synchronizers assert at once, so these outputs fall with the raw
  // reset instead of at the next edge and no transfer is taken in reset.
  logic prs_ready_reg;
  logic srq_valid_reg;
  logic srs_credit_reg;
  logic tmd_valid_reg;
  logic ring_out_valid_reg;

  assign prs_ready      = prs_ready_reg & ~core_rst;
  assign srq_valid      = srq_valid_reg & ~core_rst;
  assign srs_credit     = srs_credit_reg & ~core_rst;
  assign tmd_valid      = tmd_valid_reg & ~core_rst;
  assign ring_out_valid = ring_out_valid_reg & ~ring_rst;

  // ring station and power control
  logic [SLICES-1:0] slice_en_clk;
  logic [1:0]        iso_clk;
  logic [1:0]        slice_rst_clk;
  logic [SLICES-1:0] count_in;
  logic [SLICES-1:0] count_out;

  ppb_ring_station u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_reg),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst       (core_rst),
    .count_in       (count_in),
    .count_out      (count_out),
    .slice_en_clk   (slice_en_clk),
    .iso_clk        (iso_clk),
    .slice_rst_clk  (slice_rst_clk)
  );

  // slice resets
  // Each slice reset comes from its own flop, one cycle behind the core reset,
  // so the slices see it straight from a register across the channel. The
  // flops clear at once with rst_n, so no slice runs on its power-up state
  // before the core reset reaches it, and they are left off the scan chains.
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n[0] <= ~core_rst;
      slice_rst_n[1] <= ~core_rst;
      slice_rst_n[2] <= ~(core_rst | slice_rst_clk[0]);
      slice_rst_n[3] <= ~(core_rst | slice_rst_clk[1]);
    end
  end

  // slice buses
  logic [SLICES-1:0]                   in_valid;
  logic [HDR_W-1:0]                    in_hdr;
  logic [OFF_W-1:0]                    in_l3_off;
  logic [SLICES-1:0]                   rsp_valid;
  logic [SLOT_W-1:0]                   rsp_slot;
  logic [ACTION_W-1:0]                 rsp_action;
  logic [SLICES-1:0]                   dsp_valid;
  logic [SLOT_W-1:0]                   dsp_slot;

  logic [SLICES-1:0]                   slice_free_valid;
  logic [SLICES-1:0][SLOT_W-1:0]       slice_free_slot;
  logic [SLICES-1:0]                   slice_out_valid;
  logic [SLICES-1:0][HDR_W-1:0]        slice_out_hdr;
  logic [SLICES-1:0][PORT_W-1:0]       slice_out_port;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  logic [SLICES-1:0]                   free_valid;
  logic [SLICES-1:0][SLOT_W-1:0]       free_slot;
  logic [SLICES-1:0]                   out_valid;
  logic [SLICES-1:0][HDR_W-1:0]        out_hdr;
  logic [SLICES-1:0][PORT_W-1:0]       out_port;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] scan_out_slice;

  // slices
  ppb_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .in_valid   (in_valid[0]),
    .in_hdr     (in_hdr),
    .in_l3_off  (in_l3_off),
    .free_valid (slice_free_valid[0]),
    .free_slot  (slice_free_slot[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_slot   (rsp_slot),
    .rsp_action (rsp_action),
    .dsp_valid  (dsp_valid[0]),
    .dsp_slot   (dsp_slot),
    .out_valid  (slice_out_valid[0]),
    .out_hdr    (slice_out_hdr[0]),
    .out_port   (slice_out_port[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[0])
  );

  ppb_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .in_valid   (in_valid[1]),
    .in_hdr     (in_hdr),
    .in_l3_off  (in_l3_off),
    .free_valid (slice_free_valid[1]),
    .free_slot  (slice_free_slot[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_slot   (rsp_slot),
    .rsp_action (rsp_action),
    .dsp_valid  (dsp_valid[1]),
    .dsp_slot   (dsp_slot),
    .out_valid  (slice_out_valid[1]),
    .out_hdr    (slice_out_hdr[1]),
    .out_port   (slice_out_port[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[1])
  );

  ppb_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .in_valid   (in_valid[2]),
    .in_hdr     (in_hdr),
    .in_l3_off  (in_l3_off),
    .free_valid (slice_free_valid[2]),
    .free_slot  (slice_free_slot[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_slot   (rsp_slot),
    .rsp_action (rsp_action),
    .dsp_valid  (dsp_valid[2]),
    .dsp_slot   (dsp_slot),
    .out_valid  (slice_out_valid[2]),
    .out_hdr    (slice_out_hdr[2]),
    .out_port   (slice_out_port[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[2])
  );

  ppb_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .in_valid   (in_valid[3]),
    .in_hdr     (in_hdr),
    .in_l3_off  (in_l3_off),
    .free_valid (slice_free_valid[3]),
    .free_slot  (slice_free_slot[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_slot   (rsp_slot),
    .rsp_action (rsp_action),
    .dsp_valid  (dsp_valid[3]),
    .dsp_slot   (dsp_slot),
    .out_valid  (slice_out_valid[3]),
    .out_hdr    (slice_out_hdr[3]),
    .out_port   (slice_out_port[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[3])
  );

  // always-on slices
  for (genvar s = 0; s < 2; s++) begin : g_direct
    assign free_valid[s]     = slice_free_valid[s];
    assign free_slot[s]      = slice_free_slot[s];
    assign out_valid[s]      = slice_out_valid[s];
    assign out_hdr[s]        = slice_out_hdr[s];
    assign out_port[s]       = slice_out_port[s];
    assign scan_out_slice[s] = slice_scan_out[s];
  end

  // clamps of the switched slices
  localparam int CLAMP_W = 1 + SLOT_W + 1 + HDR_W + PORT_W + SLICE_CHAINS;

  ppb_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp2 (
    .clk      (clk),
    .arst_n   (rst_n),
    .rst      (core_rst),
    .isolate  (iso_clk[0]),
    .scan_en  (scan_en),
    .data_in  ({slice_free_valid[2], slice_free_slot[2], slice_out_valid[2],
                slice_out_hdr[2], slice_out_port[2], slice_scan_out[2]}),
    .data_out ({free_valid[2], free_slot[2], out_valid[2],
                out_hdr[2], out_port[2], scan_out_slice[2]})
  );

  ppb_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp3 (
    .clk      (clk),
    .arst_n   (rst_n),
    .rst      (core_rst),
    .isolate  (iso_clk[1]),
    .scan_en  (scan_en),
    .data_in  ({slice_free_valid[3], slice_free_slot[3], slice_out_valid[3],
                slice_out_hdr[3], slice_out_port[3], slice_scan_out[3]}),
    .data_out ({free_valid[3], free_slot[3], out_valid[3],
                out_hdr[3], out_port[3], scan_out_slice[3]})
  );

  // scan outputs
  // Top chains are stitched after synthesis, so their outputs are tied low here.
  assign scan_out = {{(SCAN_W - SLICES * SLICE_CHAINS){1'b0}}, scan_out_slice};

  // ingress
  logic                req_room;
  logic                req_push;
  logic [FLOW_W-1:0]   req_flow;
  logic [1:0]          req_slice;
  logic [SLOT_W-1:0]   req_slot;
  logic [KEY_W-1:0]    req_key;

  logic                enq_valid;
  logic                enq_ready;
  logic [1:0]          enq_slice;
  logic [SLOT_W-1:0]   enq_slot;
  logic [FLOW_W-1:0]   enq_flow;
  logic [LEN_W-1:0]    enq_len;

  ppb_ingress u_ingress (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .prs_valid  (prs_valid),
    .prs_ready  (prs_ready_reg),
    .prs_hdr    (prs_hdr),
    .prs_key    (prs_key),
    .prs_flow   (prs_flow),
    .prs_len    (prs_len),
    .prs_l3_off (prs_l3_off),
    .slice_en   (slice_en_clk),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .in_valid   (in_valid),
    .in_hdr     (in_hdr),
    .in_l3_off  (in_l3_off),
    .req_room   (req_room),
    .req_push   (req_push),
    .req_flow   (req_flow),
    .req_slice  (req_slice),
    .req_slot   (req_slot),
    .req_key    (req_key),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_slice  (enq_slice),
    .enq_slot   (enq_slot),
    .enq_flow   (enq_flow),
    .enq_len    (enq_len)
  );

  assign count_in = in_valid;

  // search request
  logic quiet;
  logic epoch;

  ppb_search_req u_search_req (
    .clk       (clk),
    .rst       (core_rst),
    .por       (por_core),
    .scan_en   (scan_en),
    .req_push  (req_push),
    .req_flow  (req_flow),
    .req_slice (req_slice),
    .req_slot  (req_slot),
    .req_key   (req_key),
    .req_room  (req_room),
    .srq_valid (srq_valid_reg),
    .srq_ready (srq_ready),
    .srq_tag   (srq_tag),
    .srq_key   (srq_key),
    .quiet     (quiet),
    .epoch     (epoch)
  );

  // search response
  logic [SLICES-1:0] dsp_next;
  logic [SLICES-1:0] slice_off;
  logic              done_valid;
  logic [1:0]        done_slice;
  logic [SLOT_W-1:0] done_slot;
  logic [FLOW_W-1:0] done_flow;

  assign slice_off = {iso_clk | slice_rst_clk, 2'b00};

  ppb_search_rsp u_search_rsp (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .srs_valid  (srs_valid),
    .srs_tag    (srs_tag),
    .srs_action (srs_action),
    .srs_credit (srs_credit_reg),
    .epoch      (epoch),
    .quiet      (quiet),
    .slice_off  (slice_off),
    .dsp_next   (dsp_next),
    .rsp_valid  (rsp_valid),
    .rsp_slot   (rsp_slot),
    .rsp_action (rsp_action),
    .done_valid (done_valid),
    .done_slice (done_slice),
    .done_slot  (done_slot),
    .done_flow  (done_flow)
  );

  // ordering
  logic              meta_valid;
  logic [1:0]        meta_slice;
  logic [FLOW_W-1:0] meta_flow;
  logic [LEN_W-1:0]  meta_len;
  logic              out_room;

  ppb_order #(
    .CONTEXTS (CONTEXTS)
  ) u_order (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_slice   (enq_slice),
    .enq_slot    (enq_slot),
    .enq_flow    (enq_flow),
    .enq_len     (enq_len),
    .done_valid  (done_valid),
    .done_slice  (done_slice),
    .done_slot   (done_slot),
    .done_flow   (done_flow),
    .dsp_valid   (dsp_valid),
    .dsp_slot    (dsp_slot),
    .dsp_next    (dsp_next),
    .meta_valid  (meta_valid),
    .meta_slice  (meta_slice),
    .meta_flow   (meta_flow),
    .meta_len    (meta_len),
    .out_room    (out_room),
    .slice_clear ({slice_rst_clk, 2'b00})
  );

  // dispatch output
  ppb_dispatch_out u_dispatch_out (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .dsp_next   (dsp_next),
    .meta_valid (meta_valid),
    .meta_slice (meta_slice),
    .meta_flow  (meta_flow),
    .meta_len   (meta_len),
    .out_room   (out_room),
    .out_valid  (out_valid),
    .out_hdr    (out_hdr),
    .out_port   (out_port),
    .out_count  (count_out),
    .tmd_valid  (tmd_valid_reg),
    .tmd_ready  (tmd_ready),
    .tmd_hdr    (tmd_hdr),
    .tmd_flow   (tmd_flow),
    .tmd_len    (tmd_len),
    .tmd_port   (tmd_port)
  );

  // slice port checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert ((rsp_valid & dsp_valid) == '0)
        else $error("action write and dispatch to one slice in one cycle");
    end
  end

endmodule
