module ppb_slice_action_store (
  input  logic        clk,
  input  logic        write_valid,
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_action,
  input  logic        read_valid,
  input  logic [7:0]  read_slot,
  output logic [63:0] read_action
);

  ppb_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (write_valid || read_valid),
    .we    (write_valid),
    .addr  (write_valid ? write_slot : read_slot),
    .wdata (write_action),
    .rdata (read_action)
  );

endmodule
