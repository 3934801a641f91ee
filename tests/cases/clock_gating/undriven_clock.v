// A flop whose clock net has no driver
module gating_undriven (d, q);
 input d;
 output q;

 wire floating;

 SDFHx1_ASAP7_75t_R \u_regs.flag$_DFF_P_  (.CLK(floating), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
