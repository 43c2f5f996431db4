module ppb_clamp #(
  parameter int WIDTH = 1,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             isolate,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // One isolation copy per group of gates, so that no single net spans the whole bus. The copies add a cycle
  // to isolation, which the power sequence allows, and are kept apart so synthesis does not merge them.
  (* keep *) logic [GROUPS-1:0] isolate_copy;
  logic [GROUPS-1:0] pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      isolate_copy <= '1;
    end else begin
      isolate_copy <= {GROUPS{isolate}};
    end
  end

  assign pass = ~isolate_copy | {GROUPS{scan_en}};

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass[i / GROUP]),
      .Y (data_out[i])
    );
  end

endmodule
