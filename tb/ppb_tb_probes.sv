`timescale 1ns/1ps

// switched supply of slices 2 and 3
// While the bench has VDD_SW off, every output of the slice takes a new random value at each clock edge. The
// simulator is two-state, so random values stand in for the unknowns of an unpowered slice.
module ppb_tb_supply (
  input logic clk
);

  int slice;
  bit off;
  logic [31:0] word [9];

  initial begin
    off = 1'b0;
    slice = ppb_tb.probe_slice($sformatf("%m"));
    if (slice >= 2) begin
      ppb_tb.supply_found(slice);
    end
  end

  always @(clk) begin
    if (slice >= 2 && ppb_tb.supply_off[slice]) begin
      foreach (word[i]) begin
        word[i] = $urandom;
      end
      force ppb_slice.free_valid = word[8][0];
      force ppb_slice.free_slot = word[8][8:1];
      force ppb_slice.out_valid = word[8][9];
      force ppb_slice.out_hdr = {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
      force ppb_slice.out_port = word[8][13:10];
      force ppb_slice.scan_out = word[8][21:14];
      off = 1'b1;
    end else if (off) begin
      release ppb_slice.free_valid;
      release ppb_slice.free_slot;
      release ppb_slice.out_valid;
      release ppb_slice.out_hdr;
      release ppb_slice.out_port;
      release ppb_slice.scan_out;
      off = 1'b0;
    end
  end

endmodule

// action store writes
module ppb_tb_action_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  int slice;

  initial begin
    slice = ppb_tb.probe_slice($sformatf("%m"));
    ppb_tb.action_store_found(slice);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      ppb_tb.action_written(slice, addr_in, wd_in);
    end
  end

endmodule

// clamp gates of slices 2 and 3
module ppb_tb_clamp_probe (
  input logic B
);

  string path;
  int slice;

  initial begin
    path = $sformatf("%m");
    slice = ppb_tb.probe_clamp(path);
    if (slice >= 2) begin
      ppb_tb.clamp_gate_found(slice);
    end
  end

  always @(posedge ppb_tb.clk) begin
    if (slice >= 2 && ppb_tb.clamp_closed[slice] && B) begin
      ppb_tb.clamp_open(slice, path);
    end
  end

endmodule

// Sign-off keeps the bench out of the design, so this file is not in its bench list. The own simulation
// (make sim) compiles every file in tb/ and binds the probes on the RTL.
bind ppb_slice ppb_tb_supply supply (.clk (clk));
bind fakeram_256x64 ppb_tb_action_probe action_probe (.*);
bind AND2x2_ASAP7_75t_R ppb_tb_clamp_probe clamp_probe (.*);
