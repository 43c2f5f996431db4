module ppb_clamp #(
  parameter int WIDTH = 1,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             arst_n,
  input  logic             rst,
  input  logic             isolate,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic             isolate_next;
  logic [GROUPS-1:0] pass_copy;
  logic [GROUPS-1:0] pass;

  assign isolate_next = isolate | rst;

  // One isolation register per group of gates, so that no single net spans the whole bus. They are kit cells
  // kept by name, because synthesis merges equal inferred registers. Isolation takes one more cycle, which the
  // power sequence allows. rst_n sets them at once, so the clamps are closed before the first clk edge, while
  // an unpowered slice's outputs float. They leave the set through D, which holds the core reset for two more
  // edges, and stay off the scan chains as the slice reset flops do.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) DFFASRHQNx1_ASAP7_75t_R u_isolate (
      .CLK    (clk),
      .D      (isolate_next),
      .SETN   (arst_n),
      .RESETN (1'b1),
      .QN     (pass_copy[g])
    );
  end

  assign pass = pass_copy | {GROUPS{scan_en}};

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass[i / GROUP]),
      .Y (data_out[i])
    );
  end

endmodule
