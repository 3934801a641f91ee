// Shift register of 48 flops on one clock, small enough to place and give a tree in seconds
module register_bank (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire [47:0] stage;

 DFFHQNx1_ASAP7_75t_R stage_0 (.CLK(clk), .D(data_in), .QN(stage[0]));
 DFFHQNx1_ASAP7_75t_R stage_1 (.CLK(clk), .D(stage[0]), .QN(stage[1]));
 DFFHQNx1_ASAP7_75t_R stage_2 (.CLK(clk), .D(stage[1]), .QN(stage[2]));
 DFFHQNx1_ASAP7_75t_R stage_3 (.CLK(clk), .D(stage[2]), .QN(stage[3]));
 DFFHQNx1_ASAP7_75t_R stage_4 (.CLK(clk), .D(stage[3]), .QN(stage[4]));
 DFFHQNx1_ASAP7_75t_R stage_5 (.CLK(clk), .D(stage[4]), .QN(stage[5]));
 DFFHQNx1_ASAP7_75t_R stage_6 (.CLK(clk), .D(stage[5]), .QN(stage[6]));
 DFFHQNx1_ASAP7_75t_R stage_7 (.CLK(clk), .D(stage[6]), .QN(stage[7]));
 DFFHQNx1_ASAP7_75t_R stage_8 (.CLK(clk), .D(stage[7]), .QN(stage[8]));
 DFFHQNx1_ASAP7_75t_R stage_9 (.CLK(clk), .D(stage[8]), .QN(stage[9]));
 DFFHQNx1_ASAP7_75t_R stage_10 (.CLK(clk), .D(stage[9]), .QN(stage[10]));
 DFFHQNx1_ASAP7_75t_R stage_11 (.CLK(clk), .D(stage[10]), .QN(stage[11]));
 DFFHQNx1_ASAP7_75t_R stage_12 (.CLK(clk), .D(stage[11]), .QN(stage[12]));
 DFFHQNx1_ASAP7_75t_R stage_13 (.CLK(clk), .D(stage[12]), .QN(stage[13]));
 DFFHQNx1_ASAP7_75t_R stage_14 (.CLK(clk), .D(stage[13]), .QN(stage[14]));
 DFFHQNx1_ASAP7_75t_R stage_15 (.CLK(clk), .D(stage[14]), .QN(stage[15]));
 DFFHQNx1_ASAP7_75t_R stage_16 (.CLK(clk), .D(stage[15]), .QN(stage[16]));
 DFFHQNx1_ASAP7_75t_R stage_17 (.CLK(clk), .D(stage[16]), .QN(stage[17]));
 DFFHQNx1_ASAP7_75t_R stage_18 (.CLK(clk), .D(stage[17]), .QN(stage[18]));
 DFFHQNx1_ASAP7_75t_R stage_19 (.CLK(clk), .D(stage[18]), .QN(stage[19]));
 DFFHQNx1_ASAP7_75t_R stage_20 (.CLK(clk), .D(stage[19]), .QN(stage[20]));
 DFFHQNx1_ASAP7_75t_R stage_21 (.CLK(clk), .D(stage[20]), .QN(stage[21]));
 DFFHQNx1_ASAP7_75t_R stage_22 (.CLK(clk), .D(stage[21]), .QN(stage[22]));
 DFFHQNx1_ASAP7_75t_R stage_23 (.CLK(clk), .D(stage[22]), .QN(stage[23]));
 DFFHQNx1_ASAP7_75t_R stage_24 (.CLK(clk), .D(stage[23]), .QN(stage[24]));
 DFFHQNx1_ASAP7_75t_R stage_25 (.CLK(clk), .D(stage[24]), .QN(stage[25]));
 DFFHQNx1_ASAP7_75t_R stage_26 (.CLK(clk), .D(stage[25]), .QN(stage[26]));
 DFFHQNx1_ASAP7_75t_R stage_27 (.CLK(clk), .D(stage[26]), .QN(stage[27]));
 DFFHQNx1_ASAP7_75t_R stage_28 (.CLK(clk), .D(stage[27]), .QN(stage[28]));
 DFFHQNx1_ASAP7_75t_R stage_29 (.CLK(clk), .D(stage[28]), .QN(stage[29]));
 DFFHQNx1_ASAP7_75t_R stage_30 (.CLK(clk), .D(stage[29]), .QN(stage[30]));
 DFFHQNx1_ASAP7_75t_R stage_31 (.CLK(clk), .D(stage[30]), .QN(stage[31]));
 DFFHQNx1_ASAP7_75t_R stage_32 (.CLK(clk), .D(stage[31]), .QN(stage[32]));
 DFFHQNx1_ASAP7_75t_R stage_33 (.CLK(clk), .D(stage[32]), .QN(stage[33]));
 DFFHQNx1_ASAP7_75t_R stage_34 (.CLK(clk), .D(stage[33]), .QN(stage[34]));
 DFFHQNx1_ASAP7_75t_R stage_35 (.CLK(clk), .D(stage[34]), .QN(stage[35]));
 DFFHQNx1_ASAP7_75t_R stage_36 (.CLK(clk), .D(stage[35]), .QN(stage[36]));
 DFFHQNx1_ASAP7_75t_R stage_37 (.CLK(clk), .D(stage[36]), .QN(stage[37]));
 DFFHQNx1_ASAP7_75t_R stage_38 (.CLK(clk), .D(stage[37]), .QN(stage[38]));
 DFFHQNx1_ASAP7_75t_R stage_39 (.CLK(clk), .D(stage[38]), .QN(stage[39]));
 DFFHQNx1_ASAP7_75t_R stage_40 (.CLK(clk), .D(stage[39]), .QN(stage[40]));
 DFFHQNx1_ASAP7_75t_R stage_41 (.CLK(clk), .D(stage[40]), .QN(stage[41]));
 DFFHQNx1_ASAP7_75t_R stage_42 (.CLK(clk), .D(stage[41]), .QN(stage[42]));
 DFFHQNx1_ASAP7_75t_R stage_43 (.CLK(clk), .D(stage[42]), .QN(stage[43]));
 DFFHQNx1_ASAP7_75t_R stage_44 (.CLK(clk), .D(stage[43]), .QN(stage[44]));
 DFFHQNx1_ASAP7_75t_R stage_45 (.CLK(clk), .D(stage[44]), .QN(stage[45]));
 DFFHQNx1_ASAP7_75t_R stage_46 (.CLK(clk), .D(stage[45]), .QN(stage[46]));
 DFFHQNx1_ASAP7_75t_R stage_47 (.CLK(clk), .D(stage[46]), .QN(stage[47]));

 assign data_out = stage[47];
endmodule
