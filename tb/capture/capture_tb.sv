`timescale 1ns/1ps

module capture_tb;

  parameter int CHAINS = 49;
  parameter int LOAD = 1000;
  parameter real SHIFT = 10.0;
  parameter real CAPTURE = 0.909;
  parameter real SETTLE = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `include "capture_probes.svh"

  logic [CHAINS-1:0] stream [0:LOAD-1];
  string stream_file;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) begin
      $display("no stream given");
      $finish;
    end
    $readmemb(stream_file, stream);

    // load on the slow clock, both clocks shifting
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      scan_in = stream[cycle];
      #(SHIFT / 2) clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT / 2) clk = 1'b0;
      ring_clk = 1'b0;
    end

    // scan_en falls and settles over a slow cycle, then launch and capture at speed on clk alone
    scan_en = 1'b0;
    #(SETTLE);
    $display("loaded %b", flop_state);
    $display("launch %b", probe_state);
    clk = 1'b1;
    #(CAPTURE / 2) clk = 1'b0;
    #(CAPTURE / 2 - 0.1);
    $display("capture %b", probe_state);
    #0.1 clk = 1'b1;
    #(CAPTURE / 2) clk = 1'b0;
    #(SETTLE);
    $display("captured %b", flop_state);

    // unload on the slow clock
    scan_en = 1'b1;
    scan_in = '0;
    #(SETTLE);
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      $display("out %0d %b", cycle, scan_out);
      #(SHIFT / 2) clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT / 2) clk = 1'b0;
      ring_clk = 1'b0;
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
