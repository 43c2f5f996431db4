module ppb_order_context
  import ppb_pkg::*;
#(
  parameter int WORD_W = 31
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              read_valid,
  input  logic [TAG_W-1:0]  read_tag,

  input  logic              link_valid,
  input  logic [TAG_W-1:0]  link_tail,
  input  logic [WORD_W-1:0] link_word,

  input  logic [TAG_W-1:0]  a2_head,
  output logic [WORD_W-1:0] a2_word,

  output logic              pop_block
);

  localparam int LINK_DEPTH = 6;

  logic [SLICES-1:0] read_slice;
  logic [SLICES-1:0] push_slice;
  logic [SLICES-1:0] head_valid;
  logic [SLOT_W-1:0] head_slot [SLICES];
  logic [WORD_W-1:0] head_word [SLICES];
  logic [SLICES-1:0] drain;
  logic [SLICES-1:0] nearly_full;
  logic [SLICES-1:0] lookup_hit;
  logic [WORD_W-1:0] lookup_word [SLICES];
  logic [31:0]       rdata [SLICES];

  logic [1:0]        a2_slice;
  logic              same_cycle_hit;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign read_slice[s] = read_valid && read_tag[9:8] == 2'(s);
    assign push_slice[s] = link_valid && link_tail[9:8] == 2'(s);

    // the head advance read has the port, queued links take idle cycles
    assign drain[s] = head_valid[s] && !read_slice[s];

    ppb_order_link_queue #(
      .DEPTH  (LINK_DEPTH),
      .WORD_W (WORD_W)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .push        (push_slice[s]),
      .push_slot   (link_tail[7:0]),
      .push_word   (link_word),
      .head_valid  (head_valid[s]),
      .head_slot   (head_slot[s]),
      .head_word   (head_word[s]),
      .drain       (drain[s]),
      .nearly_full (nearly_full[s]),
      .lookup_slot (a2_head[7:0]),
      .lookup_hit  (lookup_hit[s]),
      .lookup_word (lookup_word[s])
    );

    ppb_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (read_slice[s] || drain[s]),
      .we    (drain[s]),
      .addr  (read_slice[s] ? read_tag[7:0] : head_slot[s]),
      .wdata ({1'b0, head_word[s]}),
      .rdata (rdata[s])
    );
  end

  // a queue that reaches DEPTH - 1 is not read in the next cycle, so it drains
  assign pop_block = |nearly_full;

  // A2 context word: same-cycle link, then queued link, then macro
  assign a2_slice       = a2_head[9:8];
  assign same_cycle_hit = link_valid && link_tail == a2_head;

  always_comb begin
    a2_word = same_cycle_hit ? link_word : '0;
    for (int s = 0; s < SLICES; s++) begin
      if (!same_cycle_hit && a2_slice == 2'(s)) begin
        a2_word = a2_word | (lookup_hit[s] ? lookup_word[s] : rdata[s][WORD_W-1:0]);
      end
    end
  end

endmodule
