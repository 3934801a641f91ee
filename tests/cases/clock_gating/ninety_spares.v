// ninety.v with a spare group of two flops and a clock gate, every clock tied low: 9 of 12 flops gated
module gating_ninety_spares (clock, enable, d, q);
 input clock;
 input enable;
 input d;
 output q;

 wire root;
 wire branch;
 wire gated_a;
 wire gated_a_leaf;
 wire gated_b;
 wire gated_c;
 wire [9:0] state;
 wire spare_g01_tie_lo;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clock), .Y(root));
 INVx2_ASAP7_75t_R clkinv_0 (.A(root), .Y(branch));
 ICGx1_ASAP7_75t_R \u_regs.u_gate_a.u_icg  (.CLK(root), .ENA(enable), .SE(1'b0), .GCLK(gated_a));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(gated_a), .Y(gated_a_leaf));
 ICGx1_ASAP7_75t_R \u_regs.u_gate_b.u_icg  (.CLK(branch), .ENA(enable), .SE(1'b0), .GCLK(gated_b));
 ICGx1_ASAP7_75t_R \u_regs.u_gate_c.u_icg  (.CLK(gated_b), .ENA(d), .SE(1'b0), .GCLK(gated_c));

 SDFHx1_ASAP7_75t_R \u_regs.count[0]$_DFF_P_  (.CLK(gated_a_leaf), .D(d), .SE(1'b0), .SI(1'b0), .QN(state[0]));
 SDFHx1_ASAP7_75t_R \u_regs.count[1]$_DFF_P_  (.CLK(gated_a_leaf), .D(state[0]), .SE(1'b0), .SI(1'b0), .QN(state[1]));
 SDFHx1_ASAP7_75t_R \u_regs.count[2]$_DFF_P_  (.CLK(gated_a_leaf), .D(state[1]), .SE(1'b0), .SI(1'b0), .QN(state[2]));
 SDFHx1_ASAP7_75t_R \u_regs.count[3]$_DFF_P_  (.CLK(gated_a), .D(state[2]), .SE(1'b0), .SI(1'b0), .QN(state[3]));
 SDFHx1_ASAP7_75t_L \u_regs.data[0]$_DFF_P_  (.CLK(gated_b), .D(state[3]), .SE(1'b0), .SI(1'b0), .QN(state[4]));
 SDFHx1_ASAP7_75t_L \u_regs.data[1]$_DFF_P_  (.CLK(gated_b), .D(state[4]), .SE(1'b0), .SI(1'b0), .QN(state[5]));
 SDFHx1_ASAP7_75t_L \u_regs.data[2]$_DFF_P_  (.CLK(gated_b), .D(state[5]), .SE(1'b0), .SI(1'b0), .QN(state[6]));
 SDFHx1_ASAP7_75t_SL \u_regs.inner[0]$_DFF_P_  (.CLK(gated_c), .D(state[6]), .SE(1'b0), .SI(1'b0), .QN(state[7]));
 DFFHQNx1_ASAP7_75t_R \u_regs.inner[1]$_DFF_P_  (.CLK(gated_c), .D(state[7]), .QN(state[8]));
 SDFHx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.CLK(clock), .D(state[8]), .SE(1'b0), .SI(1'b0), .QN(state[9]));

 TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(spare_g01_tie_lo));
 ICGx1_ASAP7_75t_R spare_g01_icg (.CLK(spare_g01_tie_lo), .ENA(spare_g01_tie_lo), .SE(spare_g01_tie_lo), .GCLK());
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_0 (.CLK(spare_g01_tie_lo), .D(spare_g01_tie_lo), .SE(spare_g01_tie_lo), .SI(spare_g01_tie_lo), .QN());
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(spare_g01_tie_lo), .D(spare_g01_tie_lo), .SE(spare_g01_tie_lo), .SI(spare_g01_tie_lo), .QN());

 assign q = state[9];
endmodule
