module ppb_slice_free_list #(
  parameter int CONTEXTS = ppb_pkg::CONTEXTS_DEFAULT
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       release_valid,
  input  logic [7:0] release_slot,
  input  logic [3:0] bank_room,
  output logic       free_valid,
  output logic [7:0] free_slot
);

  localparam logic [255:0] ALL_FREE = (256'd1 << CONTEXTS) - 256'd1;

  // set for a free slot that is not on free_slot
  logic [255:0]     available;
  logic [3:0]       any_free;
  logic [3:0][5:0]  lowest_row;
  logic [3:0]       eligible;
  logic [1:0]       turn;
  logic             found;
  logic [1:0]       chosen;
  logic             refill;

  // lowest free row per bank, binary tree
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0]      node_any;
      logic [63:0][5:0] node_row;
      for (int row = 0; row < 64; row++) begin
        node_any[row] = available[4 * row + bank];
      end
      node_row = '0;
      for (int level = 0; level < 6; level++) begin
        for (int node = 0; node < 32; node++) begin
          if (node < (32 >> level)) begin
            if (node_any[2 * node]) begin
              node_row[node] = node_row[2 * node];
            end else begin
              node_row[node] = node_row[2 * node + 1] | (6'd1 << level);
            end
            node_any[node] = node_any[2 * node] | node_any[2 * node + 1];
          end
        end
      end
      any_free[bank] = node_any[0];
      lowest_row[bank] = node_row[0];
      eligible[bank] = any_free[bank] && bank_room[bank];
    end
  end

  // first eligible bank from the turn pointer on
  always_comb begin
    found = 1'b0;
    chosen = turn;
    for (int step = 0; step < 4; step++) begin
      if (!found && eligible[turn + 2'(step)]) begin
        found = 1'b1;
        chosen = turn + 2'(step);
      end
    end
  end

  // free_valid is never withdrawn, so a new slot is picked only after a take or while nothing is shown
  assign refill = !free_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= ALL_FREE;
      free_valid <= 1'b0;
      free_slot <= '0;
      turn <= '0;
    end else begin
      if (refill) begin
        free_valid <= found;
        if (found) begin
          free_slot <= {lowest_row[chosen], chosen};
          turn <= chosen + 2'd1;
        end
        for (int bank = 0; bank < 4; bank++) begin
          if (found && chosen == 2'(bank)) begin
            available[{lowest_row[bank], 2'(bank)}] <= 1'b0;
          end
        end
      end
      if (release_valid) begin
        available[release_slot] <= 1'b1;
      end
    end
  end

endmodule
