// Connection table: tag macros, lookup compare and tag writes.
// A lookup sends its set to all four tag macros in cycle 1 and compares the
// 96-bit ID against both ways in cycle 2, where the macros' clock-to-output
// already takes a quarter of the period, so only the compare, the parity
// check and the hit select sit between the macros and the cycle-3 register.
// After reset the table writes an invalid tag into every set for 256 cycles
// before it reports ready.
module conn_table
  import lovell_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 lookup_valid,
  input  logic                 lookup_probe,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [7:0]           lookup_set,
  input  logic [95:0]          lookup_id,
  input  logic                 flush,

  input  logic                 probe_way,
  input  logic                 tag_write,
  input  logic                 tag_write_way,
  input  logic [7:0]           tag_write_set,
  input  logic [95:0]          tag_write_id,
  input  logic                 tag_write_valid,
  input  logic                 parity_inject,

  output logic                 table_ready,
  output logic                 s2_valid,
  output logic                 s3_valid,
  output logic                 s3_probe,
  output logic [SLOT_BITS-1:0] s3_slot,
  output logic [7:0]           s3_set,
  output logic [95:0]          s3_id,
  output logic                 s3_hit,
  output logic                 s3_way,
  output logic                 s3_parity,
  output logic [1:0]           s3_occupied,
  output logic [95:0]          probe_tag_id
);

  // Reset sweep
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        table_ready <= 1'b1;
      end
    end
  end

  // Parity inject waits for the next install or remove tag write
  logic inject_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= (inject_pending & ~tag_write) | parity_inject;
    end
  end

  // New tag word
  logic [95:0]  new_id;
  logic [11:0]  new_byte_parity;
  logic [127:0] new_tag;

  assign new_id = tag_write_valid ? tag_write_id : '0;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      new_byte_parity[k] = ^new_id[8*k +: 8];
    end
    new_byte_parity[0] = new_byte_parity[0] ^ inject_pending;
  end

  assign new_tag = {18'd0, tag_write_valid, new_byte_parity, tag_write_valid, new_id};

  // Tag port
  logic         tag_enable [2];
  logic         tag_write_enable;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  logic [127:0] tag_read [2];

  assign tag_write_enable = ~table_ready | tag_write;
  assign tag_address = ~table_ready ? sweep_set : tag_write ? tag_write_set : lookup_set;
  assign tag_write_data = table_ready ? new_tag : '0;
  assign tag_enable[0] = ~table_ready | lookup_valid | (tag_write & ~tag_write_way);
  assign tag_enable[1] = ~table_ready | lookup_valid | (tag_write & tag_write_way);

  sram_sp_256x64 u_tag_w0_lo (
    .clk(clk),
    .chip_enable(tag_enable[0]),
    .write_enable(tag_write_enable),
    .address(tag_address),
    .write_data(tag_write_data[63:0]),
    .read_data(tag_read[0][63:0])
  );

  sram_sp_256x64 u_tag_w0_hi (
    .clk(clk),
    .chip_enable(tag_enable[0]),
    .write_enable(tag_write_enable),
    .address(tag_address),
    .write_data(tag_write_data[127:64]),
    .read_data(tag_read[0][127:64])
  );

  sram_sp_256x64 u_tag_w1_lo (
    .clk(clk),
    .chip_enable(tag_enable[1]),
    .write_enable(tag_write_enable),
    .address(tag_address),
    .write_data(tag_write_data[63:0]),
    .read_data(tag_read[1][63:0])
  );

  sram_sp_256x64 u_tag_w1_hi (
    .clk(clk),
    .chip_enable(tag_enable[1]),
    .write_enable(tag_write_enable),
    .address(tag_address),
    .write_data(tag_write_data[127:64]),
    .read_data(tag_read[1][127:64])
  );

  // Cycle 2 operation
  logic                 s2_probe;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [7:0]           s2_set;
  logic [95:0]          s2_id;
  logic                 s2_clk;

  // A stop in cycle 3 flushes the header lookups behind it, never a probe
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= lookup_valid & (lookup_probe | ~flush);
    end
  end

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_probe <= lookup_probe;
    s2_slot <= lookup_slot;
    s2_set <= lookup_set;
    s2_id <= lookup_id;
  end

  // Compare in both ways
  logic [1:0] way_match;
  logic [1:0] way_good;
  logic [1:0] way_hit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [12:0] parity_fault;
      for (int k = 0; k < 12; k++) begin
        parity_fault[k] = ^{tag_read[w][8*k +: 8], tag_read[w][TAG_PARITY_LO + k]};
      end
      parity_fault[12] = tag_read[w][TAG_VALID] ^ tag_read[w][TAG_VALID_PARITY];
      way_good[w] = ~|parity_fault;
      way_match[w] = tag_read[w][95:0] == s2_id;
      way_hit[w] = way_match[w] & tag_read[w][TAG_VALID] & way_good[w];
    end
  end

  // Cycle 3 operation
  logic s3_clk;
  logic probe_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & (s2_probe | ~flush);
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_probe <= s2_probe;
    s3_slot <= s2_slot;
    s3_set <= s2_set;
    s3_id <= s2_id;
    s3_hit <= |way_hit;
    s3_way <= way_hit[1];
    s3_parity <= ~&way_good;
    s3_occupied[0] <= tag_read[0][TAG_VALID] & way_good[0];
    s3_occupied[1] <= tag_read[1][TAG_VALID] & way_good[1];
  end

  // The victim way's ID is loaded only by a probe, so it still holds the
  // victim when the install engine builds its EVICT message.
  clock_gate u_probe_gate (
    .clk(clk),
    .enable(s2_valid & s2_probe),
    .test_enable(scan_en),
    .gated_clk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_tag_id <= tag_read[probe_way][95:0];
  end

endmodule
