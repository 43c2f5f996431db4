// Kept as a module of its own, because synthesis otherwise merges a hold
// multiplexer into the register's enable and the logic ahead of it, which puts
// the late select several gates from the flop.
(* keep_hierarchy *)
module ppb_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] data_one,
  input  logic [WIDTH-1:0] data_zero,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = select ? data_one : data_zero;

endmodule
