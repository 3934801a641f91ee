// Testbench of the two macro models
`timescale 1ns/1ps

module ldl_macro_models_tb;

  logic         clk = 1'b0;
  logic         ce_in = 1'b0;
  logic         we_in = 1'b0;
  logic [5:0]   addr_in = '0;
  logic [255:0] wd_in = '0;
  logic [255:0] rd_out;
  logic         wen_in = 1'b0;
  logic [6:0]   waddr_in = '0;
  logic [63:0]  wdata_in = '0;
  logic [63:0]  wmask_in = '0;
  logic         ren_in = 1'b0;
  logic [6:0]   raddr_in = '0;
  logic [63:0]  rdata_out;

  always #0.5 clk = !clk;

  fakeram7_64x256 gram_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  fakeregfile_128x64 factor_macro (
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

  int   errors = 0;
  logic probe = 1'bx;
  logic four_state;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  logic [255:0] gram_rows [64];
  logic [63:0]  factor_rows [128];
  logic [63:0]  mask;
  logic [63:0]  value;

  initial begin
    four_state = $isunknown(probe);
    if (!four_state) begin
      $display("two-state simulator: the X checks are skipped");
    end

    // Single-port macro: fill, then read back in random order
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      gram_rows[row] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ce_in = 1'b1;
      we_in = 1'b1;
      addr_in = 6'(row);
      wd_in = gram_rows[row];
    end
    @(negedge clk);
    ce_in = 1'b0;
    @(negedge clk);
    if (four_state && !$isunknown(rd_out)) begin
      fail("fakeram7_64x256 output defined after a write and an idle cycle");
    end
    for (int k = 0; k < 200; k++) begin
      addr_in = 6'($urandom);
      ce_in = 1'b1;
      we_in = 1'b0;
      @(negedge clk);
      if (rd_out !== gram_rows[addr_in]) begin
        fail($sformatf("fakeram7_64x256 row %0d read wrong", addr_in));
      end
      ce_in = 1'b0;
      @(negedge clk);
      if (four_state && !$isunknown(rd_out)) begin
        fail("fakeram7_64x256 output held after an idle cycle");
      end
    end

    // Two-port macro: masked writes, then reads beside writes
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      factor_rows[row] = {$urandom, $urandom};
      wen_in = 1'b1;
      waddr_in = 7'(row);
      wdata_in = factor_rows[row];
      wmask_in = '1;
    end
    @(negedge clk);
    mask = {$urandom, $urandom};
    value = {$urandom, $urandom};
    waddr_in = 7'd5;
    wdata_in = value;
    wmask_in = mask;
    factor_rows[5] = (factor_rows[5] & ~mask) | (value & mask);
    @(negedge clk);
    wen_in = 1'b0;
    for (int k = 0; k < 300; k++) begin
      raddr_in = 7'($urandom);
      ren_in = 1'b1;
      wen_in = 1'($urandom);
      waddr_in = 7'($urandom);
      if (waddr_in == raddr_in) begin
        waddr_in = waddr_in + 7'd1;
      end
      wdata_in = {$urandom, $urandom};
      wmask_in = '1;
      @(negedge clk);
      if (rdata_out !== factor_rows[raddr_in]) begin
        fail($sformatf("fakeregfile_128x64 row %0d read wrong", raddr_in));
      end
      if (wen_in) begin
        factor_rows[waddr_in] = wdata_in;
      end
    end

    // A read of the row written at the same edge returns X
    ren_in = 1'b1;
    wen_in = 1'b1;
    raddr_in = 7'd9;
    waddr_in = 7'd9;
    wdata_in = ~factor_rows[9];
    @(negedge clk);
    if (four_state && !$isunknown(rdata_out)) begin
      fail("fakeregfile_128x64 same-row read and write gave defined data");
    end
    factor_rows[9] = wdata_in;
    wen_in = 1'b0;
    @(negedge clk);
    if (rdata_out !== factor_rows[9]) begin
      fail("fakeregfile_128x64 write beside a read was lost");
    end
    ren_in = 1'b0;
    @(negedge clk);
    if (four_state && !$isunknown(rdata_out)) begin
      fail("fakeregfile_128x64 output held after an idle cycle");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
