`timescale 1ns/1ps

// Every flop output changes 50 ps after its clock edge (the kit's clock-to-QN of SDFHx1 at TT with
// a light load), and every other cell, clock buffers included, has no delay. A clock tree of zero-delay buffers
// then reaches every clock pin in the same time step, and no flop sees data launched at the same edge.
`ifndef PPB_CLOCK_TO_OUTPUT
`define PPB_CLOCK_TO_OUTPUT 0.050
`endif

// Start value of every flop at time 0, from +start (random, x, zeros or ones) and +seed. The random values are
// drawn in elaboration order, so a seed gives the same start on the same netlists.
package ppb_cell_start;

  bit ready;
  string mode;
  longint unsigned state;

  function automatic logic next_value();
    int seed;
    if (!ready) begin
      mode = "random";
      void'($value$plusargs("start=%s", mode));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      state = 64'h2545_f491_4f6c_dd1d ^ {32'd0, seed};
      ready = 1'b1;
    end
    if (mode == "x") begin
      return 1'bx;
    end else if (mode == "zeros") begin
      return 1'b0;
    end else if (mode == "ones") begin
      return 1'b1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[40];
  endfunction

endpackage

// positive-edge flop, pessimistic on a clock edge from or to an unknown. The clock is taken to be low at time 0,
// so that the first edge counts whatever order the initial blocks run in.
module ppb_timed_flop (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  reg clock_was;

  initial begin
    state = ppb_cell_start::next_value();
    clock_was = 1'b0;
  end

  always @(CLK) begin
    if (clock_was === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end else if ((clock_was === 1'b0 && CLK !== 1'b0) || (clock_was !== 1'b0 && clock_was !== 1'b1 && CLK === 1'b1)) begin
      state <= state === D ? state : 1'bx;
    end
    clock_was = CLK;
  end

  assign #(`PPB_CLOCK_TO_OUTPUT) QN = ~state;
endmodule

// asynchronous set and reset, set first as in the kit
module ppb_timed_flop_set_reset (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;
  reg clock_was;

  initial begin
    state = ppb_cell_start::next_value();
    clock_was = 1'b0;
  end

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN === 1'b0) begin
      state <= SETN === 1'b1 ? 1'b0 : 1'bx;
    end else if (SETN !== 1'b1) begin
      state <= state === 1'b1 ? 1'b1 : 1'bx;
    end else if (RESETN !== 1'b1) begin
      state <= state === 1'b0 ? 1'b0 : 1'bx;
    end else if (clock_was === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end else if ((clock_was === 1'b0 && CLK !== 1'b0) || (clock_was !== 1'b0 && clock_was !== 1'b1 && CLK === 1'b1)) begin
      state <= state === D ? state : 1'bx;
    end
    clock_was = CLK;
  end

  assign #(`PPB_CLOCK_TO_OUTPUT) QN = ~state;
endmodule

// clock gate, latch open while the clock is low
module ppb_timed_clock_gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  initial begin
    enable_latched = 1'bx;
  end

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// kit cells
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  ppb_timed_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  ppb_timed_flop_set_reset u_flop (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ppb_timed_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ppb_timed_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ppb_timed_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
