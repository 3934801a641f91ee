// A netlist cut off inside an instance
module vt_cut_short (a, y);
 input a;
 output y;

 INVx1_ASAP7_75t_R inv_0 (.A(a), .Y(y));
 INVx1_ASAP7_75t_SL inv_1 (.A(a),
