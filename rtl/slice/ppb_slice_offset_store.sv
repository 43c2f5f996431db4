module ppb_slice_offset_store #(
  parameter int CONTEXTS = ppb_pkg::CONTEXTS_DEFAULT
) (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_valid,
  input  logic [7:0] write_slot,
  input  logic [4:0] write_l3_off,
  input  logic [5:0] lookup_row,
  input  logic [1:0] read_bank,
  output logic [4:0] read_l3_off
);

  wire  [CONTEXTS-1:0][4:0] l3_off;
  logic [3:0][4:0]          row_l3_off;

  // one gate per slot, the offset is written once per header
  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_slot
    logic       slot_clk;
    logic [4:0] stored;

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_slot == 8'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= write_l3_off;
    end

    assign l3_off[slot] = stored;
  end

  // the read is split over two cycles, row first and bank second
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      row_l3_off[bank] <= l3_off[{lookup_row, 2'(bank)}];
    end
  end

  assign read_l3_off = row_l3_off[read_bank];

endmodule
