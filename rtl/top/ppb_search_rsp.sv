module ppb_search_rsp
  import ppb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    srs_valid,
  input  logic [SEARCH_TAG_W-1:0] srs_tag,
  input  logic [ACTION_W-1:0]     srs_action,
  output logic                    srs_credit,

  input  logic                    epoch,
  input  logic                    quiet,
  input  logic [SLICES-1:0]       slice_off,
  input  logic [SLICES-1:0]       dsp_next,

  output logic [SLICES-1:0]       rsp_valid,
  output logic [SLOT_W-1:0]       rsp_slot,
  output logic [ACTION_W-1:0]     rsp_action,

  output logic                    done_valid,
  output logic [1:0]              done_slice,
  output logic [SLOT_W-1:0]       done_slot,
  output logic [FLOW_W-1:0]       done_flow
);

  localparam int ENTRY_W = 2 + SLOT_W + FLOW_W + ACTION_W;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  // response register
  logic                    arrival_valid;
  logic                    arrival_quiet;
  logic [SEARCH_TAG_W-1:0] arrival_tag;
  logic [ACTION_W-1:0]     arrival_action;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= srs_valid;
    end
    arrival_quiet  <= quiet;
    arrival_tag    <= srs_tag;
    arrival_action <= srs_action;
  end

  // drop rules
  logic                arrival_epoch;
  logic [FLOW_W-1:0]   arrival_flow;
  logic [1:0]          arrival_slice;
  logic [SLOT_W-1:0]   arrival_slot;
  logic                arrival_drop;
  logic                push;

  assign {arrival_epoch, arrival_flow, arrival_slice, arrival_slot} = arrival_tag;
  assign arrival_drop = arrival_valid
                      & ((arrival_epoch != epoch) | arrival_quiet | slice_off[arrival_slice]);
  assign push = arrival_valid & ~arrival_drop;

  // response queue
  // Entries stay where they were written and an age matrix keeps their order.
  // older[i][j] is 1 while entry i arrived before entry j.
  logic [CREDITS-1:0]              entry_valid;
  logic [CREDITS-1:0][ENTRY_W-1:0] entry;
  logic [CREDITS-1:0][CREDITS-1:0] older;
  logic [CREDITS-1:0][1:0]         entry_slice;
  logic [CREDITS-1:0]              entry_off;
  logic [CREDITS-1:0]              candidate;
  logic [CREDITS-1:0]              pick;
  logic [CREDITS-1:0]              place;
  logic [CREDITS-1:0]              free;
  logic [CREDITS-1:0]              entry_clk;
  logic                            leave;
  logic [ENTRY_W-1:0]              picked;
  logic                            picked_off;

  always_comb begin
    for (int i = 0; i < CREDITS; i++) begin
      entry_slice[i] = entry[i][ENTRY_W-1 -: 2];
      entry_off[i] = slice_off[entry_slice[i]];
      candidate[i] = entry_valid[i] & (entry_off[i] | ~dsp_next[entry_slice[i]]);
    end
  end

  always_comb begin
    for (int i = 0; i < CREDITS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < CREDITS; j++) begin
        if (j != i && candidate[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign leave = |candidate;

  always_comb begin
    picked = '0;
    picked_off = 1'b0;
    for (int i = 0; i < CREDITS; i++) begin
      picked = picked | (pick[i] ? entry[i] : '0);
      picked_off = picked_off | (pick[i] & entry_off[i]);
    end
  end

  // An arrival holds a credit, so the queue has a free entry whenever one
  // arrives and the place does not wait for this cycle's pick.
  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < CREDITS; i++) begin
      free[i] = ~entry_valid[i] & ~found;
      found = found | ~entry_valid[i];
    end
  end

  assign place = push ? free : '0;

  // Every arrival is written into the first free entry, and the drop rules
  // only decide whether the entry becomes valid. This keeps slice_off, which
  // comes a long way from the ring synchronizer, off the gate enables.
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic [ENTRY_W-1:0] word;

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival_valid & free[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= {arrival_slice, arrival_slot, arrival_flow, arrival_action};
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~pick) | place;
    end
    for (int i = 0; i < CREDITS; i++) begin
      for (int j = 0; j < CREDITS; j++) begin
        if (place[j]) begin
          older[i][j] <= 1'b1;
        end else if (place[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // action write and done
  logic               forward;
  logic [1:0]         picked_slice;
  logic [SLOT_W-1:0]  picked_slot;
  logic [FLOW_W-1:0]  picked_flow;
  logic [ACTION_W-1:0] picked_action;

  assign {picked_slice, picked_slot, picked_flow, picked_action} = picked;
  assign forward = leave & ~picked_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid  <= '0;
      done_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rsp_valid[s] <= forward & (picked_slice == s[1:0]);
      end
      done_valid <= forward;
    end
    rsp_slot   <= picked_slot;
    rsp_action <= picked_action;
    done_slice <= picked_slice;
    done_slot  <= picked_slot;
    done_flow  <= picked_flow;
  end

  // credit grant and return
  localparam int START_W = $clog2(CREDIT_START);
  localparam logic [START_W-1:0] GRANT_AT = START_W'(CREDIT_START - 2);
  localparam logic [START_W-1:0] START_END = START_W'(CREDIT_START - 1);

  logic [START_W-1:0]              start_count;
  logic                            grant;
  logic [COUNT_W:0]                owed;
  logic                            send_credit;

  assign grant = start_count == GRANT_AT;
  assign send_credit = owed != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
      owed        <= '0;
      srs_credit  <= 1'b0;
    end else begin
      if (start_count != START_END) begin
        start_count <= start_count + 1'b1;
      end
      owed <= owed
            + (grant ? (COUNT_W+1)'(CREDITS) : '0)
            + (COUNT_W+1)'(arrival_drop)
            + (COUNT_W+1)'(leave)
            - (COUNT_W+1)'(send_credit);
      srs_credit <= send_credit;
    end
  end

  // credit checks
  logic [COUNT_W:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (srs_credit & ~arrival_valid) begin
      outstanding <= outstanding + 1'b1;
    end else if (~srs_credit & arrival_valid & (outstanding != '0)) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(arrival_valid && !arrival_quiet && outstanding == '0))
        else $error("search response without a credit outstanding");
      assert (!(push && (&entry_valid)))
        else $error("response queue overflow");
    end
  end

endmodule
