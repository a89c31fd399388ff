// Ten cells, four of them SLVT, behind a tap and a fill cell that must not count
module lovell_toe (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire [7:0] stage;

 INVx1_ASAP7_75t_SL inverter_0 (.A(data_in), .Y(stage[0]));
 INVx1_ASAP7_75t_SL inverter_1 (.A(stage[0]), .Y(stage[1]));
 BUFx2_ASAP7_75t_SL buffer_2 (.A(stage[1]), .Y(stage[2]));
 NAND2xp5_ASAP7_75t_SL nand_3 (.A(stage[2]), .B(data_in), .Y(stage[3]));
 INVx1_ASAP7_75t_L inverter_4 (.A(stage[3]), .Y(stage[4]));
 BUFx2_ASAP7_75t_L buffer_5 (.A(stage[4]), .Y(stage[5]));
 INVx1_ASAP7_75t_R inverter_6 (.A(stage[5]), .Y(stage[6]));
 INVx1_ASAP7_75t_R inverter_7 (.A(stage[6]), .Y(stage[7]));
 DFFHQNx1_ASAP7_75t_R flop_8 (.CLK(clk), .D(stage[7]), .QN(data_out));
 TIELOx1_ASAP7_75t_R tie_9 ();
 TAPCELL_ASAP7_75t_SL tap ();
 FILLERxp5_ASAP7_75t_SL fill ();
endmodule
