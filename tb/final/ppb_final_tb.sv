`timescale 1ns/1ps

module ppb_final_tb;

  import ppb_pkg::*;

  localparam int RECORDS = 16384;
  localparam int VECTORS = 4096;
  localparam int POOL = 2048;
  localparam int MAX_CYCLES = 12000;
  localparam int STALL_CYCLES = 3000;

  localparam logic [7:0] ADDR_SLICE_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HDR_IN = 8'h10;
  localparam logic [7:0] ADDR_HDR_OUT = 8'h14;
  localparam logic [7:0] ADDR_PARKED = 8'h18;
  localparam logic [31:0] SLICE_CTRL_RESET = 32'h0000_00f3;

  // clamp bus order: free_valid, free_slot, out_valid, out_hdr, out_port, scan_out
  localparam int CLAMP_BITS = 1 + SLOT_W + 1 + HDR_W + PORT_W + SLICE_CHAINS;
  localparam int CLAMP_FREE_VALID = CLAMP_BITS - 1;
  localparam int CLAMP_OUT_VALID = CLAMP_BITS - 1 - SLOT_W - 1;

  localparam int PHASE_FULL = 0;
  localparam int PHASE_DOWN = 1;
  localparam int PHASE_OFF = 2;
  localparam int PHASE_RAIL_ON = 3;
  localparam int PHASE_UP = 4;
  localparam int PHASE_RESET = 5;
  localparam int PHASES = 6;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic prs_valid;
  logic prs_ready;
  logic [255:0] prs_hdr;
  logic [159:0] prs_key;
  logic [6:0] prs_flow;
  logic [13:0] prs_len;
  logic [4:0] prs_l3_off;
  logic srq_valid;
  logic srq_ready;
  logic [17:0] srq_tag;
  logic [159:0] srq_key;
  logic srs_valid;
  logic [17:0] srs_tag;
  logic [63:0] srs_action;
  logic srs_credit;
  logic tmd_valid;
  logic tmd_ready;
  logic [255:0] tmd_hdr;
  logic [6:0] tmd_flow;
  logic [13:0] tmd_len;
  logic [3:0] tmd_port;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  ppb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .prs_valid      (prs_valid),
    .prs_ready      (prs_ready),
    .prs_hdr        (prs_hdr),
    .prs_key        (prs_key),
    .prs_flow       (prs_flow),
    .prs_len        (prs_len),
    .prs_l3_off     (prs_l3_off),
    .srq_valid      (srq_valid),
    .srq_ready      (srq_ready),
    .srq_tag        (srq_tag),
    .srq_key        (srq_key),
    .srs_valid      (srs_valid),
    .srs_tag        (srs_tag),
    .srs_action     (srs_action),
    .srs_credit     (srs_credit),
    .tmd_valid      (tmd_valid),
    .tmd_ready      (tmd_ready),
    .tmd_hdr        (tmd_hdr),
    .tmd_flow       (tmd_flow),
    .tmd_len        (tmd_len),
    .tmd_port       (tmd_port),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clamp pins, taken from the top netlist
  wire [CLAMP_BITS-1:0] clamp2_a;
  wire [CLAMP_BITS-1:0] clamp2_b;
  wire [CLAMP_BITS-1:0] clamp2_y;
  wire [CLAMP_BITS-1:0] clamp3_a;
  wire [CLAMP_BITS-1:0] clamp3_b;
  wire [CLAMP_BITS-1:0] clamp3_y;

  `include "clamp_probes.svh"

  // run control
  string vector_file;
  string isolation_mode;
  string rail_start;
  bit early_clamp_checks;
  int unsigned seed;
  longint unsigned prng;
  bit failed;
  longint cycle;
  int phase;
  bit checks_on;
  bit outputs_armed;
  logic [SCAN_W-1:0] scan_known;
  bit clamps_closed;
  bit rail_off;
  longint last_progress;
  int clamp_samples;
  int output_samples;
  int ring_samples;
  int probe_samples;
  string start_mode;
  int edges_since_reset;
  bit await_first_accept;
  int first_accept_cycle;
  int first_accepts;
  int lost_total;
  int stale_total;
  int resets_seen;
  int rec_reset [RECORDS];
  int scan_probe_x;
  longint scan_known_at [SCAN_W];
  bit scan_open [SCAN_W / SLICE_CHAINS + 1];

  // reference vectors: header, offset, action, expected header
  logic [255:0] vector_word [VECTORS * 4];
  int vector_count;

  // header records, indexed by the id in the low key bits
  logic [159:0] rec_key [RECORDS];
  logic [6:0] rec_flow [RECORDS];
  logic [13:0] rec_len [RECORDS];
  int rec_vector [RECORDS];
  int rec_next [RECORDS];
  int rec_slice [RECORDS];
  bit rec_requested [RECORDS];
  bit rec_responded [RECORDS];
  int next_id;
  int flow_head [FLOWS];
  int flow_tail [FLOWS];
  longint last_accept [FLOWS];
  int live_count;
  int accepted_total;
  int out_total;
  int steered [SLICES];
  int dispatched [SLICES];
  int phase_steered [PHASES][SLICES];
  int phase_dispatched [PHASES][SLICES];

  // parser
  bit prs_enable;
  int prs_rate;
  bit presented;
  int presented_id;

  // search engine
  int lookup_id [POOL];
  logic [17:0] lookup_tag [POOL];
  logic [63:0] lookup_action [POOL];
  longint lookup_due [POOL];
  bit lookup_used [POOL];
  int lookup_top;
  int lookup_count;
  int engine_credits;
  int trip_min;
  int trip_max;
  int forged_sent;
  bit epoch_value;

  // traffic manager
  int tmd_ready_rate;

  // ring master
  logic [31:0] ctrl_shadow;
  bit ring_armed;

  function automatic int unsigned rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic int range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    if (!failed) begin
      $display("XSIM FAIL %s (cycle %0d, phase %0d)", message, cycle, phase);
    end
    failed = 1'b1;
    $fatal(1, "final netlist simulation failed");
  endfunction

  function automatic bit unknown(input logic [1023:0] value);
    return ^value === 1'bx;
  endfunction

  // clocks
  initial begin : core_clock
    real period_ns;
    real half_low;
    real start_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_low = $floor(period_ns * 500.0) / 1000.0;
    start_ns = 0.0;
    void'($value$plusargs("clock_start_ns=%f", start_ns));
    clk = 1'b0;
    #(start_ns);
    forever begin
      #(half_low) clk = 1'b1;
      #(period_ns - half_low) clk = 1'b0;
    end
  end

  // ring clock at an odd phase to the core clock
  initial begin : ring_clock
    ring_clk = 1'b0;
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // cycle count after the core reset, as in the reset table of the interface
  always @(posedge clk) begin : reset_cycles
    edges_since_reset = rst_n === 1'b1 ? edges_since_reset + 1 : 0;
  end

  // The bench drives and samples at falling edges, half a period away from the flops' edges and their
  // clock-to-output delay.
  always @(negedge clk) begin : core_side
    int id;
    int flow;
    int slice;
    int slot;
    int pick;
    longint best_due;
    bit accepted_now;
    logic [SCAN_W-1:0] scan_seen;

    cycle++;
    accepted_now = 1'b0;

    // engine credits, usable from the next cycle
    if (!rst_n) begin
      engine_credits = 0;
    end

    // parser
    if (!presented && prs_enable && (await_first_accept || chance(prs_rate))) begin
      for (int attempt = 0; attempt < (await_first_accept ? 64 : 8) && !presented; attempt++) begin
        flow = int'(rnd() % FLOWS);
        if (cycle - last_accept[flow] >= 4) begin
          id = next_id;
          next_id++;
          if (next_id >= RECORDS) begin
            fail("record space exhausted");
          end
          rec_vector[id] = id % vector_count;
          rec_flow[id] = 7'(flow);
          rec_len[id] = 14'(rnd());
          rec_key[id] = {rnd(), rnd(), rnd(), rnd(), 32'(id)};
          rec_next[id] = -1;
          rec_slice[id] = -1;
          rec_requested[id] = 1'b0;
          rec_responded[id] = 1'b0;
          presented = 1'b1;
          presented_id = id;
        end
      end
    end
    if (presented) begin
      id = presented_id;
      prs_valid = 1'b1;
      prs_hdr = vector_word[4 * rec_vector[id]];
      prs_key = rec_key[id];
      prs_flow = rec_flow[id];
      prs_len = rec_len[id];
      prs_l3_off = vector_word[4 * rec_vector[id] + 1][4:0];
      if (prs_ready === 1'b1) begin
        flow = int'(rec_flow[id]);
        if (flow_tail[flow] >= 0) begin
          rec_next[flow_tail[flow]] = id;
        end else begin
          flow_head[flow] = id;
        end
        flow_tail[flow] = id;
        rec_reset[id] = resets_seen;
        last_accept[flow] = cycle;
        live_count++;
        accepted_total++;
        presented = 1'b0;
        accepted_now = 1'b1;
        last_progress = cycle;
      end
    end else begin
      prs_valid = 1'b0;
      prs_hdr = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      prs_key = {rnd(), rnd(), rnd(), rnd(), rnd()};
      prs_flow = 7'(rnd());
      prs_len = 14'(rnd());
      prs_l3_off = 5'(rnd());
    end

    // The header presented since the reset must transfer in the first cycle that allows it, no earlier.
    if (await_first_accept && rst_n === 1'b1) begin
      if (accepted_now) begin
        if (edges_since_reset != first_accept_cycle) begin
          fail($sformatf("header %0d accepted in cycle %0d after the reset, expected cycle %0d", presented_id,
                         edges_since_reset, first_accept_cycle));
        end
        $display("INFO header %0d accepted in cycle %0d after the reset", presented_id, edges_since_reset);
        first_accepts++;
        await_first_accept = 1'b0;
      end else if (edges_since_reset >= first_accept_cycle) begin
        fail($sformatf("header presented since rst_n rose not accepted in cycle %0d after the reset",
                       first_accept_cycle));
      end
    end

    // search requests
    srq_ready = rst_n;
    if (checks_on && srq_valid === 1'b1 && srq_ready) begin
      id = int'(srq_key[31:0]);
      slice = int'(srq_tag[9:8]);
      slot = int'(srq_tag[7:0]);
      if (unknown({srq_tag, srq_key})) begin
        fail($sformatf("unknown search request: tag %h key %h", srq_tag, srq_key));
      end else if (id < 0 || id >= next_id || srq_key !== rec_key[id]) begin
        fail($sformatf("search request with unknown key %h", srq_key));
      end else if (rec_requested[id]) begin
        fail($sformatf("header %0d requested twice", id));
      end else if (srq_tag[16:10] !== rec_flow[id]) begin
        fail($sformatf("tag flow %0d of header %0d, flow %0d", srq_tag[16:10], id, rec_flow[id]));
      end else if (slot >= CONTEXTS_DEFAULT) begin
        fail($sformatf("tag slot %0d beyond %0d contexts", slot, CONTEXTS_DEFAULT));
      end else if (slice >= 2 && (phase == PHASE_OFF || phase == PHASE_RAIL_ON)) begin
        fail($sformatf("header %0d steered to slice %0d, which is off", id, slice));
      end
      epoch_value = srq_tag[17];
      rec_requested[id] = 1'b1;
      rec_slice[id] = slice;
      steered[slice]++;
      phase_steered[phase][slice]++;
      pick = -1;
      for (int i = 0; i < POOL && pick < 0; i++) begin
        if (!lookup_used[i]) begin
          pick = i;
        end
      end
      if (pick < 0) begin
        fail("engine pool full");
      end
      lookup_used[pick] = 1'b1;
      lookup_id[pick] = id;
      lookup_tag[pick] = srq_tag;
      lookup_action[pick] = vector_word[4 * rec_vector[id] + 2][63:0];
      lookup_due[pick] = cycle + range(trip_min, trip_max);
      if (pick >= lookup_top) begin
        lookup_top = pick + 1;
      end
      lookup_count++;
      last_progress = cycle;
    end

    // search responses, one a cycle while a credit is held
    pick = -1;
    best_due = 64'h7fff_ffff_ffff_ffff;
    if (rst_n && engine_credits > 0) begin
      for (int i = 0; i < lookup_top; i++) begin
        if (lookup_used[i] && lookup_due[i] <= cycle && lookup_due[i] < best_due) begin
          best_due = lookup_due[i];
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      lookup_used[pick] = 1'b0;
      lookup_count--;
      engine_credits--;
      srs_valid = 1'b1;
      srs_tag = lookup_tag[pick];
      srs_action = lookup_action[pick];
      if (lookup_id[pick] < 0) begin
        forged_sent++;
      end else begin
        rec_responded[lookup_id[pick]] = 1'b1;
      end
      last_progress = cycle;
    end else begin
      srs_valid = 1'b0;
      srs_tag = 18'(rnd());
      srs_action = {rnd(), rnd()};
    end
    if (checks_on && srs_credit === 1'b1) begin
      engine_credits++;
      if (engine_credits > CREDITS) begin
        fail($sformatf("engine holds %0d credits, more than %0d", engine_credits, CREDITS));
      end
    end

    // traffic manager
    tmd_ready = chance(tmd_ready_rate);
    if (checks_on && tmd_valid === 1'b1 && tmd_ready) begin
      flow = int'(tmd_flow);
      if (unknown({tmd_hdr, tmd_flow, tmd_len, tmd_port})) begin
        fail("unknown header dispatched");
      end else if (flow_head[flow] < 0) begin
        fail($sformatf("header left on flow %0d, which has none parked", flow));
      end else begin
        id = flow_head[flow];
        slice = rec_slice[id];
        if (rec_reset[id] != resets_seen) begin
          fail($sformatf("flow %0d: header %0d from before the core reset left after it", flow, id));
        end else if (!rec_responded[id]) begin
          fail($sformatf("flow %0d: header %0d left before its response", flow, id));
        end else if (tmd_hdr !== vector_word[4 * rec_vector[id] + 3]) begin
          $display("expected %h", vector_word[4 * rec_vector[id] + 3]);
          $display("received %h", tmd_hdr);
          fail($sformatf("flow %0d: header %0d from slice %0d differs from reference vector %0d", flow, id, slice,
                         rec_vector[id]));
        end else if (tmd_len !== rec_len[id]) begin
          fail($sformatf("header %0d: tmd_len %0d, expected %0d", id, tmd_len, rec_len[id]));
        end else if (tmd_port !== vector_word[4 * rec_vector[id] + 2][45:42]) begin
          fail($sformatf("header %0d: tmd_port %0d, expected %0d", id, tmd_port,
                         vector_word[4 * rec_vector[id] + 2][45:42]));
        end else if (slice >= 2 && (phase == PHASE_OFF || phase == PHASE_RAIL_ON)) begin
          fail($sformatf("header %0d dispatched from slice %0d while it is off", id, slice));
        end
        flow_head[flow] = rec_next[id];
        if (flow_head[flow] < 0) begin
          flow_tail[flow] = -1;
        end
        dispatched[slice]++;
        phase_dispatched[phase][slice]++;
        live_count--;
        out_total++;
        last_progress = cycle;
      end
    end

    scan_in = SCAN_W'({rnd(), rnd()});

    // unknown values behind the clamps and at the ports
    if (checks_on) begin
      check_clamp(2, clamp2_a, clamp2_b, clamp2_y);
      check_clamp(3, clamp3_a, clamp3_b, clamp3_y);
      if (unknown({prs_ready, srq_valid, srs_credit, tmd_valid})) begin
        fail($sformatf("unknown handshake output: prs_ready %b srq_valid %b srs_credit %b tmd_valid %b",
                       prs_ready, srq_valid, srs_credit, tmd_valid));
      end
      if (outputs_armed) begin
        output_samples++;
        if (unknown({srq_tag, srq_key, tmd_hdr, tmd_flow, tmd_len, tmd_port})) begin
          fail($sformatf("unknown output: srq_tag %h tmd_flow %h tmd_len %h tmd_port %h", srq_tag, tmd_flow,
                         tmd_len, tmd_port));
        end
      end

      // A scan output shows the last flop of its chain, which can be storage without reset. Each bit is checked
      // from the first sample at which that flop is known, since written storage never goes back to unknown. For
      // slices 2 and 3 the flop is read ahead of the clamp, whose 0 says nothing about it.
      scan_seen = scan_out;
      if (outputs_armed && scan_probe_x >= 0 && scan_probe_x < SCAN_W) begin
        scan_seen[scan_probe_x] = 1'bx;
      end
      for (int i = 0; i < SCAN_W; i++) begin
        if (scan_known[i] && scan_seen[i] !== 1'b0 && scan_seen[i] !== 1'b1) begin
          fail($sformatf("unknown output: scan_out bit %0d is %b, known since cycle %0d", i, scan_seen[i],
                         scan_known_at[i]));
        end
        if (!scan_known[i] && scan_open[i / SLICE_CHAINS] && !unknown(scan_source(i))) begin
          scan_known[i] = 1'b1;
          scan_known_at[i] = cycle;
        end
      end
    end

    // watchdogs
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
    end
    if (checks_on && cycle - last_progress > STALL_CYCLES && (live_count > 0 || presented)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d headers parked", STALL_CYCLES, live_count));
    end
  end

  function automatic logic scan_source(input int bit_index);
    case (bit_index / SLICE_CHAINS)
      2: return dut.u_slice2.scan_out[bit_index % SLICE_CHAINS];
      3: return dut.u_slice3.scan_out[bit_index % SLICE_CHAINS];
      default: return scan_out[bit_index];
    endcase
  endfunction

  task automatic check_clamp(input int slice, input logic [CLAMP_BITS-1:0] a, input logic [CLAMP_BITS-1:0] b,
                             input logic [CLAMP_BITS-1:0] y);
    clamp_samples++;
    if (clamps_closed) begin
      if (y !== '0) begin
        for (int i = CLAMP_BITS - 1; i >= 0; i--) begin
          if (y[i] !== 1'b0) begin
            fail($sformatf("value past the clamp of slice %0d: bit %0d is %b while isolated", slice, i, y[i]));
          end
        end
      end
    end else if (unknown({y[CLAMP_FREE_VALID], y[CLAMP_OUT_VALID]})) begin
      fail($sformatf("value past the clamp of slice %0d: free_valid %b out_valid %b", slice,
                     y[CLAMP_FREE_VALID], y[CLAMP_OUT_VALID]));
    end else if (y[CLAMP_FREE_VALID] && unknown(y[CLAMP_FREE_VALID - 1 -: SLOT_W])) begin
      fail($sformatf("value past the clamp of slice %0d: free_slot %b with free_valid", slice,
                     y[CLAMP_FREE_VALID - 1 -: SLOT_W]));
    end else if (y[CLAMP_OUT_VALID] && unknown(y[CLAMP_OUT_VALID - 1 : SLICE_CHAINS])) begin
      fail($sformatf("value past the clamp of slice %0d: unknown out_hdr or out_port with out_valid", slice));
    end

    // every clamp gate must see the unknown while the rail is off, or the run proves nothing
    if (rail_off) begin
      probe_samples++;
      for (int i = 0; i < CLAMP_BITS; i++) begin
        if (a[i] !== 1'bx && b[i] !== 1'bx) begin
          fail($sformatf("clamp bit %0d of slice %0d sees no unknown while the rail is off", i, slice));
        end
      end
    end
  endtask

  // clamps before the first clk edge
  always #0.5 begin : clamps_early
    if (early_clamp_checks && !checks_on) begin
      check_clamp(2, clamp2_a, clamp2_b, clamp2_y);
      check_clamp(3, clamp3_a, clamp3_b, clamp3_y);
    end
  end

  // ring outputs, sampled at falling edges for the same reason
  always @(negedge ring_clk) begin : ring_side
    if (ring_armed) begin
      ring_samples++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("unknown ring_out_valid");
      end
      if (outputs_armed && unknown(ring_out_data)) begin
        fail($sformatf("unknown ring_out_data %h", ring_out_data));
      end
    end
  end

  // ring master
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 6'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 48'({rnd(), rnd()});
    if (ring_out_valid !== 1'b1 || ring_out_data[47:32] !== {write, 1'b1, 6'd0, address}) begin
      fail($sformatf("ring access to %h not answered: valid %b frame %h", address, ring_out_valid, ring_out_data));
    end
    if (write && ring_out_data[31:0] !== data) begin
      fail($sformatf("ring write to %h returned data %h", address, ring_out_data[31:0]));
    end
    answer = ring_out_data[31:0];
    @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    logic [31:0] answer;
    ring_access(1'b1, ADDR_SLICE_CTRL, value, answer);
    ctrl_shadow = value;
    repeat (8) @(negedge clk);
  endtask

  task automatic set_ctrl_bit(input int bit_index, input bit value);
    logic [31:0] ctrl;
    ctrl = ctrl_shadow;
    ctrl[bit_index] = value;
    write_ctrl(ctrl);
  endtask

  task automatic check_status();
    logic [31:0] status;
    repeat (12) @(negedge ring_clk);
    ring_read(ADDR_SLICE_STATUS, status);
    if (status[8:0] !== {1'b0, ctrl_shadow[7:0]}) begin
      fail($sformatf("SLICE_STATUS %h with SLICE_CTRL %h", status, ctrl_shadow));
    end
  endtask

  task automatic wait_parked_zero(input int slice);
    logic [31:0] parked;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(ADDR_PARKED + 8'(slice), parked);
      if (parked[8:0] === 9'd0) begin
        return;
      end
      repeat (2) @(negedge ring_clk);
    end
    fail($sformatf("PARKED[%0d] never reached 0", slice));
  endtask

  task automatic forge_response(input int slice, input int slot);
    int pick;
    pick = -1;
    for (int i = 0; i < POOL && pick < 0; i++) begin
      if (!lookup_used[i]) begin
        pick = i;
      end
    end
    lookup_used[pick] = 1'b1;
    lookup_id[pick] = -1;
    lookup_tag[pick] = {epoch_value, 7'(rnd()), 2'(slice), 8'(slot)};
    lookup_action[pick] = {rnd(), rnd()};
    lookup_due[pick] = cycle;
    if (pick >= lookup_top) begin
      lookup_top = pick + 1;
    end
    lookup_count++;
  endtask

  // The checks follow one cycle after the rail goes off and stop before it comes back, so that no check samples
  // the wrapper outputs in the time step in which they change.
  task automatic set_rail(input bit off);
    if (!off) begin
      rail_off = 1'b0;
    end
    dut.u_slice2.supply_off = off;
    dut.u_slice3.supply_off = off;
    @(negedge clk);
    rail_off = off;
    if (off) begin
      clamps_closed = 1'b1;
    end
  endtask

  // power sequences, one control per write
  task automatic power_down();
    set_ctrl_bit(2, 1'b0);
    set_ctrl_bit(3, 1'b0);
    repeat (9) @(negedge ring_clk);
    wait_parked_zero(2);
    wait_parked_zero(3);
    close_scan(2);
    close_scan(3);
    if (isolation_mode != "off") begin
      set_ctrl_bit(4, 1'b1);
      set_ctrl_bit(5, 1'b1);
    end
    set_ctrl_bit(6, 1'b1);
    set_ctrl_bit(7, 1'b1);
    check_status();
  endtask

  task automatic power_up();
    set_ctrl_bit(6, 1'b0);
    set_ctrl_bit(7, 1'b0);
    set_ctrl_bit(4, 1'b0);
    set_ctrl_bit(5, 1'b0);
    scan_open[2] = 1'b1;
    scan_open[3] = 1'b1;
    set_ctrl_bit(2, 1'b1);
    set_ctrl_bit(3, 1'b1);
    check_status();
  endtask

  // The parser presents a header from before rst_n rises, and it must transfer in cycle 3 after the reset.
  task automatic power_on_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    prs_enable = 1'b1;
    await_first_accept = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    ctrl_shadow = SLICE_CTRL_RESET;
    repeat (4) @(negedge clk);
    checks_on = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_armed = 1'b1;
  endtask

  // Power-up in the half-port profile: VDD_SW off and both resets low before clk starts. The resets are unknown
  // for the first nanosecond, so that every flop with an asynchronous set sees them fall. From then on every
  // clamp must hold 0, clk edge or not.
  task automatic power_on_half();
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    dut.u_slice2.supply_off = 1'b1;
    dut.u_slice3.supply_off = 1'b1;
    rail_off = 1'b1;
    clamps_closed = 1'b1;
    enter_phase(PHASE_OFF);
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    early_clamp_checks = 1'b1;
    wait (clk === 1'b1);
    $display("INFO first clk edge at %0.3f ns, %0d clamp samples before it", $realtime, clamp_samples / 2);
    repeat (4) @(negedge clk);
    power_on_reset();
    repeat (300) @(negedge clk);

    enter_phase(PHASE_RAIL_ON);
    set_rail(1'b0);
    repeat (100) @(negedge clk);
    clamps_closed = 1'b0;
    enter_phase(PHASE_FULL);
    power_up();
  endtask

  // Core reset alone, asserted inside a high phase of clk so that no transfer sampled at the falling edge before
  // it is cut short. Every header in the block is lost, and the lookups outstanding become stale.
  task automatic core_reset();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    resets_seen++;
    if (!$test$plusargs("keep_headers_on_reset")) begin
      for (int f = 0; f < FLOWS; f++) begin
        flow_head[f] = -1;
        flow_tail[f] = -1;
      end
      lost_total += live_count;
      live_count = 0;
    end
    for (int i = 0; i < lookup_top; i++) begin
      if (lookup_used[i]) begin
        lookup_id[i] = -1;
        stale_total++;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      steered[s] = 0;
      dispatched[s] = 0;
    end
    repeat (4) @(negedge clk);
    await_first_accept = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("INFO cycle %0d: core reset released, %0d headers lost, %0d lookups stale", cycle, lost_total,
             stale_total);
  endtask

  // The slice must come back from the rail-off phase without its state, or the power-up proves little.
  task automatic check_lost_state(input logic free_valid, input logic out_valid, input logic [255:0] out_hdr,
                                  input int slice);
    int unknown_bits;
    unknown_bits = 0;
    for (int i = 0; i < 256; i++) begin
      unknown_bits += out_hdr[i] === 1'bx ? 1 : 0;
    end
    $display("INFO slice %0d netlist outputs at the end of the rail-off phase: free_valid %b out_valid %b, %0d of 256 out_hdr bits unknown",
             slice, free_valid, out_valid, unknown_bits);
    if (free_valid !== 1'bx || out_valid !== 1'bx) begin
      fail($sformatf("slice %0d kept a known free_valid or out_valid through the rail-off phase", slice));
    end
  endtask

  task automatic report_scan(input string when);
    string unknown_list;
    unknown_list = "";
    for (int i = 0; i < SCAN_W; i++) begin
      if (!scan_known[i]) begin
        unknown_list = $sformatf("%s %0d", unknown_list, i);
      end
    end
    if (unknown_list == "") begin
      unknown_list = " none";
    end
    $display("INFO scan_out bits not yet known %s:%s", when, unknown_list);
  endtask

  task automatic arm_outputs();
    report_scan("with all slices on");
    outputs_armed = 1'b1;
  endtask

  // The scan bits of a slice on VDD_SW are checked again once its clamps are open after power-up, from the
  // first sample at which each is known, because the power cycle loses the state of its chains.
  task automatic close_scan(input int slice);
    scan_open[slice] = 1'b0;
    for (int c = 0; c < SLICE_CHAINS; c++) begin
      scan_known[slice * SLICE_CHAINS + c] = 1'b0;
    end
  endtask

  task automatic enter_phase(input int next);
    $display("INFO cycle %0d: phase %0d", cycle, next);
    phase = next;
  endtask

  task automatic drain();
    longint limit;
    prs_enable = 1'b0;
    limit = cycle + 4000;
    while ((presented || live_count > 0 || lookup_count > 0) && !failed) begin
      if (cycle > limit) begin
        fail($sformatf("%0d headers never left, %0d lookups held by the engine", live_count, lookup_count));
      end
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    repeat (12) @(negedge ring_clk);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(ADDR_HDR_IN + 8'(s), value);
      if (value !== 32'(steered[s])) begin
        fail($sformatf("HDR_IN[%0d] %0d, %0d headers steered", s, value, steered[s]));
      end
      ring_read(ADDR_HDR_OUT + 8'(s), value);
      if (value !== 32'(dispatched[s])) begin
        fail($sformatf("HDR_OUT[%0d] %0d, %0d headers dispatched", s, value, dispatched[s]));
      end
      ring_read(ADDR_PARKED + 8'(s), value);
      if (value !== 32'd0) begin
        fail($sformatf("PARKED[%0d] %0d after the drain", s, value));
      end
    end
  endtask

  task automatic load_vectors();
    for (int i = 0; i < VECTORS * 4; i++) begin
      vector_word[i] = 'x;
    end
    $readmemh(vector_file, vector_word);
    vector_count = 0;
    while (vector_count < VECTORS && !unknown(vector_word[4 * vector_count + 3])) begin
      if (unknown({vector_word[4 * vector_count], vector_word[4 * vector_count + 1], vector_word[4 * vector_count + 2]}) ||
          vector_word[4 * vector_count + 1] > 256'd31 || vector_word[4 * vector_count + 2][255:64] != '0) begin
        fail($sformatf("reference vector %0d is malformed", vector_count));
      end
      vector_count++;
    end
    if (vector_count == 0) begin
      fail($sformatf("no reference vectors in %s", vector_file));
    end
    $display("INFO %0d reference vectors from %s", vector_count, vector_file);
  endtask

  task automatic report_phases();
    string names [PHASES];
    names[PHASE_FULL] = "all slices on";
    names[PHASE_DOWN] = "power-down";
    names[PHASE_OFF] = "VDD_SW off, outputs unknown";
    names[PHASE_RAIL_ON] = "VDD_SW on, isolated";
    names[PHASE_UP] = "after power-up";
    names[PHASE_RESET] = "after a core reset";
    for (int p = 0; p < PHASES; p++) begin
      $display("INFO phase %0d (%s): steered %0d %0d %0d %0d, dispatched %0d %0d %0d %0d", p, names[p],
               phase_steered[p][0], phase_steered[p][1], phase_steered[p][2], phase_steered[p][3],
               phase_dispatched[p][0], phase_dispatched[p][1], phase_dispatched[p][2], phase_dispatched[p][3]);
    end
  endtask

  task automatic init();
    failed = 1'b0;
    cycle = 0;
    phase = PHASE_FULL;
    checks_on = 1'b0;
    outputs_armed = 1'b0;
    clamps_closed = 1'b0;
    rail_off = 1'b0;
    early_clamp_checks = 1'b0;
    ring_armed = 1'b0;
    last_progress = 0;
    clamp_samples = 0;
    output_samples = 0;
    ring_samples = 0;
    probe_samples = 0;
    edges_since_reset = 0;
    await_first_accept = 1'b0;
    first_accepts = 0;
    lost_total = 0;
    stale_total = 0;
    resets_seen = 0;
    for (int i = 0; i < SCAN_W; i++) begin
      scan_known[i] = 1'b0;
      scan_known_at[i] = -1;
    end
    for (int i = 0; i < SCAN_W / SLICE_CHAINS + 1; i++) begin
      scan_open[i] = i != 2 && i != 3;
    end
    next_id = 0;
    live_count = 0;
    accepted_total = 0;
    out_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      steered[s] = 0;
      dispatched[s] = 0;
      for (int p = 0; p < PHASES; p++) begin
        phase_steered[p][s] = 0;
        phase_dispatched[p][s] = 0;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      flow_head[f] = -1;
      flow_tail[f] = -1;
      last_accept[f] = -100;
    end
    for (int i = 0; i < POOL; i++) begin
      lookup_used[i] = 1'b0;
    end
    lookup_top = 0;
    lookup_count = 0;
    engine_credits = 0;
    forged_sent = 0;
    epoch_value = 1'b1;
    trip_min = 20;
    trip_max = 150;
    prs_enable = 1'b0;
    prs_rate = 90;
    presented = 1'b0;
    presented_id = -1;
    tmd_ready_rate = 95;
    ctrl_shadow = SLICE_CTRL_RESET;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    prs_valid = 1'b0;
    prs_hdr = '0;
    prs_key = '0;
    prs_flow = '0;
    prs_len = '0;
    prs_l3_off = '0;
    srq_ready = 1'b0;
    srs_valid = 1'b0;
    srs_tag = '0;
    srs_action = '0;
    tmd_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin : run
    int prior [SLICES];
    init();
    vector_file = "tests/cases/rewrite_vectors.hex";
    void'($value$plusargs("vectors=%s", vector_file));
    isolation_mode = "on";
    void'($value$plusargs("isolation=%s", isolation_mode));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    start_mode = "random";
    void'($value$plusargs("start=%s", start_mode));
    first_accept_cycle = 3;
    void'($value$plusargs("first_accept_cycle=%d", first_accept_cycle));
    scan_probe_x = -1;
    void'($value$plusargs("scan_probe_x=%d", scan_probe_x));
    rail_start = "on";
    void'($value$plusargs("rail_start=%s", rail_start));
    prng = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
    load_vectors();
    $display("INFO seed %0d, isolation %s, flops starting %s, VDD_SW %s at power-up", seed, isolation_mode,
             start_mode, rail_start);

    // all four slices, lookups held back by the quiet period
    if (rail_start == "off") begin
      power_on_half();
      repeat (700) @(negedge clk);
    end else begin
      repeat (4) @(negedge clk);
      power_on_reset();
      power_up();
      while (cycle < QUIET_CYCLES + 700) begin
        @(negedge clk);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (phase_dispatched[PHASE_FULL][s] == 0) begin
        fail($sformatf("slice %0d dispatched no header with all slices on", s));
      end
    end
    arm_outputs();

    // power-down while the parser keeps presenting
    enter_phase(PHASE_DOWN);
    power_down();
    repeat (20) @(negedge clk);

    enter_phase(PHASE_OFF);
    set_rail(1'b1);
    repeat (300) @(negedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      forge_response(2, slot);
      forge_response(3, slot);
    end
    repeat (900) @(negedge clk);

    // rail back on with the slices isolated and in reset
    check_lost_state(dut.u_slice2.netlist_free_valid, dut.u_slice2.netlist_out_valid, dut.u_slice2.netlist_out_hdr, 2);
    check_lost_state(dut.u_slice3.netlist_free_valid, dut.u_slice3.netlist_out_valid, dut.u_slice3.netlist_out_hdr, 3);
    enter_phase(PHASE_RAIL_ON);
    set_rail(1'b0);
    repeat (100) @(negedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      forge_response(2, slot);
      forge_response(3, slot);
    end
    repeat (60) @(negedge clk);
    for (int s = 2; s < SLICES; s++) begin
      if (phase_steered[PHASE_OFF][s] != 0 || phase_steered[PHASE_RAIL_ON][s] != 0) begin
        fail($sformatf("slice %0d took headers while off", s));
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (phase_dispatched[PHASE_OFF][s] == 0) begin
        fail($sformatf("slice %0d dispatched no header while slices 2 and 3 were off", s));
      end
    end

    // The clamps open one clk cycle after the isolation copy, itself up to three edges after the ring write.
    enter_phase(PHASE_UP);
    set_ctrl_bit(6, 1'b0);
    set_ctrl_bit(7, 1'b0);
    clamps_closed = 1'b0;
    set_ctrl_bit(4, 1'b0);
    set_ctrl_bit(5, 1'b0);
    scan_open[2] = 1'b1;
    scan_open[3] = 1'b1;
    set_ctrl_bit(2, 1'b1);
    set_ctrl_bit(3, 1'b1);
    for (int s = 0; s < SLICES; s++) begin
      prior[s] = phase_dispatched[PHASE_UP][s];
    end
    repeat (700) @(negedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (phase_steered[PHASE_UP][s] == 0 || phase_dispatched[PHASE_UP][s] == 0) begin
        fail($sformatf("slice %0d took %0d and dispatched %0d headers after power-up", s,
                       phase_steered[PHASE_UP][s], phase_dispatched[PHASE_UP][s]));
      end
    end

    // core reset in mid-traffic, then the quiet period and all four slices again
    enter_phase(PHASE_RESET);
    core_reset();
    repeat (QUIET_CYCLES + 600) @(negedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (phase_steered[PHASE_RESET][s] == 0 || phase_dispatched[PHASE_RESET][s] == 0) begin
        fail($sformatf("slice %0d took %0d and dispatched %0d headers after the core reset", s,
                       phase_steered[PHASE_RESET][s], phase_dispatched[PHASE_RESET][s]));
      end
    end

    drain();
    if (accepted_total != out_total + lost_total) begin
      fail($sformatf("%0d headers accepted, %0d dispatched and %0d lost in the core reset", accepted_total,
                     out_total, lost_total));
    end
    if (engine_credits != CREDITS) begin
      fail($sformatf("engine holds %0d credits after the run, %0d granted", engine_credits, CREDITS));
    end
    check_status();
    check_counters();

    report_phases();
    report_scan("at the end");
    if (first_accepts != 2) begin
      fail($sformatf("%0d headers checked in the first cycle after a reset, expected 2", first_accepts));
    end
    $display("INFO %0d headers in, %0d out, %0d lost in the core reset, %0d forged or stale responses, %0d cycles",
             accepted_total, out_total, lost_total, forged_sent, cycle);
    $display("INFO samples: %0d clamp, %0d clamp with the rail off, %0d all outputs, %0d ring", clamp_samples,
             probe_samples, output_samples, ring_samples);
    if (!failed) begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule
