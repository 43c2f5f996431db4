`timescale 1ns/1ps

// Stands in for the slice macro of the top netlist and holds the slice netlist (module ppb_slice_netlist).
// While supply_off is set the slice is unpowered: every output is unknown, and every input but the clock is
// unknown too, so that the state left behind at power-up is whatever the unknown inputs made of it.
module ppb_slice (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [255:0] in_hdr,
  input  wire [4:0]   in_l3_off,
  output wire         free_valid,
  output wire [7:0]   free_slot,
  input  wire         rsp_valid,
  input  wire [7:0]   rsp_slot,
  input  wire [63:0]  rsp_action,
  input  wire         dsp_valid,
  input  wire [7:0]   dsp_slot,
  output wire         out_valid,
  output wire [255:0] out_hdr,
  output wire [3:0]   out_port,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  logic supply_off = 1'b0;

  wire         netlist_free_valid;
  wire [7:0]   netlist_free_slot;
  wire         netlist_out_valid;
  wire [255:0] netlist_out_hdr;
  wire [3:0]   netlist_out_port;
  wire [7:0]   netlist_scan_out;

  ppb_slice_netlist u_netlist (
    .clk        (clk),
    .rst_n      (supply_off ? 1'bx : rst_n),
    .in_valid   (supply_off ? 1'bx : in_valid),
    .in_hdr     (supply_off ? {256{1'bx}} : in_hdr),
    .in_l3_off  (supply_off ? 5'bx : in_l3_off),
    .free_valid (netlist_free_valid),
    .free_slot  (netlist_free_slot),
    .rsp_valid  (supply_off ? 1'bx : rsp_valid),
    .rsp_slot   (supply_off ? 8'bx : rsp_slot),
    .rsp_action (supply_off ? 64'bx : rsp_action),
    .dsp_valid  (supply_off ? 1'bx : dsp_valid),
    .dsp_slot   (supply_off ? 8'bx : dsp_slot),
    .out_valid  (netlist_out_valid),
    .out_hdr    (netlist_out_hdr),
    .out_port   (netlist_out_port),
    .scan_en    (supply_off ? 1'bx : scan_en),
    .scan_in    (supply_off ? 8'bx : scan_in),
    .scan_out   (netlist_scan_out)
  );

  // The macro models ignore unknown enables, so their contents are made unknown here when the rail goes off.
  always @(posedge supply_off) begin : lose_macros
    for (int row = 0; row < 64; row++) begin
      u_netlist.\g_bank[0].u_bank.u_sram.u_macro .mem[row] = 'x;
      u_netlist.\g_bank[1].u_bank.u_sram.u_macro .mem[row] = 'x;
      u_netlist.\g_bank[2].u_bank.u_sram.u_macro .mem[row] = 'x;
      u_netlist.\g_bank[3].u_bank.u_sram.u_macro .mem[row] = 'x;
    end
    for (int row = 0; row < 256; row++) begin
      u_netlist.\u_action_store.u_sram.u_macro .mem[row] = 'x;
    end
  end

  assign free_valid = supply_off ? 1'bx : netlist_free_valid;
  assign free_slot  = supply_off ? 8'bx : netlist_free_slot;
  assign out_valid  = supply_off ? 1'bx : netlist_out_valid;
  assign out_hdr    = supply_off ? {256{1'bx}} : netlist_out_hdr;
  assign out_port   = supply_off ? 4'bx : netlist_out_port;
  assign scan_out   = supply_off ? 8'bx : netlist_scan_out;

endmodule
