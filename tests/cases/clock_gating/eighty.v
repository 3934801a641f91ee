// Ten flops, eight behind a clock gate, one on the port and one on a clock made by an AND gate
module gating_eighty (clock, enable, d, q);
 input clock;
 input enable;
 input d;
 output q;

 wire root;
 wire gated;
 wire anded;
 wire [9:0] state;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clock), .Y(root));
 ICGx1_ASAP7_75t_R \u_regs.u_gate.u_icg  (.CLK(root), .ENA(enable), .SE(1'b0), .GCLK(gated));
 AND2x2_ASAP7_75t_R \u_odd.clock_and  (.A(root), .B(enable), .Y(anded));

 SDFHx1_ASAP7_75t_R \u_regs.count[0]$_DFF_P_  (.CLK(gated), .D(d), .SE(1'b0), .SI(1'b0), .QN(state[0]));
 SDFHx1_ASAP7_75t_R \u_regs.count[1]$_DFF_P_  (.CLK(gated), .D(state[0]), .SE(1'b0), .SI(1'b0), .QN(state[1]));
 SDFHx1_ASAP7_75t_R \u_regs.count[2]$_DFF_P_  (.CLK(gated), .D(state[1]), .SE(1'b0), .SI(1'b0), .QN(state[2]));
 SDFHx1_ASAP7_75t_R \u_regs.count[3]$_DFF_P_  (.CLK(gated), .D(state[2]), .SE(1'b0), .SI(1'b0), .QN(state[3]));
 SDFHx1_ASAP7_75t_R \u_regs.data[0]$_DFF_P_  (.CLK(gated), .D(state[3]), .SE(1'b0), .SI(1'b0), .QN(state[4]));
 SDFHx1_ASAP7_75t_R \u_regs.data[1]$_DFF_P_  (.CLK(gated), .D(state[4]), .SE(1'b0), .SI(1'b0), .QN(state[5]));
 SDFHx1_ASAP7_75t_R \u_regs.data[2]$_DFF_P_  (.CLK(gated), .D(state[5]), .SE(1'b0), .SI(1'b0), .QN(state[6]));
 SDFHx1_ASAP7_75t_R \u_regs.data[3]$_DFF_P_  (.CLK(gated), .D(state[6]), .SE(1'b0), .SI(1'b0), .QN(state[7]));
 SDFHx1_ASAP7_75t_R \u_odd.flag$_DFF_P_  (.CLK(anded), .D(state[7]), .SE(1'b0), .SI(1'b0), .QN(state[8]));
 SDFHx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.CLK(clock), .D(state[8]), .SE(1'b0), .SI(1'b0), .QN(state[9]));

 assign q = state[9];
endmodule
