// lovell_toe ports with hdr_ready from a toggling flop that no reset reaches
module lovell_toe (clk, rst_n, ring_clk, ring_rst_n, hdr_valid, hdr_data, hdr_ready, res_valid, res_data,
    res_ready, miss_valid, miss_first, miss_data, miss_ready, inst_valid, inst_first, inst_data, inst_ready,
    ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input hdr_valid;
 input [255:0] hdr_data;
 output hdr_ready;
 output res_valid;
 output [255:0] res_data;
 input res_ready;
 output miss_valid;
 output miss_first;
 output [127:0] miss_data;
 input miss_ready;
 input inst_valid;
 input inst_first;
 input [127:0] inst_data;
 output inst_ready;
 input ring_in_valid;
 input [63:0] ring_in_data;
 output ring_out_valid;
 output [63:0] ring_out_data;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 wire toggle;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_R ready_buffer (.A(toggle), .Y(hdr_ready));

 assign res_valid = low;
 assign res_data = {256{low}};
 assign miss_valid = low;
 assign miss_first = low;
 assign miss_data = {128{low}};
 assign inst_ready = low;
 assign ring_out_valid = low;
 assign ring_out_data = {64{low}};
 assign scan_out = {8{low}};
endmodule
