module ppb_order_ready_fifo
  import ppb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              wake_valid,
  input  logic [FLOW_W-1:0] wake_flow,
  input  logic              enq_valid,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic              advance_valid,
  input  logic [FLOW_W-1:0] advance_flow,

  input  logic              pop,
  output logic              head_valid,
  output logic [FLOW_W-1:0] head_flow
);

  localparam int PTR_W = $clog2(FLOWS);

  logic [FLOW_W-1:0] entry [FLOWS];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W:0]    level;

  logic [PTR_W-1:0]  enq_ptr;
  logic [PTR_W-1:0]  advance_ptr;
  logic [1:0]        pushes;
  logic [FLOWS-1:0]  wake_hot;
  logic [FLOWS-1:0]  enq_hot;
  logic [FLOWS-1:0]  advance_hot;

  // ports fill consecutive entries in the order wake, enqueue, advance
  assign enq_ptr     = write_ptr + PTR_W'(wake_valid);
  assign advance_ptr = enq_ptr + PTR_W'(enq_valid);
  assign pushes      = 2'(wake_valid) + 2'(enq_valid) + 2'(advance_valid);
  assign wake_hot    = FLOWS'(1) << write_ptr;
  assign enq_hot     = FLOWS'(1) << enq_ptr;
  assign advance_hot = FLOWS'(1) << advance_ptr;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLOWS; i++) begin
      if (wake_valid && wake_hot[i]) begin
        entry[i] <= wake_flow;
      end else if (enq_valid && enq_hot[i]) begin
        entry[i] <= enq_flow;
      end else if (advance_valid && advance_hot[i]) begin
        entry[i] <= advance_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      level     <= '0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(pushes);
      level     <= level + (PTR_W + 1)'(pushes) - (PTR_W + 1)'(pop);
    end
  end

  assign head_valid = level != '0;
  assign head_flow  = entry[read_ptr];

  // a flow is in the FIFO at most once, so the FIFO cannot overflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid))
        else $error("ppb_order: pop of an empty ready-flow FIFO");
      assert ((PTR_W + 2)'(level) + (PTR_W + 2)'(pushes) - (PTR_W + 2)'(pop) <= (PTR_W + 2)'(FLOWS))
        else $error("ppb_order: ready-flow FIFO overflow");
      assert (!(wake_valid && enq_valid && wake_flow == enq_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", wake_flow);
      assert (!(wake_valid && advance_valid && wake_flow == advance_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", wake_flow);
      assert (!(enq_valid && advance_valid && enq_flow == advance_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", enq_flow);
      for (int i = 0; i < FLOWS; i++) begin
        if (PTR_W'(i - int'(read_ptr)) < level[PTR_W-1:0] || level[PTR_W]) begin
          assert (!(wake_valid && entry[i] == wake_flow))
            else $error("ppb_order: flow %0d pushed while in the ready-flow FIFO", wake_flow);
          assert (!(enq_valid && entry[i] == enq_flow))
            else $error("ppb_order: flow %0d pushed while in the ready-flow FIFO", enq_flow);
          assert (!(advance_valid && entry[i] == advance_flow))
            else $error("ppb_order: flow %0d pushed while in the ready-flow FIFO", advance_flow);
        end
      end
    end
  end

endmodule
