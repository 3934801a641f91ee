// One Gram bank: 64 tones of 256 bits in a single-port macro
module ldl_gram_ram (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro's clock runs only in a cycle that reads or writes it.
  logic ram_clk;

  ldl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
