module ppb_order_link_queue
  import ppb_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int WORD_W = 31
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic [WORD_W-1:0] push_word,

  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot,
  output logic [WORD_W-1:0] head_word,
  input  logic              drain,
  output logic              nearly_full,

  input  logic [SLOT_W-1:0] lookup_slot,
  output logic              lookup_hit,
  output logic [WORD_W-1:0] lookup_word
);

  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [SLOT_W-1:0]  slot [DEPTH];
  logic [WORD_W-1:0]  word [DEPTH];
  logic [LEVEL_W-1:0] level;
  logic [LEVEL_W-1:0] push_index;

  // entry 0 is the oldest
  assign head_valid  = level != '0;
  assign head_slot   = slot[0];
  assign head_word   = word[0];
  assign nearly_full = level >= LEVEL_W'(DEPTH - 1);
  assign push_index  = level - LEVEL_W'(drain);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_index == LEVEL_W'(i)) begin
        slot[i] <= push_slot;
        word[i] <= push_word;
      end else if (drain && i < DEPTH - 1) begin
        slot[i] <= slot[i + 1];
        word[i] <= word[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else begin
      level <= level + LEVEL_W'(push) - LEVEL_W'(drain);
    end
  end

  // youngest matching link wins, since an older one may belong to an earlier use of the slot
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] pick;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = LEVEL_W'(i) < level && slot[i] == lookup_slot;
  end

  always_comb begin
    pick = match;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (match[j]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign lookup_hit = |match;

  always_comb begin
    lookup_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_word = lookup_word | (pick[i] ? word[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !drain && level == LEVEL_W'(DEPTH)))
        else $error("ppb_order: link queue overflow");
      assert (!(drain && !head_valid))
        else $error("ppb_order: drain of an empty link queue");
    end
  end

endmodule
