module ppb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // asserted at once, released after two edges
  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = stage[1];

endmodule
