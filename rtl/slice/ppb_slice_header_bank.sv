module ppb_slice_header_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [5:0]   write_row,
  input  logic [255:0] write_hdr,
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_row,
  output logic         room,
  output logic [255:0] fetch_hdr
);

  // write skid
  logic [1:0]         entry_valid;
  wire  [1:0][5:0]    entry_row;
  wire  [1:0][255:0]  entry_hdr;
  logic               head;
  logic               tail;
  logic               retire;
  logic [1:0]         entry_load;
  wire  [1:0]         entry_clk;

  // read pipeline
  logic               read_valid;
  logic [5:0]         read_row;
  logic [1:0]         lookup_hit;
  logic [1:0]         read_hit;
  logic [1:0]         fetch_hit;
  logic [1:0]         match;
  logic [255:0]       sram_hdr;

  // the skid drains into the macro in every cycle in which the bank is not read
  assign retire = entry_valid[head] && !read_valid;

  // room for the slot on free_slot, counting a write arriving now
  assign room = (entry_valid == 2'b00) || (entry_valid != 2'b11 && !write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
      if (write_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= !tail;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_load[entry] = write_valid && (tail == entry);

    ppb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [5:0]   row;
    logic [255:0] hdr;

    always_ff @(posedge entry_clk[entry]) begin
      row <= write_row;
      hdr <= write_hdr;
    end

    assign entry_row[entry] = row;
    assign entry_hdr[entry] = hdr;
  end

  // lookup against pending writes
  // An entry that retires in this cycle is already in the macro when the read happens, and the
  // younger of two entries for one row wins because the older one holds a header of a freed slot.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      match[entry] = entry_valid[entry] && entry_row[entry] == lookup_row;
      if (retire && head == 1'(entry)) begin
        match[entry] = 1'b0;
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      lookup_hit[entry] = lookup_valid && match[entry] && !(match[1 - entry] && head == 1'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= lookup_row;
    read_hit <= lookup_hit;
    fetch_hit <= read_hit;
  end

  // header macro
  ppb_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (read_valid || retire),
    .we    (retire),
    .addr  (read_valid ? read_row : entry_row[head]),
    .wdata (entry_hdr[head]),
    .rdata (sram_hdr)
  );

  // a hit entry cannot retire before the fetch cycle because the bank is read in the cycle between
  always_comb begin
    fetch_hdr = sram_hdr;
    if (fetch_hit[0]) begin
      fetch_hdr = entry_hdr[0];
    end
    if (fetch_hit[1]) begin
      fetch_hdr = entry_hdr[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && entry_valid[tail] && !(retire && head == tail)))
        else $error("header bank write skid overflow");
    end
  end

endmodule
