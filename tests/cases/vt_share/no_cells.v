// A netlist with ports and a macro but no standard cell
module vt_no_cells (clock);
 input clock;

 fakeram7_64x256 u_macro (.clk(clock), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'b0), .wd_in(256'b0), .rd_out());
endmodule
