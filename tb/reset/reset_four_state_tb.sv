`timescale 1ns/1ps

module reset_four_state_tb;

  localparam int CONTROLS = 5;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         prs_valid = 1'b0;
  logic [255:0] prs_hdr = '0;
  logic [159:0] prs_key = '0;
  logic [6:0]   prs_flow = '0;
  logic [13:0]  prs_len = '0;
  logic [4:0]   prs_l3_off = '0;
  logic         srq_ready = 1'b1;
  logic         srs_valid = 1'b0;
  logic [17:0]  srs_tag = '0;
  logic [63:0]  srs_action = '0;
  logic         tmd_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [48:0]  scan_in = '0;

  wire          prs_ready;
  wire          srq_valid;
  wire [17:0]   srq_tag;
  wire [159:0]  srq_key;
  wire          srs_credit;
  wire          tmd_valid;
  wire [255:0]  tmd_hdr;
  wire [6:0]    tmd_flow;
  wire [13:0]   tmd_len;
  wire [3:0]    tmd_port;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [48:0]   scan_out;

  ppb_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .prs_valid      (prs_valid),
    .prs_ready      (prs_ready),
    .prs_hdr        (prs_hdr),
    .prs_key        (prs_key),
    .prs_flow       (prs_flow),
    .prs_len        (prs_len),
    .prs_l3_off     (prs_l3_off),
    .srq_valid      (srq_valid),
    .srq_ready      (srq_ready),
    .srq_tag        (srq_tag),
    .srq_key        (srq_key),
    .srs_valid      (srs_valid),
    .srs_tag        (srs_tag),
    .srs_action     (srs_action),
    .srs_credit     (srs_credit),
    .tmd_valid      (tmd_valid),
    .tmd_ready      (tmd_ready),
    .tmd_hdr        (tmd_hdr),
    .tmd_flow       (tmd_flow),
    .tmd_len        (tmd_len),
    .tmd_port       (tmd_port),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // ring_clk starts off the clk grid, because the two clocks are asynchronous
  int clock_ns;

  initial begin
    if (!$value$plusargs("clock_ns=%d", clock_ns)) clock_ns = 0;
    #(clock_ns);
    forever #0.4545 clk = ~clk;
  end

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // switched rail
  // With VDD_SW off every output of slices 2 and 3 is unknown from time 0.
  int vdd_sw_off;

  initial begin
    if (!$value$plusargs("vdd_sw_off=%d", vdd_sw_off)) vdd_sw_off = 0;
    if (vdd_sw_off) begin
      force u_dut.u_slice2.free_valid = 1'bx;
      force u_dut.u_slice2.free_slot = 'x;
      force u_dut.u_slice2.out_valid = 1'bx;
      force u_dut.u_slice2.out_hdr = 'x;
      force u_dut.u_slice2.out_port = 'x;
      force u_dut.u_slice2.scan_out = 'x;
      force u_dut.u_slice3.free_valid = 1'bx;
      force u_dut.u_slice3.free_slot = 'x;
      force u_dut.u_slice3.out_valid = 1'bx;
      force u_dut.u_slice3.out_hdr = 'x;
      force u_dut.u_slice3.out_port = 'x;
      force u_dut.u_slice3.scan_out = 'x;
    end
  end

  // clamp outputs, taken from the top netlist
  `include "clamp_probes.svh"

  // No case enables slices 2 and 3, so each clamp output must be 0 from the moment rst_n is low.
  // They are sampled every half nanosecond, because clk may not have started.
  int  clamp_samples = 0;
  int  clamp_unknown = 0;
  int  clamp_high = 0;
  real clamp_first_unknown = -1.0;
  int  clamp_first_bit = -1;

  task automatic sample_clamps();
    logic [2*CLAMP_BITS-1:0] seen;
    seen = {clamp3_y, clamp2_y};
    clamp_samples++;
    if ($isunknown(seen)) begin
      if (clamp_unknown == 0) begin
        clamp_first_unknown = $realtime;
        for (int index = 0; index < 2 * CLAMP_BITS && clamp_first_bit < 0; index++) begin
          if ($isunknown(seen[index])) clamp_first_bit = index;
        end
      end
      clamp_unknown++;
    end else if (seen != '0) begin
      clamp_high++;
    end
  endtask

  // control outputs and their resets
  wire [CONTROLS-1:0] control = {ring_out_valid, tmd_valid, srs_credit, srq_valid, prs_ready};
  wire [CONTROLS-1:0] in_reset = {~ring_rst_n, {4{~rst_n}}};

  function automatic string control_name(int index);
    case (index)
      0: return "prs_ready";
      1: return "srq_valid";
      2: return "srs_credit";
      3: return "tmd_valid";
      default: return "ring_out_valid";
    endcase
  endfunction

  logic checking = 1'b0;
  int   cycle = 0;
  int   samples [CONTROLS];
  int   unknown [CONTROLS];
  int   high_in_reset [CONTROLS];
  real  first_unknown [CONTROLS];
  int   first_high [CONTROLS];

  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index]++;
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end else if (control[index] && in_reset[index]) begin
        high_in_reset[index]++;
      end else if (control[index] && first_high[index] < 0 && rst_n) begin
        first_high[index] = cycle;
      end
    end
  endtask

  always @(negedge clk) if (checking) sample();
  always #0.5 if (checking) sample_clamps();
  always @(negedge ring_clk) if (checking) sample();

  // cycle n after the core reset begins at the nth rising edge after rst_n rises
  always @(posedge clk) if (checking && rst_n) cycle++;

  // parser headers after the release, one per flow, four cycles apart
  int   headers;
  int   accepted = 0;

  initial begin
    if (!$value$plusargs("headers=%d", headers)) headers = 0;
    wait (checking && rst_n);
    for (int index = 0; index < headers; index++) begin
      @(negedge clk);
      prs_valid = 1'b1;
      prs_hdr = {8{index[7:0], 24'h45c0de}};
      prs_key = {5{index[7:0], 24'h5eed00}};
      prs_flow = index[6:0];
      prs_len = 14'd64 + index[13:0];
      prs_l3_off = 5'd14;
      do @(posedge clk); while (prs_ready !== 1'b1);
      accepted++;
      @(negedge clk);
      prs_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  end

  // sequence
  int   core_reset;
  int   ring_reset;
  int   reset_ns;
  int   check_cycles;
  int   failed;

  initial begin
    if (!$value$plusargs("core_reset=%d", core_reset)) core_reset = 1;
    if (!$value$plusargs("ring_reset=%d", ring_reset)) ring_reset = 1;
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 40;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 1200;
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      high_in_reset[index] = 0;
      first_unknown[index] = -1.0;
      first_high[index] = -1;
    end

    #10.0;
    if (core_reset) rst_n = 1'b0;
    if (ring_reset) ring_rst_n = 1'b0;
    #0.1;
    checking = 1'b1;
    sample();
    sample_clamps();
    #(reset_ns - 0.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (check_cycles) @(posedge clk);
    #0.2;

    failed = 0;
    $display("headers %0d accepted %0d", headers, accepted);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("output %s samples %0d unknown %0d high_in_reset %0d first_unknown_ns %0.3f first_high_cycle %0d",
               control_name(index), samples[index], unknown[index], high_in_reset[index], first_unknown[index],
               first_high[index]);
      if (unknown[index] != 0 || high_in_reset[index] != 0 || samples[index] == 0) failed = 1;
    end
    // bits 0 to CLAMP_BITS-1 are slice 2's, the rest slice 3's
    $display("clamps samples %0d unknown %0d high %0d first_unknown_ns %0.3f first_unknown_bit %0d", clamp_samples,
             clamp_unknown, clamp_high, clamp_first_unknown, clamp_first_bit);
    if (clamp_unknown != 0 || clamp_high != 0 || clamp_samples == 0) failed = 1;
    if (failed) begin
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
