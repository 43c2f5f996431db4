`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 64;
  parameter int PATTERN = 64;
  parameter real PERIOD = 10.0;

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

  logic [31:0] length [0:CHAINS-1];
  logic [3:0]  parity [0:CHAINS-1];
  logic        history [0:CHAINS*CYCLES-1];
  int          compared [0:CHAINS-1];
  int          errors [0:CHAINS-1];
  int          early [0:CHAINS-1];
  int          first [0:CHAINS-1];

  string       lengths_file;
  string       parities_file;
  logic [31:0] state;
  logic        expected;
  int          failed;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("parities=%s", parities_file)) begin
      $display("SCAN FAIL");
      $display("no chain files given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", state)) begin
      state = 32'd1;
    end
    if (state == 0) begin
      state = 32'd1;
    end
    $readmemh(lengths_file, length);
    $readmemh(parities_file, parity);
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      compared[bit_index] = 0;
      errors[bit_index] = 0;
      early[bit_index] = 0;
      first[bit_index] = -1;
    end

    // sample after each edge, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        if (cycle < length[bit_index]) begin
          // the chain still shows its unloaded flops, so the output must be unknown
          if (!$isunknown(scan_out[bit_index])) begin
            early[bit_index]++;
            if (first[bit_index] < 0) first[bit_index] = cycle;
          end
        end else begin
          expected = history[bit_index*CYCLES + cycle - length[bit_index]] ^ parity[bit_index][0];
          compared[bit_index]++;
          if (scan_out[bit_index] !== expected) begin
            errors[bit_index]++;
            if (first[bit_index] < 0) first[bit_index] = cycle;
          end
        end
      end

      // Only the first bits are random and zeros follow, so that the flops behind the pattern
      // stop toggling the logic they feed. This keeps the run short at the top.
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        history[bit_index*CYCLES + cycle] = cycle < PATTERN ? state[16] : 1'b0;
        scan_in[bit_index] = history[bit_index*CYCLES + cycle];
      end

      #(PERIOD / 2) clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      ring_clk = 1'b0;
    end

    failed = 0;
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      if (first[bit_index] >= 0) begin
        $display("chain %0d length %0d parity %0d compared %0d errors %0d early %0d first %0d", bit_index,
                 length[bit_index], parity[bit_index], compared[bit_index], errors[bit_index], early[bit_index],
                 first[bit_index]);
      end else begin
        $display("chain %0d length %0d parity %0d compared %0d errors %0d early %0d", bit_index,
                 length[bit_index], parity[bit_index], compared[bit_index], errors[bit_index], early[bit_index]);
      end
      if (errors[bit_index] != 0 || early[bit_index] != 0 || compared[bit_index] == 0) failed = 1;
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
