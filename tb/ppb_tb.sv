`timescale 1ns/1ps

module ppb_tb;

  import ppb_pkg::*;

  localparam int CONTEXTS = CONTEXTS_DEFAULT;
  localparam int WORKLOAD_TRIP = 900 * CONTEXTS / 256;
  localparam int WINDOW_CYCLES = 2000;
  localparam int ADVANCE_CYCLES = 4;
  localparam int RECORDS = 32768;
  localparam int VECTORS = 4096;
  localparam int QUIET_LAST_EDGE = QUIET_CYCLES + 2;
  localparam int CREDIT_COUNT_EDGE = 16;
  localparam int MAX_CYCLES = 40000;
  localparam int STALL_CYCLES = 4000;
  localparam int HEAD_CYCLES = 2000;
  localparam int CLAMP_GATES = 278;

  localparam logic [31:0] RING_ID_VALUE = 32'h5050_4201;
  localparam logic [31:0] SLICE_CTRL_RESET = 32'h0000_00f3;
  localparam logic [7:0] ADDR_RING_ID = 8'h00;
  localparam logic [7:0] ADDR_SLICE_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HDR_IN = 8'h10;
  localparam logic [7:0] ADDR_HDR_OUT = 8'h14;
  localparam logic [7:0] ADDR_PARKED = 8'h18;

  localparam int FLOWS_ROUND_ROBIN = 0;
  localparam int FLOWS_RANDOM = 1;
  localparam int PROFILE_REWRITE = 0;
  localparam int PROFILE_CORNER = 1;
  localparam int PROFILE_VECTOR = 2;
  localparam int TRIP_RANDOM = 0;
  localparam int TRIP_CHAIN = 1;

  // ports of the block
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

  // run control
  string test_name;
  int unsigned seed;
  longint unsigned prng;
  bit failed;
  bit started;
  longint cycle;
  int since_release;
  bit reset_now;
  bit reset_prev;
  bit por_done;
  int era;
  longint last_progress;

  // header records, indexed by the id carried in the low key bits
  logic [255:0] rec_hdr [RECORDS];
  logic [159:0] rec_key [RECORDS];
  logic [6:0] rec_flow [RECORDS];
  logic [13:0] rec_len [RECORDS];
  logic [4:0] rec_off [RECORDS];
  logic [63:0] rec_action [RECORDS];
  logic [9:0] rec_tag [RECORDS];
  int rec_vector [RECORDS];
  int rec_era [RECORDS];
  bit rec_accepted [RECORDS];
  bit rec_requested [RECORDS];
  bit rec_responded [RECORDS];
  bit rec_out [RECORDS];
  longint rec_answered [RECORDS];
  int next_id;
  int flow_queue [FLOWS][$];
  longint head_since [FLOWS];
  int slot_owner [SLICES][256];
  int live_count;
  int accepted_total;
  int requested_total;
  int out_total;
  int lost_total;
  int steered [SLICES];
  int dispatched [SLICES];
  bit slice_off [SLICES];

  // reference vectors: header, offset, action, expected output
  logic [255:0] vector_word [VECTORS * 4];
  int vector_count;
  int vector_next;

  // parser driver
  bit prs_enable;
  int prs_rate;
  int flow_mode;
  int flow_base;
  int flow_count;
  int flow_pointer;
  int hdr_profile;
  int prs_target;
  int prs_issued;
  bit prs_ignore_spacing;
  bit presented;
  int presented_id;
  longint last_transfer [FLOWS];
  int first_prs_edge;

  // search engine model
  typedef struct {
    int id;
    logic [17:0] tag;
    logic [63:0] action;
    longint due;
    bit stale;
  } lookup_t;

  lookup_t lookups [$];
  int engine_credits;
  int engine_start_edge;
  int stale_hold_edge;
  int trip_mode;
  int trip_min;
  int trip_max;
  int chain_step;
  longint chain_time [FLOWS];
  int srq_ready_rate;
  bit [3:0] hold_slices;
  int release_bank;
  int release_slice;
  int hold_id;
  bit hold_all;
  bit skid_hold;
  int skid_base;
  int skid_requests;
  int skid_id;
  int skid_gap_id;
  bit skid_gap_open;
  int held_from;
  int held_to;
  int responses_sent;
  int stale_sent;
  int stale_same_epoch;
  int forged_sent;
  int stale_discarded;
  int first_credit_edge;
  int first_srq_edge;
  int grant_pulses;
  bit epoch_known;
  bit epoch_value;
  bit srq_stalled;
  logic [17:0] srq_tag_held;
  logic [159:0] srq_key_held;

  // traffic manager sink
  int tmd_ready_rate;
  bit tmd_stalled;
  logic [255:0] tmd_hdr_held;
  logic [6:0] tmd_flow_held;
  logic [13:0] tmd_len_held;
  logic [3:0] tmd_port_held;
  int first_tmd_edge;
  bit tmd_hold_known;
  logic [255:0] tmd_hdr_last;
  logic [6:0] tmd_flow_last;
  logic [13:0] tmd_len_last;
  logic [3:0] tmd_port_last;
  int measure_flow;
  longint measure_last;
  int measure_gap;
  bit advance_stall;
  longint ready_low_edge;

  // ring master
  bit ring_checking;
  int ring_since;
  bit ring_expect_valid;
  logic [47:0] ring_expect_data;
  bit ring_expect_any_data;
  logic [31:0] ring_shadow;
  logic [31:0] ring_answer_data;
  logic [31:0] ring_answer_log [$];
  int ring_answers;
  int ring_dropped;

  // probes bound into the block
  typedef struct {
    logic [7:0] slot;
    logic [63:0] action;
  } action_t;

  action_t action_pending [SLICES][$];
  int action_stores [SLICES];
  int action_writes [SLICES];
  int clamp_gates [SLICES];
  int supplies [SLICES];
  bit probes_bound;
  bit clamp_closed [SLICES];
  bit supply_off [SLICES];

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
      $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // slice number from a probe's instance path
  function automatic int path_index(input string path, input string name);
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] >= "0" &&
          path[i + name.len()] <= "3") begin
        return int'(path[i + name.len()] - "0");
      end
    end
    return -1;
  endfunction

  function automatic int probe_slice(input string path);
    return path_index(path, "slice");
  endfunction

  function automatic int probe_clamp(input string path);
    return path_index(path, "clamp");
  endfunction

  function automatic void supply_found(input int slice);
    supplies[slice]++;
  endfunction

  function automatic void action_store_found(input int slice);
    if (slice >= 0) begin
      action_stores[slice]++;
    end
  endfunction

  function automatic void clamp_gate_found(input int slice);
    clamp_gates[slice]++;
  endfunction

  function automatic void clamp_open(input int slice, input string path);
    if (por_done) begin
      fail($sformatf("clamp gate %s open while slice %0d is isolated", path, slice));
    end
  endfunction

  // Writes in or just after a core reset are not judged, because the reset clears the response queue and the
  // slices a cycle apart.
  function automatic void action_written(input int slice, input logic [7:0] slot, input logic [63:0] action);
    if (slice < 0 || !por_done || !rst_n || since_release <= 2) begin
      return;
    end
    action_writes[slice]++;
    for (int i = 0; i < action_pending[slice].size(); i++) begin
      if (action_pending[slice][i].slot == slot && action_pending[slice][i].action == action) begin
        action_pending[slice].delete(i);
        return;
      end
    end
    fail($sformatf("action store of slice %0d written at slot %0d with %h, which no applied response carries",
                   slice, slot, action));
  endfunction

  function automatic logic [7:0] get_byte(input logic [255:0] hdr, input int index);
    return hdr[255 - 8 * index -: 8];
  endfunction

  // rewrite rules of the specification
  function automatic logic [255:0] rewrite(input logic [255:0] hdr, input logic [4:0] offset,
                                           input logic [63:0] action);
    logic [7:0] bytes [32];
    logic [255:0] result;
    logic [41:0] mac;
    logic [11:0] vlan;
    logic [5:0] dscp;
    logic [15:0] old_tos;
    logic [15:0] new_tos;
    logic [15:0] old_ttl;
    logic [15:0] new_ttl;
    logic [15:0] checksum;
    logic [31:0] sum;
    int o;

    for (int i = 0; i < 32; i++) begin
      bytes[i] = hdr[255 - 8 * i -: 8];
    end
    o = int'(offset);
    mac = action[41:0];
    vlan = action[57:46];
    dscp = action[63:58];

    // next-hop mac, upper six bits kept
    if (o - 18 >= 0) begin
      bytes[o - 18][1:0] = mac[41:40];
    end
    for (int k = 1; k <= 5; k++) begin
      if (o - 18 + k >= 0) begin
        bytes[o - 18 + k] = mac[47 - 8 * k -: 8];
      end
    end

    // vlan id, pcp and dei kept
    if (o - 4 >= 0) begin
      bytes[o - 4][3:0] = vlan[11:8];
    end
    if (o - 3 >= 0) begin
      bytes[o - 3] = vlan[7:0];
    end

    // ipv4 with the checksum inside the header
    if (o <= 20 && bytes[o][7:4] == 4'd4) begin
      old_tos = {bytes[o], bytes[o + 1]};
      bytes[o + 1] = {dscp, bytes[o + 1][1:0]};
      new_tos = {bytes[o], bytes[o + 1]};
      old_ttl = {bytes[o + 8], bytes[o + 9]};
      if (bytes[o + 8] != 8'd0) begin
        bytes[o + 8] = bytes[o + 8] - 8'd1;
      end
      new_ttl = {bytes[o + 8], bytes[o + 9]};
      checksum = {bytes[o + 10], bytes[o + 11]};
      sum = {16'd0, ~checksum} + {16'd0, ~old_tos} + {16'd0, new_tos} + {16'd0, ~old_ttl} + {16'd0, new_ttl};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
      checksum = ~sum[15:0];
      bytes[o + 10] = checksum[15:8];
      bytes[o + 11] = checksum[7:0];
    end

    for (int i = 0; i < 32; i++) begin
      result[255 - 8 * i -: 8] = bytes[i];
    end
    return result;
  endfunction

  function automatic logic [255:0] set_byte(input logic [255:0] hdr, input int index, input logic [7:0] value);
    logic [255:0] result;
    result = hdr;
    if (index >= 0 && index < 32) begin
      result[255 - 8 * index -: 8] = value;
    end
    return result;
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = rnd();
    end
    return value;
  endfunction

  function automatic logic [63:0] random_action();
    return {rnd(), rnd()};
  endfunction

  // header generation
  task automatic make_header(output logic [255:0] hdr, output logic [4:0] offset, output int vector);
    int o;
    int pick;
    logic [7:0] ttl;
    logic [15:0] checksum;

    vector = -1;
    hdr = random_bits256();
    if (hdr_profile == PROFILE_VECTOR && vector_next < vector_count) begin
      vector = vector_next;
      vector_next++;
      hdr = vector_word[4 * vector];
      offset = vector_word[4 * vector + 1][4:0];
    end else if (hdr_profile == PROFILE_REWRITE) begin
      o = range(18, 20);
      offset = 5'(o);
      hdr = set_byte(hdr, o, 8'h45);
      hdr = set_byte(hdr, o + 8, 8'(range(2, 255)));
    end else begin
      o = range(0, 31);
      offset = 5'(o);
      pick = range(0, 9);
      if (pick < 7) begin
        hdr = set_byte(hdr, o, {4'h4, 4'(range(0, 15))});
      end
      pick = range(0, 5);
      ttl = pick == 0 ? 8'd0 : pick == 1 ? 8'd1 : pick == 2 ? 8'd2 : pick == 3 ? 8'hff : 8'(rnd());
      hdr = set_byte(hdr, o + 8, ttl);
      pick = range(0, 3);
      checksum = pick == 0 ? 16'h0000 : pick == 1 ? 16'hffff : 16'(rnd());
      hdr = set_byte(hdr, o + 10, checksum[15:8]);
      hdr = set_byte(hdr, o + 11, checksum[7:0]);
    end
  endtask

  function automatic bit flow_eligible(input int flow);
    if (prs_ignore_spacing) begin
      return 1'b1;
    end
    return (cycle + 1 - last_transfer[flow]) >= 4;
  endfunction

  function automatic int pick_flow();
    int flow;
    if (flow_mode == FLOWS_ROUND_ROBIN) begin
      for (int i = 0; i < flow_count; i++) begin
        flow = flow_base + (flow_pointer + i) % flow_count;
        if (flow_eligible(flow)) begin
          flow_pointer = (flow_pointer + i + 1) % flow_count;
          return flow;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        flow = flow_base + int'(rnd() % flow_count);
        if (flow_eligible(flow)) begin
          return flow;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit lookup_held(input lookup_t entry);
    logic [1:0] slice;
    logic [1:0] bank;
    if (entry.id < 0) begin
      return 1'b0;
    end
    if (entry.stale) begin
      return since_release < stale_hold_edge;
    end
    slice = entry.tag[9:8];
    bank = entry.tag[1:0];
    if (skid_hold && int'(entry.tag[16:10]) >= skid_base && entry.id != skid_id &&
        !(skid_gap_open && entry.id == skid_gap_id)) begin
      return 1'b1;
    end
    if (hold_all || entry.id == hold_id || (entry.id >= held_from && entry.id < held_to)) begin
      return 1'b1;
    end
    if (hold_slices[slice] && !(release_bank >= 0 && int'(bank) == release_bank &&
                                (release_slice < 0 || int'(slice) == release_slice))) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit engine_busy();
    foreach (lookups[i]) begin
      if (!lookups[i].stale && !lookup_held(lookups[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int trip_time(input int flow);
    longint due;
    if (trip_mode == TRIP_CHAIN) begin
      chain_step = chain_step % 16 + 1;
      due = chain_time[flow] + chain_step;
      if (due < cycle) begin
        due = cycle;
      end
      chain_time[flow] = due;
      return int'(due - cycle) + 1;
    end
    return range(trip_min, trip_max);
  endfunction

  // core reset loses the parked headers and leaves the lookups stale
  function automatic void on_core_reset();
    for (int f = 0; f < FLOWS; f++) begin
      while (flow_queue[f].size() > 0) begin
        void'(flow_queue[f].pop_front());
        lost_total++;
      end
    end
    foreach (lookups[i]) begin
      lookups[i].stale = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      steered[s] = 0;
      dispatched[s] = 0;
      action_pending[s].delete();
      for (int slot = 0; slot < 256; slot++) begin
        slot_owner[s][slot] = -1;
      end
    end
    live_count = 0;
    era++;
    epoch_value = ~epoch_value;
    srq_stalled = 1'b0;
    tmd_stalled = 1'b0;
    first_prs_edge = -1;
    first_credit_edge = -1;
    first_srq_edge = -1;
    first_tmd_edge = -1;
    grant_pulses = 0;
  endfunction

  // clocks
  initial begin
    real period_ns;
    real half_low;
    real half_high;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_low = $floor(period_ns * 500.0) / 1000.0;
    half_high = period_ns - half_low;
    clk = 1'b0;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // ring clock at an odd phase to the core clock
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // core clock domain: parser, engine, sink and scoreboard
  always @(posedge clk) begin
    int id;
    int flow;
    int slice;
    int slot;
    int pick;
    longint best_due;
    logic [255:0] hdr;
    logic [255:0] expected;
    logic [4:0] offset;
    int vector;
    lookup_t entry;

    if (started) begin
      cycle++;
      reset_prev = reset_now;
      if (!rst_n) begin
        since_release = 0;
      end else if (since_release < 1000000) begin
        since_release++;
      end
      reset_now = !rst_n || (since_release >= 1 && since_release <= 2);
      if (!rst_n && !reset_prev) begin
        on_core_reset();
      end

      // outputs while the block is in reset
      if (reset_prev && cycle > 4) begin
        if (prs_ready || srq_valid || srs_credit || tmd_valid) begin
          fail($sformatf("output active in reset: prs_ready %0d srq_valid %0d srs_credit %0d tmd_valid %0d",
                         prs_ready, srq_valid, srs_credit, tmd_valid));
        end
      end

      // parser
      if (!reset_now && prs_valid && prs_ready && presented) begin
        id = presented_id;
        rec_accepted[id] = 1'b1;
        rec_era[id] = era;
        if (flow_queue[rec_flow[id]].size() == 0) begin
          head_since[rec_flow[id]] = cycle;
        end
        flow_queue[rec_flow[id]].push_back(id);
        last_transfer[rec_flow[id]] = cycle;
        live_count++;
        accepted_total++;
        presented = 1'b0;
        last_progress = cycle;
        if (first_prs_edge < 0) begin
          first_prs_edge = since_release;
        end
      end
      if (!presented && prs_enable && prs_issued < prs_target && chance(prs_rate)) begin
        flow = pick_flow();
        if (flow >= 0) begin
          make_header(hdr, offset, vector);
          id = next_id;
          next_id++;
          if (next_id >= RECORDS) begin
            fail("record space exhausted");
          end
          rec_hdr[id] = hdr;
          rec_off[id] = offset;
          rec_flow[id] = 7'(flow);
          rec_len[id] = 14'(rnd());
          rec_key[id] = {rnd(), rnd(), rnd(), rnd(), 32'(id)};
          rec_vector[id] = vector;
          rec_accepted[id] = 1'b0;
          rec_requested[id] = 1'b0;
          rec_responded[id] = 1'b0;
          rec_out[id] = 1'b0;
          rec_action[id] = vector >= 0 ? vector_word[4 * vector + 2][63:0] : random_action();
          presented = 1'b1;
          presented_id = id;
          prs_issued++;
        end
      end
      if (presented) begin
        prs_valid <= 1'b1;
        prs_hdr <= rec_hdr[presented_id];
        prs_key <= rec_key[presented_id];
        prs_flow <= rec_flow[presented_id];
        prs_len <= rec_len[presented_id];
        prs_l3_off <= rec_off[presented_id];
      end else begin
        prs_valid <= 1'b0;
        prs_hdr <= random_bits256();
        prs_key <= {rnd(), rnd(), rnd(), rnd(), rnd()};
        prs_flow <= 7'(rnd());
        prs_len <= 14'(rnd());
        prs_l3_off <= 5'(rnd());
      end

      // engine credits
      if (!rst_n) begin
        engine_credits = 0;
      end else if (srs_credit && !reset_prev) begin
        if (since_release < CREDIT_COUNT_EDGE) begin
          fail($sformatf("credit pulse at edge %0d after reset release, before the engine must count",
                         since_release));
        end
        if (first_credit_edge < 0) begin
          first_credit_edge = since_release;
        end
        if (since_release <= 100) begin
          grant_pulses++;
        end
        if (since_release >= engine_start_edge) begin
          engine_credits++;
        end
        if (engine_credits > CREDITS) begin
          fail($sformatf("engine holds %0d credits, more than %0d", engine_credits, CREDITS));
        end
        last_progress = cycle;
      end

      // search requests
      if (!reset_now && srq_stalled) begin
        if (!srq_valid || srq_tag !== srq_tag_held || srq_key !== srq_key_held) begin
          fail("search request changed while srq_ready was low");
        end
      end
      srq_stalled = 1'b0;
      if (!reset_now && srq_valid && since_release <= QUIET_CYCLES) begin
        fail($sformatf("search request at edge %0d after reset release, inside the quiet period", since_release));
      end
      if (!reset_now && srq_valid && srq_ready) begin
        id = int'(srq_key[31:0]);
        slice = int'(srq_tag[9:8]);
        slot = int'(srq_tag[7:0]);
        if (first_srq_edge < 0) begin
          first_srq_edge = since_release;
        end
        if (id < 0 || id >= next_id || !rec_accepted[id] || rec_era[id] != era) begin
          fail($sformatf("search request with unknown key %h", srq_key));
        end else if (srq_key !== rec_key[id]) begin
          fail($sformatf("search key of header %0d changed: %h", id, srq_key));
        end else if (rec_requested[id]) begin
          fail($sformatf("header %0d requested twice", id));
        end else if (srq_tag[16:10] !== rec_flow[id]) begin
          fail($sformatf("tag flow %0d of header %0d, flow %0d", srq_tag[16:10], id, rec_flow[id]));
        end else if (slot >= CONTEXTS) begin
          fail($sformatf("tag slot %0d beyond %0d contexts", slot, CONTEXTS));
        end else if (slice_off[slice]) begin
          fail($sformatf("header %0d steered to slice %0d, which is off", id, slice));
        end
        if (epoch_known && srq_tag[17] != epoch_value) begin
          fail("epoch of the search tag does not follow the core resets");
        end
        epoch_known = 1'b1;
        epoch_value = srq_tag[17];
        if (slot_owner[slice][slot] >= 0) begin
          pick = slot_owner[slice][slot];
          if (!rec_out[pick] && !rec_responded[pick]) begin
            fail($sformatf("slot %0d of slice %0d given to header %0d while header %0d awaits its response",
                           slot, slice, id, pick));
          end
        end
        slot_owner[slice][slot] = id;
        rec_requested[id] = 1'b1;
        rec_tag[id] = srq_tag[9:0];
        steered[slice]++;
        requested_total++;
        entry.id = id;
        entry.tag = srq_tag;
        entry.action = rec_action[id];
        entry.due = cycle + trip_time(int'(rec_flow[id])) - 1;
        entry.stale = 1'b0;
        lookups.push_back(entry);
        if (skid_hold && int'(rec_flow[id]) >= skid_base) begin
          if (slice == 0) begin
            skid_requests++;
            if (skid_requests == 2) begin
              skid_id = id;
            end
          end else if (skid_gap_id < 0) begin
            skid_gap_id = id;
          end
        end
        last_progress = cycle;
      end else if (!reset_now && srq_valid) begin
        srq_stalled = 1'b1;
        srq_tag_held = srq_tag;
        srq_key_held = srq_key;
      end
      srq_ready <= rst_n && chance(srq_ready_rate);

      // search responses, one a cycle while a credit is held
      pick = -1;
      best_due = 64'h7fff_ffff_ffff_ffff;
      if (!rst_n) begin
        foreach (lookups[i]) begin
          lookups[i].stale = 1'b1;
        end
      end else if (engine_credits > 0) begin
        foreach (lookups[i]) begin
          if (lookups[i].due <= cycle && lookups[i].due < best_due && !lookup_held(lookups[i])) begin
            best_due = lookups[i].due;
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        entry = lookups[pick];
        lookups.delete(pick);
        engine_credits--;
        srs_valid <= 1'b1;
        srs_tag <= entry.tag;
        srs_action <= entry.action;
        if (entry.id < 0) begin
          forged_sent++;
        end else if (entry.stale) begin
          stale_sent++;
          if (entry.tag[17] == epoch_value) begin
            stale_same_epoch++;
          end
        end else begin
          rec_responded[entry.id] = 1'b1;
          rec_answered[entry.id] = cycle;
          responses_sent++;
          action_pending[entry.tag[9:8]].push_back('{entry.tag[7:0], entry.action});
        end
        last_progress = cycle;
      end else begin
        // An engine that has not yet seen a core reset can still answer. Responses are sent from rst_n
        // falling to the end of cycle 1, and none of them may earn a credit.
        srs_valid <= !rst_n || since_release == 1;
        srs_tag <= 18'(rnd());
        srs_action <= random_action();
      end

      // traffic manager
      if (!reset_now && tmd_stalled) begin
        if (!tmd_valid || tmd_hdr !== tmd_hdr_held || tmd_flow !== tmd_flow_held || tmd_len !== tmd_len_held ||
            tmd_port !== tmd_port_held) begin
          fail("dispatch output changed while tmd_ready was low");
        end
      end
      tmd_stalled = 1'b0;
      if (!reset_now && tmd_valid && tmd_ready) begin
        flow = int'(tmd_flow);
        if (first_tmd_edge < 0) begin
          first_tmd_edge = since_release;
        end
        if (flow_queue[flow].size() == 0) begin
          fail($sformatf("header left on flow %0d, which has none parked", flow));
        end else begin
          id = flow_queue[flow][0];
          expected = rewrite(rec_hdr[id], rec_off[id], rec_action[id]);
          if (tmd_hdr !== expected) begin
            for (int i = 1; i < flow_queue[flow].size(); i++) begin
              pick = flow_queue[flow][i];
              if (rec_responded[pick] && tmd_hdr === rewrite(rec_hdr[pick], rec_off[pick], rec_action[pick])) begin
                fail($sformatf("flow %0d: header %0d left ahead of header %0d", flow, pick, id));
              end
            end
            if (!rec_responded[id]) begin
              fail($sformatf("flow %0d: header %0d left before its response", flow, id));
            end
            $display("expected %h", expected);
            $display("received %h", tmd_hdr);
            $display("input    %h offset %0d action %h", rec_hdr[id], rec_off[id], rec_action[id]);
            fail($sformatf("flow %0d: header %0d rewritten wrongly", flow, id));
          end else if (!rec_responded[id]) begin
            fail($sformatf("flow %0d: header %0d left before its response", flow, id));
          end else if (rec_vector[id] >= 0 && tmd_hdr !== vector_word[4 * rec_vector[id] + 3]) begin
            fail($sformatf("header %0d differs from reference vector %0d", id, rec_vector[id]));
          end else if (tmd_len !== rec_len[id]) begin
            fail($sformatf("header %0d: tmd_len %0d, expected %0d", id, tmd_len, rec_len[id]));
          end else if (tmd_port !== rec_action[id][45:42]) begin
            fail($sformatf("header %0d: tmd_port %0d, expected %0d", id, tmd_port, rec_action[id][45:42]));
          end
          void'(flow_queue[flow].pop_front());
          head_since[flow] = cycle;
          rec_out[id] = 1'b1;
          dispatched[rec_tag[id][9:8]]++;
          live_count--;
          out_total++;
          last_progress = cycle;
          if (flow == measure_flow) begin
            if (measure_last >= 0 && int'(cycle - measure_last) > measure_gap) begin
              measure_gap = int'(cycle - measure_last);
            end
            if (advance_stall && measure_last < 0) begin
              ready_low_edge = cycle + ADVANCE_CYCLES - 1;
              advance_stall = 1'b0;
            end
            measure_last = cycle;
          end
        end
      end else if (!reset_now && tmd_valid) begin
        tmd_stalled = 1'b1;
        tmd_hdr_held = tmd_hdr;
        tmd_flow_held = tmd_flow;
        tmd_len_held = tmd_len;
        tmd_port_held = tmd_port;
      end
      tmd_ready <= chance(tmd_ready_rate) && cycle != ready_low_edge;

      // idle outputs hold
      if (reset_now || reset_prev) begin
        tmd_hold_known = 1'b0;
      end else if (tmd_hold_known && !tmd_valid && (tmd_hdr !== tmd_hdr_last || tmd_flow !== tmd_flow_last ||
                                                    tmd_len !== tmd_len_last || tmd_port !== tmd_port_last)) begin
        fail("dispatch output changed while tmd_valid was 0");
      end else if (tmd_valid) begin
        tmd_hold_known = 1'b1;
      end
      tmd_hdr_last = tmd_hdr;
      tmd_flow_last = tmd_flow;
      tmd_len_last = tmd_len;
      tmd_port_last = tmd_port;
      scan_in <= SCAN_W'({rnd(), rnd()});

      // chains of an isolated slice
      for (int s = 2; s < SLICES; s++) begin
        if (por_done && clamp_closed[s] && scan_out[8 * s +: 8] != 8'd0) begin
          fail($sformatf("scan_out %h of slice %0d passes its clamp while isolated", scan_out[8 * s +: 8], s));
        end
      end

      // watchdogs
      if (cycle > MAX_CYCLES) begin
        fail("watchdog: run too long");
      end
      if (cycle - last_progress > STALL_CYCLES && (live_count > 0 || presented)) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d headers parked", STALL_CYCLES, live_count));
      end
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_queue[f].size() > 0) begin
          id = flow_queue[f][0];
          if (rec_responded[id] && cycle - rec_answered[id] > HEAD_CYCLES && cycle - head_since[f] > HEAD_CYCLES) begin
            fail($sformatf("watchdog: flow %0d: header %0d answered and at the head for %0d cycles, never left",
                           f, id, HEAD_CYCLES));
          end
        end
      end
    end
  end

  // ring monitor, one ring cycle through the station
  always @(posedge ring_clk) begin
    logic [47:0] frame;
    logic [7:0] address;
    logic [31:0] value;

    if (!ring_rst_n) begin
      ring_since = 0;
    end else if (ring_since < 1000000) begin
      ring_since++;
    end
    if (ring_checking) begin
      if (ring_expect_valid) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring frame %h not returned", ring_expect_data));
        end else if (ring_expect_any_data && ring_out_data[47:32] !== ring_expect_data[47:32]) begin
          fail($sformatf("ring frame %h returned as %h", ring_expect_data, ring_out_data));
        end else if (!ring_expect_any_data && ring_out_data !== ring_expect_data) begin
          fail($sformatf("ring frame returned as %h, expected %h", ring_out_data, ring_expect_data));
        end
        ring_answer_data = ring_out_data[31:0];
        ring_answer_log.push_back(ring_out_data[31:0]);
        ring_answers++;
      end else if (ring_out_valid) begin
        fail($sformatf("ring frame %h returned without one sent", ring_out_data));
      end
    end
    ring_expect_valid = 1'b0;
    ring_expect_any_data = 1'b0;
    if (ring_in_valid && ring_checking) begin
      if (!ring_rst_n || ring_since < 3) begin
        ring_dropped++;
      end else begin
        frame = ring_in_data;
        address = frame[39:32];
        ring_expect_valid = 1'b1;
        if (frame[46]) begin
          ring_expect_data = frame;
        end else if (frame[45:40] != 6'd0) begin
          ring_expect_data = frame;
          ring_expect_data[45:40] = frame[45:40] - 6'd1;
        end else begin
          ring_expect_data = frame;
          ring_expect_data[46] = 1'b1;
          if (frame[47]) begin
            if (address == ADDR_SLICE_CTRL) begin
              ring_shadow = frame[31:0];
            end
          end else begin
            if (address == ADDR_RING_ID) begin
              value = RING_ID_VALUE;
            end else if (address == ADDR_SLICE_CTRL) begin
              value = ring_shadow;
            end else if (address == ADDR_SLICE_STATUS || (address >= ADDR_HDR_IN && address < ADDR_PARKED + 4)) begin
              value = 32'd0;
              ring_expect_any_data = 1'b1;
            end else begin
              value = 32'd0;
            end
            ring_expect_data[31:0] = value;
          end
        end
      end
    end
  end

  // ring master tasks
  task automatic ring_send(input logic [47:0] frame);
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b0;
    ring_in_data <= 48'(rnd());
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    int prior;
    prior = ring_answers;
    ring_send({write, 1'b0, 6'd0, address, data});
    repeat (2) @(posedge ring_clk);
    if (ring_answers != prior + 1) begin
      fail($sformatf("ring access to %h not answered", address));
    end
    answer = ring_answer_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  // slice control tasks
  // Clamps count as closed from eight cycles after a write that sets the isolation enable, and as open from the
  // write that clears it.
  task automatic write_ctrl(input logic [31:0] value);
    for (int s = 2; s < SLICES; s++) begin
      if (!value[4 + s - 2]) begin
        clamp_closed[s] = 1'b0;
      end
    end
    ring_write(ADDR_SLICE_CTRL, value);
    repeat (8) @(posedge clk);
    for (int s = 2; s < SLICES; s++) begin
      if (value[4 + s - 2]) begin
        clamp_closed[s] = 1'b1;
      end
    end
  endtask

  task automatic power_up(input bit [3:0] mask);
    logic [31:0] ctrl;
    ctrl = ring_shadow;
    for (int s = 2; s < SLICES; s++) begin
      if (mask[s]) begin
        ctrl[6 + s - 2] = 1'b0;
      end
    end
    write_ctrl(ctrl);
    for (int s = 2; s < SLICES; s++) begin
      if (mask[s]) begin
        ctrl[4 + s - 2] = 1'b0;
      end
    end
    write_ctrl(ctrl);
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s]) begin
        ctrl[s] = 1'b1;
        slice_off[s] = 1'b0;
      end
    end
    write_ctrl(ctrl);
  endtask

  task automatic wait_parked_zero(input int slice);
    logic [31:0] parked;
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(ADDR_PARKED + 8'(slice), parked);
      if (parked[8:0] == 9'd0) begin
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("PARKED[%0d] never reached 0", slice));
  endtask

  task automatic power_down(input bit [3:0] mask);
    logic [31:0] ctrl;
    ctrl = ring_shadow;
    ctrl[3:0] = ctrl[3:0] & ~mask;
    write_ctrl(ctrl);

    // the counter copies may predate the disable by eight ring cycles
    repeat (12) @(posedge ring_clk);
    for (int s = 2; s < SLICES; s++) begin
      if (mask[s]) begin
        wait_parked_zero(s);
        slice_off[s] = 1'b1;
      end
    end
    for (int s = 2; s < SLICES; s++) begin
      if (mask[s]) begin
        ctrl[4 + s - 2] = 1'b1;
      end
    end
    write_ctrl(ctrl);
    for (int s = 2; s < SLICES; s++) begin
      if (mask[s]) begin
        ctrl[6 + s - 2] = 1'b1;
      end
    end
    write_ctrl(ctrl);
  endtask

  task automatic check_status();
    logic [31:0] status;
    repeat (12) @(posedge ring_clk);
    ring_read(ADDR_SLICE_STATUS, status);
    if (status[8:0] !== {1'b0, ring_shadow[7:0]}) begin
      fail($sformatf("SLICE_STATUS %h with SLICE_CTRL %h", status, ring_shadow));
    end
  endtask

  // SLICE_STATUS read in consecutive ring cycles
  // Every answer is compared with the expected value under the mask, and the answers are printed in runs of equal
  // values, so that a mask of 0 only prints them.
  task automatic status_reads(input int count, input logic [31:0] expected, input logic [31:0] mask,
                              input string when);
    int first;
    int wrong;
    int first_wrong;
    string seen;
    logic [31:0] answer;
    int repeats;

    first = ring_answer_log.size();
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_SLICE_STATUS, 32'd0};
    repeat (count) @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b0;
    repeat (2) @(posedge ring_clk);
    if (ring_answer_log.size() != first + count) begin
      fail($sformatf("%0d of %0d SLICE_STATUS reads %s answered", ring_answer_log.size() - first, count, when));
      return;
    end

    wrong = 0;
    first_wrong = -1;
    seen = "";
    repeats = 0;
    for (int i = 0; i < count; i++) begin
      answer = ring_answer_log[first + i];
      if ((answer & mask) !== (expected & mask)) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = i;
        end
      end
      repeats++;
      if (i == count - 1 || ring_answer_log[first + i + 1] !== answer) begin
        seen = {seen, $sformatf(" %0h x%0d", answer[8:0], repeats)};
        repeats = 0;
      end
    end
    $display("INFO SLICE_STATUS %s:%s", when, seen);
    if (wrong > 0) begin
      fail($sformatf("SLICE_STATUS %h at read %0d of %0d %s, expected %h (%0d reads differ)",
                     ring_answer_log[first + first_wrong], first_wrong + 1, count, when, expected & mask, wrong));
    end
  endtask

  // resets
  // With core_hold above 0, the core reset outlasts the ring reset by that many ring cycles, and SLICE_STATUS is
  // read in every cycle in between once the ring takes frames again. It reads only bit 8 until the core leaves
  // reset, because the ring reset cleared the copies and no snapshot is taken in a core reset.
  task automatic power_on_reset(input int core_hold = 0);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_shadow = SLICE_CTRL_RESET;
    for (int s = 2; s < SLICES; s++) begin
      slice_off[s] = 1'b1;
      clamp_closed[s] = 1'b1;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (core_hold > 0) begin
      ring_checking = 1'b1;
      repeat (3) @(posedge ring_clk);
      status_reads(core_hold - 6, 32'h0000_0100, 32'hffff_ffff, "in the core reset after the ring reset");
    end
    @(negedge clk);
    epoch_known = 1'b0;
    rst_n = 1'b1;
    ring_checking = 1'b1;
    por_done = 1'b1;
    if (core_hold > 0) begin
      status_reads(8, 32'd0, 32'd0, "after the power-on reset");
    end
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // traffic tasks
  task automatic traffic(input int count, input int rate);
    prs_target = prs_issued + count;
    prs_rate = rate;
    prs_enable = 1'b1;
  endtask

  task automatic wait_issued();
    while (prs_issued < prs_target && !failed) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet_end();
    while (since_release <= QUIET_LAST_EDGE + 4 && !failed) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    longint limit;
    wait_issued();
    limit = cycle + 8000;
    while ((presented || live_count > 0) && !failed) begin
      if (cycle > limit) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (flow_queue[f].size() > 0) begin
            $display("flow %0d: %0d parked, first header %0d requested %0d responded %0d", f,
                     flow_queue[f].size(), flow_queue[f][0], rec_requested[flow_queue[f][0]],
                     rec_responded[flow_queue[f][0]]);
          end
        end
        fail($sformatf("%0d headers never left, %0d lookups held by the engine", live_count, lookups.size()));
      end
      @(posedge clk);
    end
    prs_enable = 1'b0;
  endtask

  task automatic forge_response(input int slice, input int slot, input bit epoch);
    lookup_t entry;
    entry.id = -1;
    entry.tag = {epoch, 7'(rnd()), 2'(slice), 8'(slot)};
    entry.action = random_action();
    entry.due = cycle;
    entry.stale = 1'b0;
    lookups.push_back(entry);
  endtask

  // stale epoch aimed at a live tag
  task automatic forge_stale_epoch(input int count);
    lookup_t entry;
    int made;
    made = 0;
    foreach (lookups[i]) begin
      if (made < count && !lookups[i].stale && lookups[i].id >= 0) begin
        entry = lookups[i];
        entry.id = -1;
        entry.tag[17] = ~entry.tag[17];
        entry.action = random_action();
        entry.due = cycle;
        lookups.push_back(entry);
        made++;
      end
    end
    if (made < count) begin
      fail("too few lookups outstanding to forge stale responses");
    end
  endtask

  task automatic discard_leftover_stale();
    lookup_t remaining [$];
    foreach (lookups[i]) begin
      if (lookups[i].stale) begin
        stale_discarded++;
      end else begin
        remaining.push_back(lookups[i]);
      end
    end
    lookups = remaining;
  endtask

  // counters against the bench, with the parked count stable
  task automatic check_counters();
    logic [31:0] value;
    repeat (12) @(posedge ring_clk);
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
      if (value !== 32'(steered[s] - dispatched[s])) begin
        fail($sformatf("PARKED[%0d] %0d, %0d headers parked", s, value, steered[s] - dispatched[s]));
      end
    end
  endtask

  task automatic end_checks();
    logic [31:0] value;
    drain();
    repeat (40) @(posedge clk);
    foreach (lookups[i]) begin
      if (!lookups[i].stale) begin
        fail($sformatf("lookup of header %0d still held by the engine", lookups[i].id));
      end
    end
    if (engine_credits != CREDITS) begin
      fail($sformatf("engine holds %0d credits after the run, %0d granted", engine_credits, CREDITS));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (probes_bound && action_pending[s].size() != 0) begin
        fail($sformatf("response for slot %0d of slice %0d never written to its action store",
                       action_pending[s][0].slot, s));
      end
    end
    check_counters();
    ring_read(ADDR_SLICE_CTRL, value);
    check_status();
    ring_sanity();
  endtask

  // station forwarding and address decode, back to back
  task automatic ring_sanity();
    int prior;
    logic [31:0] value;
    prior = ring_answers;
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_RING_ID, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b1, 1'b0, 6'd0, ADDR_RING_ID, 32'h1234_5678};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_RING_ID, 32'd0};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b1, 1'b0, 6'd0, 8'h33, 32'hdead_beef};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, 8'h33, 32'h0};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd1, ADDR_SLICE_CTRL, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b1, 1'b0, 6'd37, ADDR_SLICE_CTRL, 32'h0000_0000};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b1, 1'b1, 6'd0, ADDR_SLICE_CTRL, 32'h0000_0000};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b1, 6'd0, ADDR_RING_ID, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_SLICE_CTRL, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b0;
    repeat (3) @(posedge ring_clk);
    if (ring_answers != prior + 10) begin
      fail($sformatf("%0d of 10 ring frames returned", ring_answers - prior));
    end
    ring_read(ADDR_SLICE_CTRL, value);
  endtask

  // The probes are bound only in the own RTL simulation, because sign-off does not let the bench reach inside
  // the design. Once any of them is bound, all of them must be.
  task automatic check_probes();
    if (action_stores[0] == 0 && action_stores[1] == 0 && action_stores[2] == 0 && action_stores[3] == 0 &&
        clamp_gates[2] == 0 && clamp_gates[3] == 0 && supplies[2] == 0 && supplies[3] == 0) begin
      $display("INFO no probes bound: action store writes, clamp gates and the switched supply not checked");
      return;
    end
    probes_bound = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (action_stores[s] != 1) begin
        fail($sformatf("%0d action stores found for slice %0d", action_stores[s], s));
      end
    end
    for (int s = 2; s < SLICES; s++) begin
      if (clamp_gates[s] != CLAMP_GATES) begin
        fail($sformatf("%0d clamp gates found for slice %0d, %0d expected", clamp_gates[s], s, CLAMP_GATES));
      end
      if (supplies[s] != 1) begin
        fail($sformatf("%0d switched supplies found for slice %0d", supplies[s], s));
      end
    end
    $display("INFO probes bound: 4 action stores, %0d clamp gates, 2 switched supplies",
             clamp_gates[2] + clamp_gates[3]);
  endtask

  // vectors from the reference model
  task automatic load_vectors();
    for (int i = 0; i < VECTORS * 4; i++) begin
      vector_word[i] = '1;
    end
    $readmemh("tests/cases/rewrite_vectors.hex", vector_word);
    vector_count = 0;
    while (vector_count < VECTORS && vector_word[4 * vector_count + 1] !== '1) begin
      if (vector_word[4 * vector_count + 1] > 256'd31 || vector_word[4 * vector_count + 2][255:64] != '0) begin
        fail($sformatf("reference vector %0d is malformed", vector_count));
        return;
      end
      vector_count++;
    end
    if (vector_count == 0) begin
      fail("reference vectors tests/cases/rewrite_vectors.hex missing or empty");
      return;
    end
    for (int v = 0; v < vector_count; v++) begin
      if (rewrite(vector_word[4 * v], vector_word[4 * v + 1][4:0], vector_word[4 * v + 2][63:0]) !==
          vector_word[4 * v + 3]) begin
        fail($sformatf("rewrite rules disagree with reference vector %0d", v));
        return;
      end
    end
    $display("INFO %0d reference vectors agree with the rewrite rules", vector_count);
  endtask

  task automatic init();
    failed = 1'b0;
    cycle = 0;
    since_release = 0;
    reset_now = 1'b1;
    reset_prev = 1'b1;
    por_done = 1'b0;
    era = 0;
    last_progress = 0;
    next_id = 0;
    live_count = 0;
    accepted_total = 0;
    requested_total = 0;
    out_total = 0;
    lost_total = 0;
    vector_next = 0;
    for (int s = 0; s < SLICES; s++) begin
      steered[s] = 0;
      dispatched[s] = 0;
      slice_off[s] = 1'b0;
      action_writes[s] = 0;
      clamp_closed[s] = 1'b0;
      supply_off[s] = 1'b0;
      for (int slot = 0; slot < 256; slot++) begin
        slot_owner[s][slot] = -1;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      last_transfer[f] = -100;
      chain_time[f] = 0;
    end
    prs_enable = 1'b0;
    prs_rate = 100;
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_base = 0;
    flow_count = FLOWS;
    flow_pointer = 0;
    hdr_profile = PROFILE_REWRITE;
    prs_target = 0;
    prs_issued = 0;
    prs_ignore_spacing = 1'b0;
    presented = 1'b0;
    presented_id = -1;
    first_prs_edge = -1;
    engine_credits = 0;
    engine_start_edge = 1;
    stale_hold_edge = 0;
    trip_mode = TRIP_RANDOM;
    trip_min = 20;
    trip_max = 200;
    chain_step = 0;
    srq_ready_rate = 100;
    hold_slices = 4'b0000;
    release_bank = -1;
    release_slice = -1;
    hold_id = -1;
    hold_all = 1'b0;
    skid_hold = 1'b0;
    skid_base = FLOWS;
    skid_requests = 0;
    skid_id = -1;
    skid_gap_id = -1;
    skid_gap_open = 1'b0;
    held_from = 0;
    held_to = 0;
    responses_sent = 0;
    stale_sent = 0;
    stale_same_epoch = 0;
    forged_sent = 0;
    stale_discarded = 0;
    first_credit_edge = -1;
    first_srq_edge = -1;
    grant_pulses = 0;
    epoch_known = 1'b0;
    epoch_value = 1'b0;
    srq_stalled = 1'b0;
    tmd_ready_rate = 100;
    tmd_stalled = 1'b0;
    first_tmd_edge = -1;
    tmd_hold_known = 1'b0;
    measure_flow = -1;
    measure_last = -1;
    measure_gap = 0;
    advance_stall = 1'b0;
    ready_low_edge = -1;
    ring_checking = 1'b0;
    ring_since = 0;
    ring_expect_valid = 1'b0;
    ring_expect_any_data = 1'b0;
    ring_shadow = SLICE_CTRL_RESET;
    ring_answers = 0;
    ring_dropped = 0;
    probes_bound = 1'b0;
    // the resets fall just after time zero, so that every flop with an
    // asynchronous reset sees the edge whatever its power-up value
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.05;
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

  // runs
  task automatic run_workload();
    int window_start;
    int trip;
    longint start_cycle;
    real start_ns;

    // +workload_trip only for showing the limit fail by hand
    trip = WORKLOAD_TRIP;
    void'($value$plusargs("workload_trip=%d", trip));
    trip_min = trip;
    trip_max = trip;
    power_up(4'b1100);
    wait_quiet_end();
    traffic(1000000, 100);
    while (out_total == 0 && !failed) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    window_start = out_total;
    start_cycle = cycle;
    start_ns = $realtime;
    repeat (WINDOW_CYCLES) @(posedge clk);
    $display("FIGURE headers_per_kcycle %0d", (out_total - window_start) * 1000 / WINDOW_CYCLES);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    if (out_total - window_start < WINDOW_CYCLES) begin
      fail($sformatf("%0d headers in %0d cycles at a round trip of %0d, one a cycle required",
                     out_total - window_start, WINDOW_CYCLES, trip));
    end
    prs_target = prs_issued;
    end_checks();
  endtask

  task automatic run_single_flow();
    int worst;

    // +advance_stall only for showing the limit fail by hand: tmd_ready falls at the edge that the flow's
    // second head is due, which makes that advance one cycle longer
    advance_stall = $test$plusargs("advance_stall");
    power_up(4'b1100);
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_base = 5;
    flow_count = 1;
    worst = 0;
    for (int round = 0; round < 3 && !failed; round++) begin
      int first;
      int prior;
      first = next_id;
      hold_id = first;
      trip_min = round == 0 ? 20 : 2;
      trip_max = round == 0 ? 200 : 60;
      prior = responses_sent;
      traffic(48, 100);
      wait_issued();
      while (responses_sent < prior + 47 && !failed) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
      measure_flow = 5;
      measure_last = -1;
      measure_gap = 0;
      hold_id = -1;
      drain();
      if (measure_gap > worst) begin
        worst = measure_gap;
      end
      measure_flow = -1;
    end
    $display("FIGURE head_advance_cycles %0d", worst);
    if (worst > ADVANCE_CYCLES) begin
      fail($sformatf("head advance took %0d cycles, at most %0d allowed", worst, ADVANCE_CYCLES));
    end
    end_checks();
  endtask

  task automatic run_random();
    power_up(4'b1100);
    flow_mode = FLOWS_RANDOM;
    hdr_profile = PROFILE_CORNER;
    trip_min = 1;
    trip_max = 400;
    srq_ready_rate = 60;
    tmd_ready_rate = 50;
    traffic(1500, 70);
    wait_issued();

    // the parser breaks the four-cycle rule, which the block holds back
    flow_base = 40;
    flow_count = 6;
    prs_ignore_spacing = 1'b1;
    tmd_ready_rate = 80;
    srq_ready_rate = 90;
    trip_max = 40;
    traffic(500, 100);
    wait_issued();
    prs_ignore_spacing = 1'b0;
    drain();

    // traffic manager mostly stalled, so every flow is ready at once for a long time
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_base = 0;
    flow_count = FLOWS;
    hdr_profile = PROFILE_REWRITE;
    trip_min = 1;
    trip_max = 24;
    srq_ready_rate = 100;
    tmd_ready_rate = 10;
    traffic(2000000, 100);
    repeat (5000) @(posedge clk);
    prs_target = prs_issued;
    tmd_ready_rate = 100;
    end_checks();
  endtask

  task automatic run_half();
    logic [31:0] ctrl;
    power_up(4'b1100);
    trip_min = 20;
    trip_max = 150;
    flow_mode = FLOWS_RANDOM;
    traffic(2000000, 90);
    wait_quiet_end();
    repeat (600) @(posedge clk);

    power_down(4'b1100);

    // VDD_SW off, every output of slices 2 and 3 random behind the clamps
    supply_off[2] = 1'b1;
    supply_off[3] = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      forge_response(2, slot, epoch_value);
      forge_response(3, slot, epoch_value);
    end
    repeat (600) @(posedge clk);
    for (int s = 2; s < SLICES; s++) begin
      if (steered[s] == 0) begin
        fail($sformatf("slice %0d took no headers before power-down", s));
      end
    end
    repeat (40) @(posedge ring_clk);
    supply_off[2] = 1'b0;
    supply_off[3] = 1'b0;
    repeat (20) @(posedge clk);

    // power-up: the slices leave reset while still isolated
    ctrl = ring_shadow;
    ctrl[7:6] = 2'b00;
    write_ctrl(ctrl);
    repeat (20) @(posedge clk);
    for (int slot = 0; slot < 16; slot++) begin
      forge_response(2, slot, epoch_value);
      forge_response(3, slot, epoch_value);
    end
    repeat (80) @(posedge clk);
    ctrl[5:4] = 2'b00;
    write_ctrl(ctrl);
    ctrl[3:0] = 4'b1111;
    slice_off[2] = 1'b0;
    slice_off[3] = 1'b0;
    write_ctrl(ctrl);
    begin
      int prior2;
      int prior3;
      prior2 = steered[2];
      prior3 = steered[3];
      repeat (600) @(posedge clk);
      if (steered[2] == prior2 || steered[3] == prior3) begin
        fail("slices 2 and 3 took no headers after power-up");
      end
    end
    prs_target = prs_issued;
    end_checks();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    power_up(4'b1100);
    trip_min = 200;
    trip_max = 900;
    flow_mode = FLOWS_RANDOM;
    traffic(2000000, 80);
    wait_quiet_end();
    repeat (500) @(posedge clk);
    if (lookups.size() < 50) begin
      fail("too few lookups outstanding at the core reset");
    end

    // long reset with the parser presenting throughout
    trip_min = 100;
    trip_max = 400;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (14) @(posedge ring_clk);
    ring_read(ADDR_SLICE_STATUS, value);
    if (value !== {23'd0, 1'b1, ring_shadow[7:0]}) begin
      fail($sformatf("SLICE_STATUS %h in the core reset with SLICE_CTRL %h", value, ring_shadow));
    end
    ring_read(ADDR_SLICE_CTRL, value);
    @(negedge clk);
    rst_n = 1'b1;
    wait_quiet_end();
    $display("INFO after reset: prs at edge %0d, credit at edge %0d, srq at edge %0d, %0d stale responses",
             first_prs_edge, first_credit_edge, first_srq_edge, stale_sent);
    if (first_prs_edge != 4) begin
      fail($sformatf("first header accepted at edge %0d after reset release, expected 4", first_prs_edge));
    end
    if (first_credit_edge < 17 || first_credit_edge > 21) begin
      fail($sformatf("first credit at edge %0d after reset release", first_credit_edge));
    end
    if (first_srq_edge < 0 || first_srq_edge > QUIET_LAST_EDGE + 8) begin
      fail($sformatf("first search request at edge %0d after reset release", first_srq_edge));
    end
    if (stale_sent == 0) begin
      fail("no stale response delivered after the reset");
    end
    discard_leftover_stale();
    repeat (150) @(posedge clk);
    forge_stale_epoch(6);
    repeat (250) @(posedge clk);
    if (first_tmd_edge < 0) begin
      fail("no header left after the core reset");
    end

    // two resets within one round trip bring the epoch back
    trip_min = 300;
    trip_max = 900;
    repeat (300) @(posedge clk);
    core_reset(4);
    repeat (300) @(posedge clk);
    stale_same_epoch = 0;
    core_reset(4);
    trip_min = 20;
    trip_max = 300;
    wait_quiet_end();
    $display("INFO %0d stale responses of the current epoch after the second reset", stale_same_epoch);
    if (stale_same_epoch == 0) begin
      fail("no stale response of the current epoch after two resets");
    end
    discard_leftover_stale();

    // long enough for new headers to reach the slots that the stale tags name
    prs_rate = 100;
    repeat (900) @(posedge clk);
    prs_target = prs_issued;
    end_checks();

    // SLICE_STATUS in every ring cycle of a 400 ns core reset at full rate
    // It keeps the snapshot from before the reset, with bit 8 set from the second ring edge after rst_n falls, and
    // shows SLICE_CTRL again after it.
    traffic(2000000, 100);
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    status_reads(34, {23'd0, 1'b1, ring_shadow[7:0]}, 32'hffff_ffff, "in the core reset");
    ring_read(ADDR_SLICE_CTRL, value);
    @(negedge clk);
    rst_n = 1'b1;
    status_reads(8, {24'd0, ring_shadow[7:0]}, 32'hffff_feff, "after the core reset");
    prs_target = prs_issued;

    // power-on reset returns the power controls to their reset value
    power_on_reset();
    repeat (20) @(posedge ring_clk);
    ring_read(ADDR_SLICE_CTRL, value);
    if (value !== SLICE_CTRL_RESET) begin
      fail($sformatf("SLICE_CTRL %h after power-on reset", value));
    end
    check_status();
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    int prior;
    power_up(4'b1100);
    trip_min = 20;
    trip_max = 200;
    flow_mode = FLOWS_RANDOM;
    traffic(2000000, 90);
    wait_quiet_end();
    repeat (300) @(posedge clk);
    for (int pass = 0; pass < 3 && !failed; pass++) begin
      if (pass == 1) begin
        power_down(4'b1100);
      end else if (pass == 2) begin
        power_up(4'b1000);
      end
      repeat (100) @(posedge clk);
      prior = out_total;

      // a frame in reset is dropped, the first after it is answered
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1;
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_RING_ID, 32'd0};
      @(posedge ring_clk);
      #1;
      ring_in_valid <= 1'b0;
      repeat (2) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      #1;
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_SLICE_CTRL, 32'd0};
      @(posedge ring_clk);
      #1;
      ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_SLICE_CTRL, 32'd0};
      @(posedge ring_clk);
      #1;
      ring_in_valid <= 1'b0;
      repeat (3) @(posedge ring_clk);
      if (ring_dropped < 2 * (pass + 1)) begin
        fail("ring frames during reset not counted as dropped");
      end
      if (out_total == prior) begin
        fail("traffic stopped during the ring reset");
      end
      check_status();
      repeat (100) @(posedge clk);
    end
    prs_target = prs_issued;
    drain();

    // counter reads before the first refresh after a ring reset
    // The counters move while the ring is in reset, and slice 0's lookups are held so that its PARKED count is not
    // 0. Each read in the first three cycles must give 0 or the count as it stands, never a copy from before.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    hold_slices = 4'b0001;
    flow_count = 16;
    traffic(64, 100);
    wait_issued();
    settle();
    if (steered[0] == dispatched[0]) begin
      fail("no header parked in slice 0 for the counter reads");
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_answer_log.delete();
    repeat (2) @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_HDR_IN, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_HDR_OUT + 8'd1, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_data <= {1'b0, 1'b0, 6'd0, ADDR_PARKED, 32'(rnd())};
    @(posedge ring_clk);
    #1;
    ring_in_valid <= 1'b0;
    repeat (3) @(posedge ring_clk);
    if (ring_answer_log.size() != 3) begin
      fail($sformatf("%0d of 3 counter reads after the ring reset answered", ring_answer_log.size()));
    end else begin
      $display("INFO counter reads after the ring reset: %0d %0d %0d", ring_answer_log[0], ring_answer_log[1],
               ring_answer_log[2]);
      if (ring_answer_log[0] != 0 && ring_answer_log[0] !== 32'(steered[0])) begin
        fail($sformatf("HDR_IN[0] %0d after the ring reset, %0d steered", ring_answer_log[0], steered[0]));
      end
      if (ring_answer_log[1] != 0 && ring_answer_log[1] !== 32'(dispatched[1])) begin
        fail($sformatf("HDR_OUT[1] %0d after the ring reset, %0d dispatched", ring_answer_log[1], dispatched[1]));
      end
      if (ring_answer_log[2] != 0 && ring_answer_log[2] !== 32'(steered[0] - dispatched[0])) begin
        fail($sformatf("PARKED[0] %0d after the ring reset, %0d parked", ring_answer_log[2],
                       steered[0] - dispatched[0]));
      end
    end
    check_counters();
    hold_slices = 4'b0000;
    end_checks();

    // power-on reset whose core reset outlasts the ring reset
    power_on_reset(30);
    check_status();
  endtask

  task automatic run_headers();
    power_up(4'b1100);
    hdr_profile = PROFILE_VECTOR;
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_count = 16;
    trip_min = 5;
    trip_max = 100;
    traffic(vector_count < 2000 ? vector_count : 2000, 100);
    wait_issued();
    hdr_profile = PROFILE_CORNER;
    flow_mode = FLOWS_RANDOM;
    flow_count = FLOWS;
    traffic(800, 100);
    end_checks();
  endtask

  task automatic run_wakeup();
    power_up(4'b1100);
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_base = 10;

    // constant round trip, a flow every four to twelve cycles
    for (int flows = 4; flows <= 12 && !failed; flows++) begin
      flow_count = flows;
      flow_pointer = 0;
      trip_min = 40;
      trip_max = 40;
      traffic(6 * flows + 24, 100);
      wait_issued();
    end

    // each response a swept number of cycles after the previous one of its flow
    flow_count = 4;
    trip_mode = TRIP_CHAIN;
    for (int f = 0; f < FLOWS; f++) begin
      chain_time[f] = cycle;
    end
    traffic(256, 100);
    wait_issued();
    drain();
    trip_mode = TRIP_RANDOM;

    // responses one to three cycles after their requests
    for (int trip = 1; trip <= 3 && !failed; trip++) begin
      trip_min = trip;
      trip_max = trip;
      flow_count = 4;
      traffic(160, 100);
      wait_issued();
      flow_count = 1;
      traffic(40, 100);
      wait_issued();
    end
    end_checks();
  endtask

  task automatic run_collide();
    longint quiet_since;
    longint trial_start;
    int prior;
    // one slice takes every header, response and dispatch
    write_ctrl(32'h0000_00f1);
    slice_off[1] = 1'b1;
    flow_mode = FLOWS_RANDOM;
    flow_count = 8;
    trip_min = 1;
    trip_max = 12;
    traffic(600, 100);
    wait_issued();
    drain();

    // exhaust the slice, then free bank 0 alone while the parser refills it
    flow_mode = FLOWS_ROUND_ROBIN;
    flow_count = 16;
    flow_pointer = 0;
    hold_slices = 4'b0001;
    traffic(2000000, 100);
    quiet_since = cycle;
    prior = accepted_total;
    while (cycle - quiet_since < 60 && !failed) begin
      @(posedge clk);
      if (accepted_total != prior) begin
        quiet_since = cycle;
        prior = accepted_total;
      end
    end
    if (live_count < CONTEXTS) begin
      fail($sformatf("slice 0 stalled with %0d of %0d contexts", live_count, CONTEXTS));
    end
    release_bank = 0;
    repeat (200) @(posedge clk);
    release_bank = -1;
    hold_slices = 4'b0000;
    prs_target = prs_issued;
    drain();

    // dispatch of a header that still waits in its bank's skid
    // Slice 0 is filled with the first header of every flow held, the rest of bank 0 answered and the other banks
    // held. Once the first headers are answered, only bank 0 has free slots and dispatches read it in every cycle,
    // so two new headers stay in its skid. The second is answered, and its action can only be written in the gap
    // left by the dispatch of one slice 1 header, which moves just the first new header into the bank. The gap is
    // swept over six offsets.
    for (int gap = 0; gap < 6 && !failed; gap++) begin
      flow_mode = FLOWS_ROUND_ROBIN;
      flow_base = 0;
      flow_count = 16;
      trip_min = 1;
      trip_max = 12;

      // one more write to each bank puts the two new headers into the other skid entries
      if (gap % 2 == 1) begin
        traffic(4, 100);
        drain();
      end

      flow_pointer = 0;
      hold_slices = 4'b0001;
      release_bank = 0;
      held_from = next_id;
      held_to = next_id + 16;
      traffic(CONTEXTS, 100);
      wait_issued();
      settle();
      if (live_count != CONTEXTS) begin
        fail($sformatf("slice 0 holds %0d headers, %0d expected", live_count, CONTEXTS));
      end

      write_ctrl(32'h0000_00f3);
      slice_off[1] = 1'b0;
      skid_hold = 1'b1;
      skid_base = FLOWS / 2;
      skid_requests = 0;
      skid_id = -1;
      skid_gap_id = -1;
      skid_gap_open = 1'b0;
      flow_base = FLOWS / 2;
      flow_count = FLOWS / 2;
      flow_pointer = 0;
      trip_min = 1;
      trip_max = 1;
      held_to = held_from;
      traffic(6, 100);
      trial_start = cycle;
      while ((skid_id < 0 || !rec_responded[skid_id]) && !failed) begin
        @(posedge clk);
        if (cycle - trial_start > 500) begin
          fail("second header of the skid case never answered");
        end
      end
      if (rec_tag[skid_id][9:8] != 2'd0 || rec_tag[skid_id][1:0] != 2'd0) begin
        fail($sformatf("skid case header %0d has tag %h, not in bank 0 of slice 0", skid_id, rec_tag[skid_id]));
      end
      repeat (gap) @(posedge clk);
      skid_gap_open = 1'b1;
      while (!rec_out[skid_id] && !failed) begin
        @(posedge clk);
        if (cycle - trial_start > 1000) begin
          fail($sformatf("header %0d of the skid case never left", skid_id));
        end
      end
      skid_hold = 1'b0;
      hold_slices = 4'b0000;
      release_bank = -1;
      drain();
      write_ctrl(32'h0000_00f1);
      slice_off[1] = 1'b1;
    end

    // all slices on, slice 0's responses back to back
    write_ctrl(32'h0000_00f3);
    slice_off[1] = 1'b0;
    power_up(4'b1100);
    flow_mode = FLOWS_RANDOM;
    flow_count = FLOWS;
    trip_min = 1;
    trip_max = 30;
    hold_slices = 4'b0001;
    traffic(600, 100);
    repeat (250) @(posedge clk);
    hold_slices = 4'b0000;
    end_checks();
  endtask

  // parser stopped, every placed header requested and no dispatch pending
  task automatic settle();
    longint still_since;
    int prior;
    prs_target = prs_issued;
    still_since = cycle;
    while ((presented || requested_total < accepted_total || engine_busy()) && !failed) begin
      @(posedge clk);
      if (cycle - still_since > 2000) begin
        fail($sformatf("header not placed, %0d headers in the block for %0d contexts", live_count, SLICES * CONTEXTS));
      end
    end
    still_since = cycle;
    prior = out_total;
    while (cycle - still_since < 100 && !failed) begin
      @(posedge clk);
      if (out_total != prior) begin
        still_since = cycle;
        prior = out_total;
      end
    end
  endtask

  task automatic run_drain_refill();
    int fill [9] = '{1, 3, 7, 15, 31, 63, 127, 255, 256};
    bit [8:0] parked_bits [SLICES];
    int bank_order [4] = '{0, 1, 3, 2};
    int refilled = 0;
    power_up(4'b1100);
    flow_mode = FLOWS_RANDOM;
    trip_min = 1;
    trip_max = 24;
    traffic(300, 100);
    wait_quiet_end();
    drain();

    // every slice filled step by step with the responses held
    hold_all = 1'b1;
    for (int step = 0; step < 9 && !failed; step++) begin
      traffic(SLICES * (fill[step] - (step == 0 ? 0 : fill[step - 1])), 100);
      wait_issued();
      settle();
      check_counters();
      for (int s = 0; s < SLICES; s++) begin
        parked_bits[s] |= 9'(steered[s] - dispatched[s]);
      end
    end
    $display("INFO parked bits seen %h %h %h %h", parked_bits[0], parked_bits[1], parked_bits[2], parked_bits[3]);

    // one bank of one slice answered at a time, and its freed slots refilled
    // The bank order starts each refill at a different distance from the bank the slice used last.
    hold_all = 1'b0;
    hold_slices = 4'b1111;
    for (int s = 0; s < SLICES && !failed; s++) begin
      foreach (bank_order[b]) begin
        release_slice = s;
        release_bank = bank_order[b];
        settle();
        refilled += SLICES * CONTEXTS - live_count;
        traffic(SLICES * CONTEXTS - live_count, 100);
        wait_issued();
        settle();
      end
    end
    release_slice = -1;
    release_bank = -1;
    $display("INFO %0d slots refilled one bank at a time", refilled);
    check_counters();

    // slices 0 and 2 answered, their headers leave until a held head blocks each flow
    hold_slices = 4'b1010;
    settle();
    check_counters();
    hold_slices = 4'b0000;
    drain();
    for (int phase = 0; phase < 4 && !failed; phase++) begin
      flow_base = 16 * phase;
      flow_count = phase == 0 ? 6 : phase == 1 ? 12 : phase == 2 ? 24 : 48;
      traffic(600, 100);
      wait_issued();
    end
    end_checks();
  endtask

  task automatic run_disable_busy();
    int prior [SLICES];
    power_up(4'b1100);
    trip_min = 100;
    trip_max = 300;
    flow_mode = FLOWS_RANDOM;
    hold_slices = 4'b0100;
    traffic(2000000, 90);
    wait_quiet_end();
    repeat (300) @(posedge clk);
    write_ctrl(32'h0000_000b);
    repeat (100) @(posedge clk);
    slice_off[2] = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      prior[s] = steered[s];
    end
    repeat (200) @(posedge clk);
    hold_slices = 4'b0000;
    wait_parked_zero(2);
    repeat (400) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (s != 2 && steered[s] == prior[s]) begin
        fail($sformatf("slice %0d took no headers while slice 2 drained", s));
      end
    end
    slice_off[2] = 1'b0;
    write_ctrl(32'h0000_000f);
    repeat (300) @(posedge clk);
    prs_target = prs_issued;
    end_checks();
  endtask

  task automatic run_late_engine();
    power_up(4'b1100);
    trip_min = 1;
    trip_max = 60;
    flow_mode = FLOWS_RANDOM;
    flow_count = 16;
    traffic(2000000, 100);
    wait_quiet_end();
    if (grant_pulses != CREDITS) begin
      fail($sformatf("%0d credits granted after reset, %0d expected", grant_pulses, CREDITS));
    end
    repeat (800) @(posedge clk);
    stale_hold_edge = 120;
    core_reset(6);
    wait_quiet_end();
    if (grant_pulses != CREDITS) begin
      fail($sformatf("%0d credits granted after reset, %0d expected", grant_pulses, CREDITS));
    end
    discard_leftover_stale();
    repeat (600) @(posedge clk);
    prs_target = prs_issued;
    end_checks();
  endtask

  initial begin
    started = 1'b0;
    init();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    prng = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
    for (int i = 0; i < test_name.len(); i++) begin
      prng = prng * 64'd1099511628211 + 64'(test_name[i]);
    end
    if (prng == 0) begin
      prng = 1;
    end
    load_vectors();
    if (test_name == "late_engine") begin
      engine_start_edge = CREDIT_COUNT_EDGE;
    end
    started = 1'b1;
    if (!failed) begin
      repeat (4) @(posedge clk);
      power_on_reset();
      check_probes();
      case (test_name)
        "workload": run_workload();
        "single_flow": run_single_flow();
        "random": run_random();
        "half": run_half();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "headers": run_headers();
        "wakeup": run_wakeup();
        "collide": run_collide();
        "drain_refill": run_drain_refill();
        "disable_busy": run_disable_busy();
        "late_engine": run_late_engine();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    if (!failed) begin
      $display("INFO %0d headers in, %0d out, %0d lost in resets, %0d responses, %0d stale, %0d forged, %0d cycles",
               accepted_total, out_total, lost_total, responses_sent, stale_sent, forged_sent, cycle);
      if (stale_discarded > 0) begin
        $display("INFO %0d stale lookups found no credit in the quiet period and were not sent", stale_discarded);
      end
      if (probes_bound) begin
        $display("INFO %0d action store writes matched to responses",
                 action_writes[0] + action_writes[1] + action_writes[2] + action_writes[3]);
      end
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
