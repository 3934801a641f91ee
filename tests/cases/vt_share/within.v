// Ten logic cells, three of them SLVT (30%), with taps and a macro that the share leaves out
module vt_within (clock, a, b, y);
 input clock;
 input a;
 input b;
 output y;

 wire [9:0] n;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 INVx1_ASAP7_75t_R \u_logic.inv_0  (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_R \u_logic.inv_1  (.A(n[0]), .Y(n[1]));
 NAND2xp5_ASAP7_75t_R \u_logic.nand_0  (.A(n[1]), .B(b), .Y(n[2]));
 NOR2xp33_ASAP7_75t_R \u_logic.nor_0  (.A(n[2]), .B(b), .Y(n[3]));
 BUFx2_ASAP7_75t_R \u_logic.buf_0  (.A(n[3]), .Y(n[4]));
 AND2x2_ASAP7_75t_L \u_logic.and_0  (.A(n[4]), .B(a), .Y(n[5]));
 OR2x2_ASAP7_75t_L \u_logic.or_0  (.A(n[5]), .B(a), .Y(n[6]));
 XOR2x2_ASAP7_75t_SL \u_fast.xor_0  (.A(n[6]), .B(b), .Y(n[7]));
 FAx1_ASAP7_75t_SL \u_fast.adder_0  (.A(n[7]), .B(a), .CI(b), .CON(n[8]), .SN());
 SDFHx1_ASAP7_75t_SL \u_fast.q_reg$_DFF_P_  (.CLK(clock), .D(n[8]), .SE(1'b0), .SI(1'b0), .QN(n[9]));
 fakeram7_64x256 \u_ram.u_macro  (.clk(clock), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'b0), .wd_in(256'b0), .rd_out());
 assign y = n[9];
endmodule
