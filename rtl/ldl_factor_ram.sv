// One 64-bit slice of a factor bank: 128 rows in a two-port macro on the core clock
module ldl_factor_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // full rows only
  localparam logic [63:0] WRITE_MASK = '1;

  // Each port's clock runs only in a cycle that uses that port.
  logic write_clk;
  logic read_clk;

  ldl_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  ldl_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (WRITE_MASK),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
