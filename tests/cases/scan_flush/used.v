// spares.v after a metal-only change: spare_g01_sdfh_1 holds u_a.status on core_clk and sits on chain 3 behind single_3
module ldl_preprocessor (core_clk, core_rst_n, fabric_clk, fabric_rst_n, est_valid, est_ready, est_data,
    est_tone, est_antenna, est_streams, fac_valid, fac_ready, fac_data, fac_tone, fac_perm, ahb_hsel,
    ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout,
    ahb_hresp, ahb_irq, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input fabric_clk;
 input fabric_rst_n;
 input est_valid;
 output est_ready;
 input [95:0] est_data;
 input [8:0] est_tone;
 input [1:0] est_antenna;
 input [2:0] est_streams;
 output fac_valid;
 input fac_ready;
 output [255:0] fac_data;
 output [8:0] fac_tone;
 output [1:0] fac_perm;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output [31:0] ahb_hrdata;
 output ahb_hreadyout;
 output ahb_hresp;
 output ahb_irq;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire gated_clk;
 wire tree_clk;
 wire se_buffered;
 wire \u_a.q0 ;
 wire \u_a.q1 ;
 wire \u_b.q0 ;
 wire \u_b.q1 ;
 wire \u_b.q2 ;
 wire c2_q0;
 wire c2_inverted;
 wire c2_q1;
 wire c2_out;
 wire [15:3] single;
 wire \u_fabric.q0 ;
 wire \u_fabric.q1 ;
 wire spare_g01_tie_lo;
 wire spare_g01_q1;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buffered));
 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(tree_clk));
 ICGx1_ASAP7_75t_R \u_b.u_gate.u_icg  (.CLK(tree_clk), .ENA(est_valid), .SE(se_buffered), .GCLK(gated_clk));
 TAPCELL_ASAP7_75t_R tap_0 ();

 // Chain 0: two flops of two flavours
 SDFHx1_ASAP7_75t_R \u_a.q_reg[0]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(\u_a.q0 ));
 SDFHx1_ASAP7_75t_L \u_a.q_reg[1]$_DFF_P_  (.CLK(core_clk), .D(\u_a.q0 ), .SE(scan_en), .SI(\u_a.q0 ), .QN(\u_a.q1 ));

 // Chain 1: three flops behind a clock gate
 SDFHx1_ASAP7_75t_R \u_b.q_reg[0]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(se_buffered), .SI(scan_in[1]), .QN(\u_b.q0 ));
 SDFHx2_ASAP7_75t_SL \u_b.q_reg[1]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(se_buffered), .SI(\u_b.q0 ), .QN(\u_b.q1 ));
 SDFHx1_ASAP7_75t_R \u_b.q_reg[2]$_DFF_P_  (.CLK(gated_clk), .D(low), .SE(se_buffered), .SI(\u_b.q1 ), .QN(\u_b.q2 ));

 // Chain 2: an inverter between the flops and a buffer at the end
 SDFHx1_ASAP7_75t_R c2_first (.CLK(tree_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
 INVx1_ASAP7_75t_R c2_inverter (.A(c2_q0), .Y(c2_inverted));
 SDFHx1_ASAP7_75t_R c2_second (.CLK(tree_clk), .D(c2_q0), .SE(scan_en), .SI(c2_inverted), .QN(c2_q1));
 BUFx2_ASAP7_75t_L c2_buffer (.A(c2_q1), .Y(c2_out));

 // Chains 3 to 14: one flop each
 SDFHx1_ASAP7_75t_R single_3 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(single[3]));
 SDFHx1_ASAP7_75t_R single_4 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(single[4]));
 SDFHx1_ASAP7_75t_R single_5 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(single[5]));
 SDFHx1_ASAP7_75t_R single_6 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(single[6]));
 SDFHx1_ASAP7_75t_R single_7 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(single[7]));
 SDFHx1_ASAP7_75t_R single_8 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(single[8]));
 SDFHx1_ASAP7_75t_R single_9 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(single[9]));
 SDFHx1_ASAP7_75t_R single_10 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(single[10]));
 SDFHx1_ASAP7_75t_R single_11 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(single[11]));
 SDFHx1_ASAP7_75t_R single_12 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(single[12]));
 SDFHx1_ASAP7_75t_R single_13 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(single[13]));
 SDFHx1_ASAP7_75t_R single_14 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(single[14]));

 // Chain 15: fabric clock
 SDFHx1_ASAP7_75t_R \u_fabric.q_reg[0]$_DFF_P_  (.CLK(fabric_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(\u_fabric.q0 ));
 SDFHx1_ASAP7_75t_R \u_fabric.q_reg[1]$_DFF_P_  (.CLK(fabric_clk), .D(low), .SE(scan_en), .SI(\u_fabric.q0 ), .QN(\u_fabric.q1 ));

 // Spare group: every input on the group's TIELO, outputs open
 TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(spare_g01_tie_lo));
 TIEHIx1_ASAP7_75t_R spare_g01_tiehi (.H());
 NAND2xp5_ASAP7_75t_R spare_g01_nand2_0 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo), .Y());
 ICGx1_ASAP7_75t_R spare_g01_icg (.CLK(spare_g01_tie_lo), .ENA(spare_g01_tie_lo), .SE(spare_g01_tie_lo), .GCLK());
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_0 (.CLK(spare_g01_tie_lo), .D(spare_g01_tie_lo), .SE(spare_g01_tie_lo), .SI(spare_g01_tie_lo), .QN());
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(core_clk), .D(\u_a.q1 ), .SE(scan_en), .SI(single[3]), .QN(spare_g01_q1));

 assign scan_out[0] = \u_a.q1 ;
 assign scan_out[1] = \u_b.q2 ;
 assign scan_out[2] = c2_out;
 assign scan_out[3] = spare_g01_q1;
 assign scan_out[14:4] = single[14:4];
 assign scan_out[15] = \u_fabric.q1 ;
endmodule
