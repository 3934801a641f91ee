// Scan shift of a stitched ldl_preprocessor netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  logic est_ready;
  logic fac_valid;
  logic [255:0] fac_data;
  logic [8:0] fac_tone;
  logic [1:0] fac_perm;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  ldl_preprocessor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .est_data(96'b0),
    .est_tone(9'b0),
    .est_antenna(2'b0),
    .est_streams(3'b0),
    .fac_valid(fac_valid),
    .fac_ready(1'b0),
    .fac_data(fac_data),
    .fac_tone(fac_tone),
    .fac_perm(fac_perm),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz
  // Both clocks run in phase. No chain mixes them, so their relation does not matter here.
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) fabric_clk = ~fabric_clk;

  // Shift
  // Each falling edge first samples scan_out, then drives the next pattern bit, so a chain of
  // length L shows at sample c the bit driven at sample c - L. scan_in is unknown before the
  // first bit, so the first known sample of a chain that starts unknown gives its length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $error("SCAN ERROR: +cycles=N is missing or out of range");
      $finish;
    end
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $error("SCAN ERROR: +pattern=FILE is missing");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
