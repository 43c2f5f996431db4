module ppb_slice #(
  parameter int CONTEXTS = ppb_pkg::CONTEXTS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_hdr,
  input  logic [4:0]   in_l3_off,
  output logic         free_valid,
  output logic [7:0]   free_slot,
  input  logic         rsp_valid,
  input  logic [7:0]   rsp_slot,
  input  logic [63:0]  rsp_action,
  input  logic         dsp_valid,
  input  logic [7:0]   dsp_slot,
  output logic         out_valid,
  output logic [255:0] out_hdr,
  output logic [3:0]   out_port,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // input registers
  logic         write_valid;
  logic         write_clk;
  logic [255:0] write_hdr;
  logic [4:0]   write_l3_off;
  logic         response_valid;
  logic         response_clk;
  logic [7:0]   response_slot;
  logic [63:0]  response_action;
  logic         lookup_valid;
  logic [7:0]   lookup_slot;

  // action write, aligned with the dispatch read
  logic         action_valid;
  logic         action_clk;
  logic [7:0]   action_slot;
  logic [63:0]  action_data;

  // read and fetch stages
  logic         read_valid;
  logic [7:0]   read_slot;
  logic [4:0]   read_l3_off;
  logic         fetch_valid;
  logic [3:0]   fetch_bank;
  logic [4:0]   fetch_l3_off;
  logic [63:0]  fetch_action;
  wire  [3:0][255:0] bank_hdr;
  logic [255:0] fetch_hdr;

  // load stage, the rewrite input
  logic         load_valid;
  logic         load_clk;
  logic [255:0] load_hdr;
  logic [4:0]   load_l3_off;
  logic [63:0]  load_action;

  wire  [3:0]   bank_room;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      response_valid <= 1'b0;
      lookup_valid <= 1'b0;
      action_valid <= 1'b0;
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
      response_valid <= rsp_valid;
      lookup_valid <= dsp_valid;
      action_valid <= response_valid;
      read_valid <= lookup_valid;
      fetch_valid <= read_valid;
      load_valid <= fetch_valid;
    end
  end

  ppb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_hdr <= in_hdr;
    write_l3_off <= in_l3_off;
  end

  ppb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_slot <= rsp_slot;
    response_action <= rsp_action;
  end

  always_ff @(posedge clk) begin
    lookup_slot <= dsp_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rsp_valid && dsp_valid))
        else $error("rsp_valid and dsp_valid in the same cycle");
      assert (!(in_valid && (write_valid || !free_valid)))
        else $error("in_valid without an advertised slot or in two consecutive cycles");
    end
  end

  // free list
  // The slot taken by write_valid is still on free_slot in the cycle after in_valid, so it needs no register.
  ppb_slice_free_list #(
    .CONTEXTS (CONTEXTS)
  ) u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (write_valid),
    .release_valid (read_valid),
    .release_slot  (read_slot),
    .bank_room     (bank_room),
    .free_valid    (free_valid),
    .free_slot     (free_slot)
  );

  // header banks
  genvar bank;

  for (bank = 0; bank < 4; bank++) begin : g_bank
    ppb_slice_header_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_valid  (write_valid && free_slot[1:0] == bank),
      .write_row    (free_slot[7:2]),
      .write_hdr    (write_hdr),
      .lookup_valid (lookup_valid && lookup_slot[1:0] == bank),
      .lookup_row   (lookup_slot[7:2]),
      .room         (bank_room[bank]),
      .fetch_hdr    (bank_hdr[bank])
    );
  end

  // offset store
  ppb_slice_offset_store #(
    .CONTEXTS (CONTEXTS)
  ) u_offset_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_slot   (free_slot),
    .write_l3_off (write_l3_off),
    .lookup_row   (lookup_slot[7:2]),
    .read_bank    (read_slot[1:0]),
    .read_l3_off  (read_l3_off)
  );

  // action store
  ppb_clock_gate u_action_gate (
    .clk       (clk),
    .enable    (response_valid),
    .scan_en   (scan_en),
    .gated_clk (action_clk)
  );

  always_ff @(posedge action_clk) begin
    action_slot <= response_slot;
    action_data <= response_action;
  end

  ppb_slice_action_store u_action_store (
    .clk          (clk),
    .write_valid  (action_valid),
    .write_slot   (action_slot),
    .write_action (action_data),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_action  (fetch_action)
  );

  // read and fetch stages
  always_ff @(posedge clk) begin
    read_slot <= lookup_slot;
    fetch_bank <= 4'd1 << read_slot[1:0];
    fetch_l3_off <= read_l3_off;
  end

  always_comb begin
    fetch_hdr = '0;
    for (int i = 0; i < 4; i++) begin
      fetch_hdr = fetch_hdr | ({256{fetch_bank[i]}} & bank_hdr[i]);
    end
  end

  // load stage
  ppb_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_hdr <= fetch_hdr;
    load_l3_off <= fetch_l3_off;
    load_action <= fetch_action;
  end

  // rewrite engine and output register
  ppb_slice_rewrite u_rewrite (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_valid  (load_valid),
    .load_hdr    (load_hdr),
    .load_l3_off (load_l3_off),
    .load_action (load_action),
    .out_valid   (out_valid),
    .out_hdr     (out_hdr),
    .out_port    (out_port)
  );

endmodule
