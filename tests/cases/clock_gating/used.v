// spares.v after a metal-only change: 19 of 20 flops (95%) gated
module gating_spares (clock, enable, d, q, status);
 input clock;
 input enable;
 input d;
 output q;
 output status;

 wire gated;
 wire [17:0] state;
 wire spare_g01_tie_lo;

 ICGx1_ASAP7_75t_R \u_regs.u_gate.u_icg  (.CLK(clock), .ENA(enable), .SE(1'b0), .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_regs.word[0]$_DFF_P_  (.CLK(gated), .D(d), .SE(1'b0), .SI(1'b0), .QN(state[0]));
 SDFHx1_ASAP7_75t_R \u_regs.word[1]$_DFF_P_  (.CLK(gated), .D(state[0]), .SE(1'b0), .SI(1'b0), .QN(state[1]));
 SDFHx1_ASAP7_75t_R \u_regs.word[2]$_DFF_P_  (.CLK(gated), .D(state[1]), .SE(1'b0), .SI(1'b0), .QN(state[2]));
 SDFHx1_ASAP7_75t_R \u_regs.word[3]$_DFF_P_  (.CLK(gated), .D(state[2]), .SE(1'b0), .SI(1'b0), .QN(state[3]));
 SDFHx1_ASAP7_75t_R \u_regs.word[4]$_DFF_P_  (.CLK(gated), .D(state[3]), .SE(1'b0), .SI(1'b0), .QN(state[4]));
 SDFHx1_ASAP7_75t_R \u_regs.word[5]$_DFF_P_  (.CLK(gated), .D(state[4]), .SE(1'b0), .SI(1'b0), .QN(state[5]));
 SDFHx1_ASAP7_75t_R \u_regs.word[6]$_DFF_P_  (.CLK(gated), .D(state[5]), .SE(1'b0), .SI(1'b0), .QN(state[6]));
 SDFHx1_ASAP7_75t_R \u_regs.word[7]$_DFF_P_  (.CLK(gated), .D(state[6]), .SE(1'b0), .SI(1'b0), .QN(state[7]));
 SDFHx1_ASAP7_75t_R \u_regs.word[8]$_DFF_P_  (.CLK(gated), .D(state[7]), .SE(1'b0), .SI(1'b0), .QN(state[8]));
 SDFHx1_ASAP7_75t_R \u_regs.word[9]$_DFF_P_  (.CLK(gated), .D(state[8]), .SE(1'b0), .SI(1'b0), .QN(state[9]));
 SDFHx1_ASAP7_75t_R \u_regs.word[10]$_DFF_P_  (.CLK(gated), .D(state[9]), .SE(1'b0), .SI(1'b0), .QN(state[10]));
 SDFHx1_ASAP7_75t_R \u_regs.word[11]$_DFF_P_  (.CLK(gated), .D(state[10]), .SE(1'b0), .SI(1'b0), .QN(state[11]));
 SDFHx1_ASAP7_75t_R \u_regs.word[12]$_DFF_P_  (.CLK(gated), .D(state[11]), .SE(1'b0), .SI(1'b0), .QN(state[12]));
 SDFHx1_ASAP7_75t_R \u_regs.word[13]$_DFF_P_  (.CLK(gated), .D(state[12]), .SE(1'b0), .SI(1'b0), .QN(state[13]));
 SDFHx1_ASAP7_75t_R \u_regs.word[14]$_DFF_P_  (.CLK(gated), .D(state[13]), .SE(1'b0), .SI(1'b0), .QN(state[14]));
 SDFHx1_ASAP7_75t_R \u_regs.word[15]$_DFF_P_  (.CLK(gated), .D(state[14]), .SE(1'b0), .SI(1'b0), .QN(state[15]));
 SDFHx1_ASAP7_75t_R \u_regs.word[16]$_DFF_P_  (.CLK(gated), .D(state[15]), .SE(1'b0), .SI(1'b0), .QN(state[16]));
 SDFHx1_ASAP7_75t_R \u_regs.word[17]$_DFF_P_  (.CLK(gated), .D(state[16]), .SE(1'b0), .SI(1'b0), .QN(state[17]));

 TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(spare_g01_tie_lo));
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_0 (.CLK(gated), .D(state[17]), .SE(1'b0), .SI(1'b0), .QN(status));
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());

 assign q = state[17];
endmodule
