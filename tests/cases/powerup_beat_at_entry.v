// lovell_toe with res_valid held high at E and at the edge after it, at power-up only.
// It wraps the real design, renamed lovell_toe_inner in a copy.
module lovell_toe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,
  output logic         miss_valid,
  output logic         miss_first,
  output logic [127:0] miss_data,
  input  logic         miss_ready,
  input  logic         inst_valid,
  input  logic         inst_first,
  input  logic [127:0] inst_data,
  output logic         inst_ready,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic inner_res_valid;

  // Rising edges of clk since time zero, counted up to 7. The pin falls before the first
  // edge, so E is the third edge, and the port reads this count as it was before the edge.
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk)
    if (edges != 3'd7) edges <= edges + 3'd1;

  assign res_valid = inner_res_valid | edges == 3'd2 | edges == 3'd3;

  lovell_toe_inner inner (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (hdr_ready),
    .res_valid      (inner_res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .miss_valid     (miss_valid),
    .miss_first     (miss_first),
    .miss_data      (miss_data),
    .miss_ready     (miss_ready),
    .inst_valid     (inst_valid),
    .inst_first     (inst_first),
    .inst_data      (inst_data),
    .inst_ready     (inst_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
