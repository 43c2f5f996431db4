module ppb_order_ready_fifo
  import ppb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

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

  // One entry more than flows makes the depth a multiple of three. The pushes
  // of one cycle fill consecutive entries of three different phases, and every
  // entry loads the word of its own phase without a select.
  localparam int DEPTH = FLOWS + 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(FLOWS + 1);

  logic [FLOW_W-1:0]  entry [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [1:0]         write_phase;
  logic [LEVEL_W-1:0] level;

  logic [1:0]         early_pushes;
  logic [1:0]         pushes;
  logic [1:0]         enq_phase;
  logic               room_two;
  logic               room_three;
  logic [FLOW_W-1:0]  phase_word [3];
  logic [DEPTH-1:0]   write_hot;
  logic [DEPTH-1:0]   read_hot;
  logic [DEPTH-1:0]   entry_clk;

  // ports fill consecutive entries in the order wake, enqueue, advance
  assign early_pushes = 2'(wake_valid) + 2'(enq_valid);
  assign pushes       = early_pushes + 2'(advance_valid);
  assign enq_phase = (write_phase == 2'd2 && wake_valid) ? 2'd0 : write_phase + 2'(wake_valid);

  for (genvar j = 0; j < 3; j++) begin : g_phase
    assign phase_word[j] = (wake_valid && write_phase == 2'(j)) ? wake_flow
                         : (enq_valid && enq_phase == 2'(j)) ? enq_flow
                         : advance_flow;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              write;
    logic [FLOW_W-1:0] word;

    assign write_hot[i] = write_ptr == PTR_W'(i);
    assign read_hot[i]  = read_ptr == PTR_W'(i);

    // The three entries from the write pointer on are loaded in every cycle
    // in which they are free, and the pushes only move the pointer. This keeps
    // advance_valid, which settles late, off the gate enables.
    assign write = write_hot[i]
                || (write_hot[(i + DEPTH - 1) % DEPTH] && room_two)
                || (write_hot[(i + DEPTH - 2) % DEPTH] && room_three);

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= phase_word[i % 3];
    end

    assign entry[i] = word;
  end

  // free entries after the write pointer
  assign room_two   = level < LEVEL_W'(DEPTH - 1);
  assign room_three = level < LEVEL_W'(DEPTH - 2);

  // pointers
  // Both sums are formed from the wake and enqueue pushes, and advance_valid
  // picks one at the end because it is the last input to settle.
  logic [PTR_W:0]     write_sum;
  logic [PTR_W:0]     write_sum_advance;
  logic [PTR_W-1:0]   write_ptr_next;
  logic [PTR_W-1:0]   write_ptr_advance;
  logic [1:0]         write_phase_next;
  logic [1:0]         write_phase_advance;
  logic [LEVEL_W-1:0] level_next;
  logic [LEVEL_W-1:0] level_advance;

  assign write_sum           = (PTR_W + 1)'(write_ptr) + (PTR_W + 1)'(early_pushes);
  assign write_sum_advance   = write_sum + 1'b1;
  assign write_ptr_next      = (write_sum >= (PTR_W + 1)'(DEPTH)) ? PTR_W'(write_sum - (PTR_W + 1)'(DEPTH)) : PTR_W'(write_sum);
  assign write_ptr_advance   = (write_sum_advance >= (PTR_W + 1)'(DEPTH)) ? PTR_W'(write_sum_advance - (PTR_W + 1)'(DEPTH)) : PTR_W'(write_sum_advance);
  assign write_phase_next    = 2'((3'(write_phase) + 3'(early_pushes)) % 3'd3);
  assign write_phase_advance = 2'((3'(write_phase) + 3'(early_pushes) + 3'd1) % 3'd3);
  assign level_next          = level + LEVEL_W'(early_pushes) - LEVEL_W'(pop);
  assign level_advance       = level_next + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr    <= '0;
      write_ptr   <= '0;
      write_phase <= '0;
      level       <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      write_ptr   <= advance_valid ? write_ptr_advance : write_ptr_next;
      write_phase <= advance_valid ? write_phase_advance : write_phase_next;
      level       <= advance_valid ? level_advance : level_next;
    end
  end

  assign head_valid = level != '0;

  always_comb begin
    head_flow = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_flow = head_flow | (read_hot[i] ? entry[i] : '0);
    end
  end

  // a flow is in the FIFO at most once, so the FIFO cannot overflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid))
        else $error("ppb_order: pop of an empty ready-flow FIFO");
      assert ((LEVEL_W + 1)'(level) + (LEVEL_W + 1)'(pushes) - (LEVEL_W + 1)'(pop) <= (LEVEL_W + 1)'(FLOWS))
        else $error("ppb_order: ready-flow FIFO overflow");
      assert (!(wake_valid && enq_valid && wake_flow == enq_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", wake_flow);
      assert (!(wake_valid && advance_valid && wake_flow == advance_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", wake_flow);
      assert (!(enq_valid && advance_valid && enq_flow == advance_flow))
        else $error("ppb_order: flow %0d pushed twice in one cycle", enq_flow);
      for (int i = 0; i < DEPTH; i++) begin
        if ((i - int'(read_ptr) + DEPTH) % DEPTH < int'(level)) begin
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
