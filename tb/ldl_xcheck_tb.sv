// Four-state check that no control output is unknown once reset has acted
`timescale 1ns / 1ps

module ldl_xcheck_tb;

  localparam int BEATS = 512;
  localparam int FACTOR_BEATS_NEEDED = 64;
  localparam int CORE_CYCLE_LIMIT = 4000;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         est_valid;
  logic         est_ready;
  logic [95:0]  est_data;
  logic [8:0]   est_tone;
  logic [1:0]   est_antenna;
  logic [2:0]   est_streams;
  logic         fac_valid;
  logic         fac_ready;
  logic [255:0] fac_data;
  logic [8:0]   fac_tone;
  logic [1:0]   fac_perm;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  ldl_preprocessor dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_tone      (est_tone),
    .est_antenna   (est_antenna),
    .est_streams   (est_streams),
    .fac_valid     (fac_valid),
    .fac_ready     (fac_ready),
    .fac_data      (fac_data),
    .fac_tone      (fac_tone),
    .fac_perm      (fac_perm),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #0.521 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.313;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  logic [31:0]  cfg_mem [1];
  logic [127:0] beat_mem [2048];
  bit checking;
  int failures;
  int core_edges;
  int factor_beats;

  // Unknown control outputs
  always @(posedge core_clk) begin
    core_edges++;
    if (checking) begin
      if ($isunknown({est_ready, fac_valid})) begin
        failures++;
        if (failures <= 10) begin
          $error("est_ready %b fac_valid %b at %0t", est_ready, fac_valid, $realtime);
        end
      end
      if (fac_valid === 1'b1 && $isunknown({fac_tone, fac_perm})) begin
        failures++;
        if (failures <= 10) begin
          $error("fac_tone %h fac_perm %h with fac_valid high at %0t", fac_tone, fac_perm, $realtime);
        end
      end
      if (fac_valid === 1'b1 && fac_ready === 1'b1) begin
        factor_beats++;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      failures++;
      if (failures <= 10) begin
        $error("ahb_hreadyout %b ahb_hresp %b ahb_irq %b at %0t", ahb_hreadyout, ahb_hresp, ahb_irq, $realtime);
      end
    end
  end

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);
  endtask

  task automatic send_beats();
    for (int i = 0; i < BEATS; i++) begin
      @(negedge core_clk);
      est_valid = 1'b1;
      est_streams = beat_mem[i][122:120];
      est_antenna = beat_mem[i][113:112];
      est_tone = beat_mem[i][104:96];
      est_data = beat_mem[i][95:0];
      do @(posedge core_clk); while (est_ready !== 1'b1);
    end
    @(negedge core_clk);
    est_valid = 1'b0;
  endtask

  initial begin
    checking = 1'b0;
    failures = 0;
    core_edges = 0;
    factor_beats = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    est_tone = '0;
    est_antenna = '0;
    est_streams = '0;
    fac_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_mem[0] = 'x;
    for (int i = 0; i < BEATS; i++) begin
      beat_mem[i] = 'x;
    end
    $readmemh("tests/cases/workload.cfg.hex", cfg_mem);
    $readmemh("tests/cases/workload.in.hex", beat_mem);
    if ($isunknown(cfg_mem[0]) || $isunknown(beat_mem[BEATS - 1])) begin
      $error("vectors tests/cases/workload.cfg.hex and .in.hex not read");
      $display("XCHECK FAIL");
      $finish;
    end

    // Both resets act on four edges of each clock before anything is judged
    repeat (4) @(posedge fabric_clk);
    checking = 1'b1;
    repeat (4) @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);

    // Enough traffic for the first tones to come out
    ahb_write(12'h004, 32'h1);
    ahb_write(12'h014, 32'hF);
    ahb_write(12'h008, cfg_mem[0]);
    fork
      send_beats();
    join_none

    // Firmware clears config pulled, so ahb_irq then shows the other bits
    do @(posedge fabric_clk); while (ahb_irq !== 1'b1);
    ahb_write(12'h010, 32'h1);
    wait (factor_beats >= FACTOR_BEATS_NEEDED || core_edges > CORE_CYCLE_LIMIT);
    repeat (20) @(posedge core_clk);

    if (factor_beats < FACTOR_BEATS_NEEDED) begin
      failures++;
      $error("only %0d factor beats in %0d core cycles, fac_tone and fac_perm barely checked", factor_beats, core_edges);
    end
    $display("ran %0d core cycles, %0d factor beats, %0d unknown outputs", core_edges, factor_beats, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
