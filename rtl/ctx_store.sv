// Context memory and its port arbiter.
// Each cycle the single-port context macros serve one of: the write-back the
// core finished last cycle, an install write, an install's victim read, a slot
// waiting for its load, or the hit lookup now in cycle 3. The write-back always
// wins, so any later read of its connection sees it. Read data returns through
// the load register two cycles after the grant.
module ctx_store
  import lovell_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 s3_valid,
  input  logic                 s3_probe,
  input  logic                 s3_hit,
  input  logic                 s3_way,
  input  logic [7:0]           s3_set,
  input  logic [SLOT_BITS-1:0] s3_slot,
  output logic                 fast_load_grant,

  input  logic                 load_request,
  input  logic [SLOT_BITS-1:0] load_request_slot,
  input  logic [8:0]           load_request_index,
  output logic                 load_grant,

  input  logic                 writeback_valid,
  input  logic [8:0]           writeback_index,
  input  logic [255:0]         writeback_data,

  input  logic                 install_read,
  input  logic                 install_write,
  input  logic [8:0]           install_index,
  input  logic [255:0]         install_data,
  output logic                 install_read_grant,
  output logic                 install_write_grant,

  output logic                 load_valid,
  output logic                 load_evict,
  output logic [SLOT_BITS-1:0] load_slot,
  output logic [255:0]         load_data
);

  // Write-back buffer
  logic         writeback_pending;
  logic [8:0]   writeback_index_q;
  logic [255:0] writeback_data_q;
  logic         writeback_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= writeback_valid;
    end
  end

  clock_gate u_writeback_gate (
    .clk(clk),
    .enable(writeback_valid),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_index_q <= writeback_index;
    writeback_data_q <= writeback_data;
  end

  // Arbiter
  logic                 fast_request;
  logic                 port_read;
  logic                 port_write;
  logic [8:0]           port_index;
  logic [255:0]         port_data;
  logic [SLOT_BITS-1:0] port_slot;

  assign fast_request = s3_valid & ~s3_probe & s3_hit;
  assign install_write_grant = ~writeback_pending & install_write;
  assign install_read_grant = ~writeback_pending & ~install_write & install_read;
  assign load_grant = ~writeback_pending & ~install_write & ~install_read & load_request;
  assign fast_load_grant = ~writeback_pending & ~install_write & ~install_read & ~load_request & fast_request;

  assign port_write = writeback_pending | install_write_grant;
  assign port_read = install_read_grant | load_grant | fast_load_grant;
  assign port_data = writeback_pending ? writeback_data_q : install_data;
  assign port_slot = load_grant ? load_request_slot : s3_slot;

  always_comb begin
    if (writeback_pending) begin
      port_index = writeback_index_q;
    end else if (install_write | install_read) begin
      port_index = install_index;
    end else if (load_request) begin
      port_index = load_request_index;
    end else begin
      port_index = {s3_way, s3_set};
    end
  end

  // Context macros, bank k of a way holds bits [64k+63:64k]
  logic         way_enable [2];
  logic [255:0] way_read [2];

  assign way_enable[0] = (port_read | port_write) & ~port_index[8];
  assign way_enable[1] = (port_read | port_write) & port_index[8];

  sram_sp_256x64 u_ctx_w0_b0 (
    .clk(clk),
    .chip_enable(way_enable[0]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[63:0]),
    .read_data(way_read[0][63:0])
  );

  sram_sp_256x64 u_ctx_w0_b1 (
    .clk(clk),
    .chip_enable(way_enable[0]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[127:64]),
    .read_data(way_read[0][127:64])
  );

  sram_sp_256x64 u_ctx_w0_b2 (
    .clk(clk),
    .chip_enable(way_enable[0]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[191:128]),
    .read_data(way_read[0][191:128])
  );

  sram_sp_256x64 u_ctx_w0_b3 (
    .clk(clk),
    .chip_enable(way_enable[0]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[255:192]),
    .read_data(way_read[0][255:192])
  );

  sram_sp_256x64 u_ctx_w1_b0 (
    .clk(clk),
    .chip_enable(way_enable[1]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[63:0]),
    .read_data(way_read[1][63:0])
  );

  sram_sp_256x64 u_ctx_w1_b1 (
    .clk(clk),
    .chip_enable(way_enable[1]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[127:64]),
    .read_data(way_read[1][127:64])
  );

  sram_sp_256x64 u_ctx_w1_b2 (
    .clk(clk),
    .chip_enable(way_enable[1]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[191:128]),
    .read_data(way_read[1][191:128])
  );

  sram_sp_256x64 u_ctx_w1_b3 (
    .clk(clk),
    .chip_enable(way_enable[1]),
    .write_enable(port_write),
    .address(port_index[7:0]),
    .write_data(port_data[255:192]),
    .read_data(way_read[1][255:192])
  );

  // Read return
  logic                 return_valid;
  logic                 return_evict;
  logic                 return_way;
  logic [SLOT_BITS-1:0] return_slot;
  logic                 load_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      load_valid <= 1'b0;
      load_evict <= 1'b0;
    end else begin
      return_valid <= port_read;
      load_valid <= return_valid & ~return_evict;
      load_evict <= return_valid & return_evict;
    end
  end

  always_ff @(posedge clk) begin
    return_evict <= install_read_grant;
    return_way <= port_index[8];
    return_slot <= port_slot;
    load_slot <= return_slot;
  end

  // The macros do not hold their output, so the load register keeps it
  clock_gate u_load_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= way_read[return_way];
  end

endmodule
