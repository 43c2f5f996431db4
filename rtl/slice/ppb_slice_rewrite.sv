module ppb_slice_rewrite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [255:0] load_hdr,
  input  logic [4:0]   load_l3_off,
  input  logic [63:0]  load_action,
  output logic         out_valid,
  output logic [255:0] out_hdr,
  output logic [3:0]   out_port
);

  import ppb_pkg::*;

  // extract stage
  logic [47:0]  window;
  logic         extract_valid;
  logic         extract_clk;
  logic [255:0] extract_hdr;
  logic [4:0]   extract_l3_off;
  logic [63:0]  extract_action;
  logic         extract_ipv4;
  logic [15:0]  extract_word0;
  logic [15:0]  extract_word8;
  logic [15:0]  extract_checksum;

  // compute stage
  logic [7:0]   new_tos;
  logic [7:0]   new_ttl;
  logic [4:0][15:0] term;
  logic [31:0]  level1;
  logic [31:0]  level2;
  logic [31:0]  level3;
  logic [31:0]  at;
  logic [ACT_MAC_W-1:0] mac;
  logic [11:0]  vlan;
  logic [255:0] link_hdr;
  logic         compute_valid;
  logic         compute_clk;
  logic [255:0] compute_hdr;
  logic [31:0]  compute_l3_at;
  logic [PORT_W-1:0] compute_port;
  logic [7:0]   compute_tos;
  logic [7:0]   compute_ttl;
  logic [15:0]  compute_sum;
  logic [15:0]  compute_carry;

  // insert stage
  logic [16:0]  sum_plain;
  logic [15:0]  sum_plus_one;
  logic [15:0]  checksum;
  logic [255:0] insert_hdr;
  logic         out_clk;

  // bytes o, o+1 and o+8 to o+11
  // Offsets above 20 put the checksum beyond byte 31. They leave the window at zero, which also fails
  // the version test, so such a header is never treated as IPv4.
  always_comb begin
    window = '0;
    for (int offset = 0; offset <= 20; offset++) begin
      if (load_l3_off == 5'(offset)) begin
        window = {load_hdr[255 - 8 * offset -: 16], load_hdr[191 - 8 * offset -: 32]};
      end
    end
  end

  ppb_clock_gate u_extract_gate (
    .clk       (clk),
    .enable    (load_valid),
    .scan_en   (scan_en),
    .gated_clk (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    extract_hdr <= load_hdr;
    extract_l3_off <= load_l3_off;
    extract_action <= load_action;
    extract_ipv4 <= window[47:44] == 4'h4;
    extract_word0 <= window[47:32];
    extract_word8 <= window[31:16];
    extract_checksum <= window[15:0];
  end

  // new tos and ttl, ttl 0 stays 0
  assign new_tos = {extract_action[ACT_DSCP_LSB +: ACT_DSCP_W], extract_word0[1:0]};
  assign new_ttl = extract_word8[15:8] == 8'd0 ? 8'd0 : extract_word8[15:8] - 8'd1;

  // incremental checksum over the words at o and o+8
  // The five one's complement terms are reduced here by carry-save adders whose carries wrap from
  // bit 15 to bit 0. The end-around-carry add of the remaining pair is left to the insert stage.
  function automatic logic [31:0] carry_save(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, carry[14:0], carry[15]};
  endfunction

  assign term[0] = ~extract_checksum;
  assign term[1] = ~extract_word0;
  assign term[2] = {extract_word0[15:8], new_tos};
  assign term[3] = ~extract_word8;
  assign term[4] = {new_ttl, extract_word8[7:0]};
  assign level1 = carry_save(term[0], term[1], term[2]);
  assign level2 = carry_save(level1[31:16], level1[15:0], term[3]);
  assign level3 = carry_save(level2[31:16], level2[15:0], term[4]);

  // link layer fields, byte i is written when the offset is i minus its field position
  assign at = 32'd1 << extract_l3_off;
  assign mac = extract_action[ACT_MAC_LSB +: ACT_MAC_W];
  assign vlan = extract_action[ACT_VLAN_LSB +: ACT_VLAN_W];

  always_comb begin
    link_hdr = extract_hdr;
    for (int i = 0; i < 32; i++) begin
      if (i + 18 < 32 && at[(i + 18) % 32]) begin
        link_hdr[255 - 8 * i -: 8] = {extract_hdr[255 - 8 * i -: 6], mac[41:40]};
      end
      for (int j = 1; j < 6; j++) begin
        if (i + 18 - j < 32 && at[(i + 18 - j) % 32]) begin
          link_hdr[255 - 8 * i -: 8] = mac[47 - 8 * j -: 8];
        end
      end
      if (i + 4 < 32 && at[(i + 4) % 32]) begin
        link_hdr[255 - 8 * i -: 8] = {extract_hdr[255 - 8 * i -: 4], vlan[11:8]};
      end
      if (i + 3 < 32 && at[(i + 3) % 32]) begin
        link_hdr[255 - 8 * i -: 8] = vlan[7:0];
      end
    end
  end

  ppb_clock_gate u_compute_gate (
    .clk       (clk),
    .enable    (extract_valid),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    compute_hdr <= link_hdr;
    compute_l3_at <= at & {32{extract_ipv4}};
    compute_port <= extract_action[ACT_PORT_LSB +: PORT_W];
    compute_tos <= new_tos;
    compute_ttl <= new_ttl;
    compute_sum <= level3[31:16];
    compute_carry <= level3[15:0];
  end

  // end-around carry, picks the sum or the sum plus one
  assign sum_plain = 17'(compute_sum) + 17'(compute_carry);
  assign sum_plus_one = compute_sum + compute_carry + 16'd1;
  assign checksum = ~(sum_plain[16] ? sum_plus_one : sum_plain[15:0]);

  // ipv4 fields
  always_comb begin
    insert_hdr = compute_hdr;
    for (int i = 0; i < 32; i++) begin
      if (i >= 1 && compute_l3_at[(i + 31) % 32]) begin
        insert_hdr[255 - 8 * i -: 8] = compute_tos;
      end
      if (i >= 8 && compute_l3_at[(i + 24) % 32]) begin
        insert_hdr[255 - 8 * i -: 8] = compute_ttl;
      end
      if (i >= 10 && compute_l3_at[(i + 22) % 32]) begin
        insert_hdr[255 - 8 * i -: 8] = checksum[15:8];
      end
      if (i >= 11 && compute_l3_at[(i + 21) % 32]) begin
        insert_hdr[255 - 8 * i -: 8] = checksum[7:0];
      end
    end
  end

  ppb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (compute_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_hdr <= insert_hdr;
    out_port <= compute_port;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
      compute_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      extract_valid <= load_valid;
      compute_valid <= extract_valid;
      out_valid <= compute_valid;
    end
  end

endmodule
