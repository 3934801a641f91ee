// Eight logic cells, three of them SLVT (37.5%), and four RVT taps that would bring the share to 25%
module vt_over (a, b, y);
 input a;
 input b;
 output y;

 wire [7:0] n;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 TAPCELL_ASAP7_75t_R tap_3 ();
 INVx1_ASAP7_75t_R inv_0 (.A(a), .Y(n[0]));
 INVx1_ASAP7_75t_R inv_1 (.A(n[0]), .Y(n[1]));
 NAND2xp5_ASAP7_75t_R nand_0 (.A(n[1]), .B(b), .Y(n[2]));
 NOR2xp33_ASAP7_75t_L nor_0 (.A(n[2]), .B(b), .Y(n[3]));
 BUFx2_ASAP7_75t_L buf_0 (.A(n[3]), .Y(n[4]));
 AND2x2_ASAP7_75t_SL and_0 (.A(n[4]), .B(a), .Y(n[5]));
 OR2x2_ASAP7_75t_SL or_0 (.A(n[5]), .B(a), .Y(n[6]));
 XOR2x2_ASAP7_75t_SL xor_0 (.A(n[6]), .B(b), .Y(n[7]));
 assign y = n[7];
endmodule
