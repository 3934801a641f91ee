// Testbench of the registers, configuration queue, handshakes and resets
`timescale 1ps/1ps

module control_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_QUEUE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h010;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_PACKETS = 12'h018;
  localparam logic [11:0] ADDR_TONES = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;

  // Clocks
  int core_half_ps = 521;
  int fabric_half_ps = 1250;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    int phase_ps;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 137;
    end
    #(phase_ps);
    forever begin
      #(core_half_ps) core_clk = ~core_clk;
    end
  end

  always #(fabric_half_ps) fabric_clk = ~fabric_clk;

  // Design
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        core_rst_sync_n;
  logic        core_enable;
  logic        cfg_request;
  logic        cfg_valid;
  logic [23:0] cfg_noise;
  logic [2:0]  cfg_shift;
  logic        waiting_config;
  logic        core_busy = 1'b0;
  logic        pivot_nonpositive = 1'b0;
  logic        sequence_error = 1'b0;
  logic        tone_sent = 1'b0;

  control_harness dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .ahb_hsel          (hsel),
    .ahb_hwrite        (hwrite),
    .ahb_hready        (hreadyout),
    .ahb_haddr         (haddr),
    .ahb_htrans        (htrans),
    .ahb_hsize         (hsize),
    .ahb_hwdata        (hwdata),
    .ahb_hrdata        (hrdata),
    .ahb_hreadyout     (hreadyout),
    .ahb_hresp         (hresp),
    .ahb_irq           (irq),
    .core_rst_sync_n   (core_rst_sync_n),
    .core_enable       (core_enable),
    .cfg_request       (cfg_request),
    .cfg_valid         (cfg_valid),
    .cfg_noise         (cfg_noise),
    .cfg_shift         (cfg_shift),
    .waiting_config    (waiting_config),
    .core_busy         (core_busy),
    .pivot_nonpositive (pivot_nonpositive),
    .sequence_error    (sequence_error),
    .tone_sent         (tone_sent)
  );

  // Accumulator stand-in
  // It asks for one entry while wanted exceeds received, holds the request
  // until cfg_valid, and forgets it in a core reset, as the accumulator does.
  int          wanted = 0;
  int          received = 0;
  logic [26:0] received_entry [$];

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cfg_request <= 1'b0;
      waiting_config <= 1'b0;
    end else begin
      if (cfg_request) begin
        cfg_request <= !cfg_valid;
      end else begin
        cfg_request <= (wanted > received) && core_enable;
      end
      waiting_config <= (wanted > received) && !(cfg_request && cfg_valid);
      if (cfg_request && cfg_valid) begin
        received_entry.push_back({cfg_shift, cfg_noise});
        received <= received + 1;
      end
    end
  end

  // Monitors
  int errors = 0;
  int push_pull_meetings = 0;
  int clear_event_meetings = 0;

  always @(posedge core_clk) begin
    if (core_rst_sync_n && cfg_valid && !cfg_request) begin
      $display("ERROR %0t: cfg_valid without a request", $time);
      errors++;
    end
  end

  always @(posedge fabric_clk) begin
    if (hresp !== 1'b0) begin
      $display("ERROR %0t: hresp is not OKAY", $time);
      errors++;
    end
    if (dut.u_config_queue.pulled && dut.u_config_queue.push) begin
      push_pull_meetings++;
    end
    if (dut.u_ahb_regs.config_pulled && dut.u_ahb_regs.write_int_status && hwdata[0]) begin
      clear_event_meetings++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Bus master
  // Inputs change 200 ps after the fabric edge, and ready and read data are
  // sampled on the falling edge, half a cycle before the edge that uses them.
  task automatic ahb_run(input int count, input bit writes [8], input logic [11:0] addresses [8],
                         input logic [2:0] sizes [8], input logic [31:0] data [8],
                         output logic [31:0] results [8]);
    @(posedge fabric_clk);
    #200;
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = addresses[i];
        hwrite = writes[i];
        hsize = sizes[i];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (i > 0 && writes[i-1]) begin
        hwdata = data[i-1];
      end
      @(negedge fabric_clk);
      while (!hreadyout) begin
        @(negedge fabric_clk);
      end
      if (i > 0 && !writes[i-1]) begin
        results[i-1] = hrdata;
      end
      @(posedge fabric_clk);
      #200;
    end
  endtask

  task automatic ahb_write_size(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size);
    bit          writes [8];
    logic [11:0] addresses [8];
    logic [2:0]  sizes [8];
    logic [31:0] data [8];
    logic [31:0] results [8];
    writes[0] = 1'b1;
    addresses[0] = address;
    sizes[0] = size;
    data[0] = value;
    ahb_run(1, writes, addresses, sizes, data, results);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    ahb_write_size(address, value, 3'd2);
  endtask

  task automatic ahb_read_size(input logic [11:0] address, input logic [2:0] size, output logic [31:0] value);
    bit          writes [8];
    logic [11:0] addresses [8];
    logic [2:0]  sizes [8];
    logic [31:0] data [8];
    logic [31:0] results [8];
    writes[0] = 1'b0;
    addresses[0] = address;
    sizes[0] = size;
    ahb_run(1, writes, addresses, sizes, data, results);
    value = results[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read_size(address, 3'd2, value);
    if (value !== expected) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", label, address, value, expected));
    end
  endtask

  // Write then read in the next cycle, as one pipelined pair
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] value,
                                 input logic [11:0] read_address, output logic [31:0] read_value);
    bit          writes [8];
    logic [11:0] addresses [8];
    logic [2:0]  sizes [8];
    logic [31:0] data [8];
    logic [31:0] results [8];
    writes[0] = 1'b1;
    addresses[0] = write_address;
    sizes[0] = 3'd2;
    data[0] = value;
    writes[1] = 1'b0;
    addresses[1] = read_address;
    sizes[1] = 3'd2;
    ahb_run(2, writes, addresses, sizes, data, results);
    read_value = results[1];
  endtask

  // Two writes in consecutive cycles
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_value,
                            input logic [11:0] second_address, input logic [31:0] second_value);
    bit          writes [8];
    logic [11:0] addresses [8];
    logic [2:0]  sizes [8];
    logic [31:0] data [8];
    logic [31:0] results [8];
    writes[0] = 1'b1;
    addresses[0] = first_address;
    sizes[0] = 3'd2;
    data[0] = first_value;
    writes[1] = 1'b1;
    addresses[1] = second_address;
    sizes[1] = 3'd2;
    data[1] = second_value;
    ahb_run(2, writes, addresses, sizes, data, results);
  endtask

  // Helpers
  function automatic logic [31:0] entry_word(input int index);
    logic [23:0] noise;
    logic [2:0]  shift;
    noise = 24'h100000 + 24'(index * 4099);
    shift = 3'(index);
    // Bits 31:27 carry junk that the queue must drop.
    return {5'b10101, shift, noise};
  endfunction

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    fabric_cycles(6);
    wanted = 0;
    received = 0;
    received_entry.delete();
    #333;
    core_rst_n = 1'b1;
    #777;
    fabric_rst_n = 1'b1;
    fabric_cycles(8);
  endtask

  task automatic request_entry();
    wanted = received + 1;
  endtask

  // Waits for the wanted entry and checks it
  task automatic expect_entry(input int index, input string label);
    int waited;
    logic [26:0] entry;
    waited = 0;
    while (received < wanted && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (received < wanted) begin
      fail($sformatf("%s: no entry after %0d core cycles", label, waited));
      return;
    end
    entry = received_entry.pop_front();
    if (entry !== entry_word(index)[26:0]) begin
      fail($sformatf("%s: entry 0x%07h, expected 0x%07h", label, entry, entry_word(index)[26:0]));
    end
  endtask

  task automatic expect_no_entry(input int cycles, input string label);
    int count_before;
    count_before = received;
    core_cycles(cycles);
    if (received != count_before) begin
      fail($sformatf("%s: an entry arrived", label));
    end
  endtask

  task automatic expect_unknown_free(input string label);
    if ($isunknown({hrdata, hreadyout, hresp, irq, cfg_valid, core_enable})) begin
      fail($sformatf("%s: an output is unknown", label));
    end
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] value;
    reset_both();
    expect_unknown_free("after reset");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL reset");
    expect_read(ADDR_QUEUE, 32'd0, "QUEUE reads 0");
    expect_read(ADDR_STATUS, 32'd0, "STATUS reset");
    expect_read(ADDR_INT_STATUS, 32'd0, "INT_STATUS reset");
    expect_read(ADDR_INT_ENABLE, 32'd0, "INT_ENABLE reset");
    expect_read(ADDR_PACKETS, 32'd0, "PACKETS reset");
    expect_read(ADDR_TONES, 32'd0, "TONES reset");
    expect_read(12'h020, 32'd0, "unmapped 0x020");
    expect_read(12'h800, 32'd0, "unmapped 0x800");
    expect_read(12'hFFC, 32'd0, "unmapped 0xFFC");

    ahb_write(ADDR_CONTROL, 32'd1);
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL set");
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL upper bits");
    ahb_write(ADDR_ID, 32'd0);
    expect_read(ADDR_ID, ID_VALUE, "ID is read-only");

    // Sub-word and misaligned writes do nothing
    ahb_write_size(ADDR_CONTROL, 32'd1, 3'd0);
    expect_read(ADDR_CONTROL, 32'd0, "byte write");
    ahb_write_size(ADDR_CONTROL, 32'd1, 3'd1);
    expect_read(ADDR_CONTROL, 32'd0, "halfword write");
    ahb_write_size(ADDR_CONTROL | 12'h001, 32'd1, 3'd2);
    expect_read(ADDR_CONTROL, 32'd0, "misaligned write");
    ahb_write_size(ADDR_QUEUE | 12'h002, entry_word(1), 3'd2);
    expect_read(ADDR_STATUS, 32'd0, "misaligned push");
    ahb_write_size(ADDR_CONTROL, 32'd1, 3'd3);
    expect_read(ADDR_CONTROL, 32'd0, "doubleword size");

    // Sub-word reads return the word
    ahb_read_size(ADDR_ID | 12'h003, 3'd0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("byte read of ID gave 0x%08h", value));
    end

    ahb_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_INT_ENABLE, 32'h0000_000F, "INT_ENABLE width");
    ahb_write(ADDR_INT_ENABLE, 32'd0);

    // A read in the cycle after a write sees it
    write_then_read(ADDR_CONTROL, 32'd1, ADDR_CONTROL, value);
    if (value !== 32'd1) begin
      fail($sformatf("read after write of CONTROL gave 0x%08h", value));
    end
    write_then_read(ADDR_CONTROL, 32'd0, ADDR_CONTROL, value);
    if (value !== 32'd0) begin
      fail($sformatf("read after clear of CONTROL gave 0x%08h", value));
    end
    write_then_read(ADDR_INT_ENABLE, 32'd6, ADDR_INT_ENABLE, value);
    if (value !== 32'd6) begin
      fail($sformatf("read after write of INT_ENABLE gave 0x%08h", value));
    end
    ahb_write(ADDR_INT_ENABLE, 32'd0);

    // Busy level
    core_busy = 1'b1;
    fabric_cycles(4);
    expect_read(ADDR_STATUS, 32'h0000_0008, "STATUS busy");
    core_busy = 1'b0;
    fabric_cycles(4);
    expect_read(ADDR_STATUS, 32'd0, "STATUS idle");
  endtask

  task automatic test_queue();
    logic [31:0] value;
    reset_both();
    ahb_write(ADDR_QUEUE, entry_word(1));
    expect_read(ADDR_STATUS, 32'd1, "level 1");
    write_then_read(ADDR_QUEUE, entry_word(2), ADDR_STATUS, value);
    if (value !== 32'd2) begin
      fail($sformatf("STATUS right after a push gave 0x%08h", value));
    end

    // Push while full
    ahb_write(ADDR_QUEUE, entry_word(3));
    expect_read(ADDR_STATUS, 32'd2, "level stays 2");
    expect_read(ADDR_INT_STATUS, 32'd2, "push lost");
    if (irq !== 1'b0) begin
      fail("irq without enable");
    end
    ahb_write(ADDR_INT_ENABLE, 32'd2);
    fabric_cycles(1);
    if (irq !== 1'b1) begin
      fail("irq missing for push lost");
    end
    ahb_write(ADDR_INT_STATUS, 32'd2);
    fabric_cycles(1);
    if (irq !== 1'b0) begin
      fail("irq stays after clear");
    end
    expect_read(ADDR_INT_STATUS, 32'd0, "push lost cleared");

    // No pull while disabled
    request_entry();
    expect_no_entry(60, "pull while disabled");
    expect_read(ADDR_STATUS, 32'h0000_0006, "waiting with level 2");

    ahb_write(ADDR_CONTROL, 32'd1);
    expect_entry(1, "first pull");
    fabric_cycles(4);
    expect_read(ADDR_STATUS, 32'd1, "level 1 after pull");
    expect_read(ADDR_INT_STATUS, 32'd1, "config pulled");
    expect_read(ADDR_PACKETS, 32'd1, "PACKETS 1");

    request_entry();
    expect_entry(2, "second pull");
    fabric_cycles(4);
    expect_read(ADDR_STATUS, 32'd0, "level 0");
    expect_read(ADDR_PACKETS, 32'd2, "PACKETS 2");

    // Empty queue, then a push serves the waiting request
    request_entry();
    expect_no_entry(60, "pull from empty queue");
    ahb_write(ADDR_QUEUE, entry_word(4));
    expect_entry(4, "pull after push");
    fabric_cycles(4);
    expect_read(ADDR_PACKETS, 32'd3, "PACKETS 3");
    expect_read(ADDR_STATUS, 32'd0, "level 0 again");
  endtask

  task automatic test_meetings();
    int meetings;
    reset_both();

    // Push and pull at one edge with a full queue: the push is taken. The
    // request is raised while enabled, and stays up after enable falls.
    ahb_write(ADDR_CONTROL, 32'd1);
    request_entry();
    core_cycles(30);
    ahb_write(ADDR_CONTROL, 32'd0);
    ahb_write(ADDR_QUEUE, entry_word(5));
    ahb_write(ADDR_QUEUE, entry_word(6));
    core_cycles(10);
    meetings = push_pull_meetings;
    write_pair(ADDR_CONTROL, 32'd1, ADDR_QUEUE, entry_word(7));
    if (push_pull_meetings == meetings) begin
      fail("push and pull did not meet");
    end
    expect_entry(5, "pull at the meeting");
    fabric_cycles(4);
    expect_read(ADDR_STATUS, 32'd2, "level after meeting");
    expect_read(ADDR_INT_STATUS, 32'd1, "no push lost at meeting");
    request_entry();
    expect_entry(6, "entry after meeting");
    request_entry();
    expect_entry(7, "pushed at meeting");

    // A pull and a clear of its status bit at one edge: the bit stays set
    request_entry();
    core_cycles(30);
    ahb_write(ADDR_CONTROL, 32'd0);
    ahb_write(ADDR_QUEUE, entry_word(8));
    core_cycles(10);
    meetings = clear_event_meetings;
    write_pair(ADDR_CONTROL, 32'd1, ADDR_INT_STATUS, 32'd1);
    if (clear_event_meetings == meetings) begin
      fail("clear and pull did not meet");
    end
    expect_entry(8, "pull at clear");
    expect_read(ADDR_INT_STATUS, 32'd1, "event wins over clear");
    ahb_write(ADDR_INT_STATUS, 32'd1);
    expect_read(ADDR_INT_STATUS, 32'd0, "clear after meeting");
  endtask

  task automatic test_events();
    int total;
    reset_both();
    ahb_write(ADDR_INT_ENABLE, 32'hC);
    @(posedge core_clk);
    #50;
    pivot_nonpositive = 1'b1;
    @(posedge core_clk);
    #50;
    pivot_nonpositive = 1'b0;
    fabric_cycles(12);
    expect_read(ADDR_INT_STATUS, 32'h4, "pivot event");
    if (irq !== 1'b1) begin
      fail("irq missing for pivot event");
    end
    @(posedge core_clk);
    #50;
    sequence_error = 1'b1;
    pivot_nonpositive = 1'b1;
    @(posedge core_clk);
    #50;
    pivot_nonpositive = 1'b0;
    @(posedge core_clk);
    #50;
    sequence_error = 1'b0;
    fabric_cycles(12);
    expect_read(ADDR_INT_STATUS, 32'hC, "sequence event");
    ahb_write(ADDR_INT_STATUS, 32'hC);
    fabric_cycles(1);
    if (irq !== 1'b0) begin
      fail("irq stays after clearing events");
    end
    expect_read(ADDR_INT_STATUS, 32'h0, "events cleared");

    // Sent tones: a burst on every cycle, then spaced ones
    total = 0;
    @(posedge core_clk);
    #50;
    tone_sent = 1'b1;
    repeat (64) begin
      @(posedge core_clk);
      #50;
      total++;
    end
    tone_sent = 1'b0;
    for (int i = 0; i < 36; i++) begin
      core_cycles(1 + (i % 5));
      #50;
      tone_sent = 1'b1;
      @(posedge core_clk);
      #50;
      tone_sent = 1'b0;
      total++;
    end
    fabric_cycles(20);
    expect_read(ADDR_TONES, 32'(total), "TONES count");
    expect_read(ADDR_INT_STATUS, 32'h0, "tones raise no interrupt");
  endtask

  task automatic test_core_reset();
    reset_both();
    ahb_write(ADDR_CONTROL, 32'd1);
    ahb_write(ADDR_INT_ENABLE, 32'd3);
    ahb_write(ADDR_QUEUE, entry_word(10));
    request_entry();
    expect_entry(10, "pull before reset");
    ahb_write(ADDR_INT_STATUS, 32'hF);
    ahb_write(ADDR_QUEUE, entry_word(11));
    expect_read(ADDR_STATUS, 32'd1, "level before core reset");

    core_rst_n = 1'b0;
    fabric_cycles(5);
    expect_read(ADDR_STATUS, 32'h10, "in reset, queue emptied");
    ahb_write(ADDR_QUEUE, entry_word(12));
    expect_read(ADDR_STATUS, 32'h10, "push lost in reset");
    expect_read(ADDR_INT_STATUS, 32'h2, "push lost flag in reset");
    ahb_write(ADDR_INT_STATUS, 32'h2);
    #123;
    core_rst_n = 1'b1;
    fabric_cycles(8);
    expect_read(ADDR_STATUS, 32'd0, "out of reset");
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL kept");
    expect_read(ADDR_INT_ENABLE, 32'd3, "INT_ENABLE kept");
    expect_read(ADDR_PACKETS, 32'd1, "PACKETS kept");
    expect_read(ADDR_INT_STATUS, 32'd0, "no event from the core reset");

    wanted = received;
    ahb_write(ADDR_QUEUE, entry_word(13));
    request_entry();
    expect_entry(13, "pull after core reset");
    expect_read(ADDR_PACKETS, 32'd2, "PACKETS after core reset");
  endtask

  // A core reset at many points of a pull, including pulses far shorter
  // than a fabric cycle
  task automatic test_core_reset_race();
    int width_ps;
    int taken_before = 0;
    int lost_in_reset = 0;
    reset_both();
    ahb_write(ADDR_CONTROL, 32'd1);
    for (int step = 0; step < 48; step++) begin
      width_ps = (step % 4 == 0) ? 150 : 400 + 700 * (step % 7);
      wanted = received;
      ahb_write(ADDR_QUEUE, entry_word(20 + step));
      @(posedge core_clk);
      request_entry();
      #(300 + 277 * step);
      core_rst_n = 1'b0;
      #(width_ps);
      core_rst_n = 1'b1;
      core_cycles(4);
      // The stand-in forgets its request in reset, as the accumulator does.
      if (received < wanted) begin
        wanted = received;
        lost_in_reset++;
      end else begin
        taken_before++;
      end
      received_entry.delete();
      fabric_cycles(8);
      expect_read(ADDR_STATUS, 32'd0, $sformatf("queue empty after reset step %0d", step));
      ahb_write(ADDR_QUEUE, entry_word(80 + step));
      request_entry();
      expect_entry(80 + step, $sformatf("pull after reset step %0d", step));
    end
    $display("core reset race: %0d entries taken before the reset, %0d lost in it", taken_before, lost_in_reset);
    if (taken_before == 0 || lost_in_reset == 0) begin
      fail("core reset race did not reach both outcomes");
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    reset_both();
    ahb_write(ADDR_CONTROL, 32'd1);
    ahb_write(ADDR_INT_ENABLE, 32'hF);
    ahb_write(ADDR_QUEUE, entry_word(30));
    request_entry();
    expect_entry(30, "pull before fabric reset");

    // A request waits on an empty queue across the fabric reset
    request_entry();
    core_cycles(20);
    @(posedge fabric_clk);
    #300;
    fabric_rst_n = 1'b0;
    #100;
    if (hreadyout !== 1'b1) begin
      fail("hreadyout low during the raw reset");
    end
    fabric_cycles(3);
    expect_read(ADDR_CONTROL, 32'd0, "bus reads nothing in reset");
    ahb_write(ADDR_CONTROL, 32'd1);

    // Release just after an edge and start a write in that same cycle
    @(posedge fabric_clk);
    #100;
    fabric_rst_n = 1'b1;
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_CONTROL;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge fabric_clk);
    if (hreadyout !== 1'b0) begin
      fail("hreadyout high in the first cycle after the fabric reset");
    end
    while (!hreadyout) begin
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    #200;
    hwdata = 32'd1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_QUEUE;
    hwrite = 1'b1;
    @(negedge fabric_clk);
    while (!hreadyout) begin
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    #200;
    hwdata = entry_word(31);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge fabric_clk);
    @(posedge fabric_clk);
    #200;

    expect_entry(31, "pull retried after fabric reset");
    expect_read(ADDR_CONTROL, 32'd1, "first write after fabric reset");
    expect_read(ADDR_INT_ENABLE, 32'd0, "INT_ENABLE reset");
    expect_read(ADDR_PACKETS, 32'd1, "PACKETS restarted");
    expect_read(ADDR_TONES, 32'd0, "TONES reset");
    expect_read(ADDR_INT_STATUS, 32'd1, "only the new pull");

    // Read in the first cycle after a fabric reset
    @(posedge fabric_clk);
    #300;
    fabric_rst_n = 1'b0;
    fabric_cycles(2);
    @(posedge fabric_clk);
    #100;
    fabric_rst_n = 1'b1;
    ahb_read_size(ADDR_ID, 3'd2, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("first read after fabric reset gave 0x%08h", value));
    end
  endtask

  // A fabric reset at many points of a pull
  task automatic test_fabric_reset_race();
    int expected_index;
    int aborted = 0;
    int completed = 0;
    reset_both();
    for (int step = 0; step < 32; step++) begin
      wanted = received;
      received_entry.delete();
      ahb_write(ADDR_CONTROL, 32'd1);
      ahb_write(ADDR_QUEUE, entry_word(40 + step));
      @(posedge core_clk);
      request_entry();
      #(200 + 331 * step);
      fabric_rst_n = 1'b0;
      #(500 + 900 * (step % 5));
      fabric_rst_n = 1'b1;
      fabric_cycles(4);
      if (received < wanted) begin
        // The pull was aborted, so the request is served from a new push.
        expected_index = 100 + step;
        aborted++;
        ahb_write(ADDR_CONTROL, 32'd1);
        ahb_write(ADDR_QUEUE, entry_word(expected_index));
      end else begin
        expected_index = 40 + step;
        completed++;
      end
      expect_entry(expected_index, $sformatf("fabric reset step %0d", step));
      expect_no_entry(40, $sformatf("no second entry, step %0d", step));
    end
    $display("fabric reset race: %0d pulls completed, %0d aborted and retried", completed, aborted);
    if (completed == 0 || aborted == 0) begin
      fail("fabric reset race did not reach both outcomes");
    end
  endtask

  task automatic test_first_request_after_core_reset();
    reset_both();
    ahb_write(ADDR_CONTROL, 32'd1);
    core_rst_n = 1'b0;
    fabric_cycles(3);
    request_entry();
    core_rst_n = 1'b1;
    // The request is up on the first core cycle after the release.
    @(posedge core_rst_sync_n);
    @(posedge core_clk);
    #10;
    if (!cfg_request) begin
      fail("no request in the first cycle after core reset");
    end
    fabric_cycles(8);
    ahb_write(ADDR_QUEUE, entry_word(50));
    expect_entry(50, "first request after core reset");
  endtask

  // Events across core resets: none is invented, and counting goes on after
  task automatic test_status_reset();
    logic [31:0] before_reset;
    logic [31:0] after_reset;
    int          sent;
    reset_both();
    for (int step = 0; step < 24; step++) begin
      ahb_read_size(ADDR_TONES, 3'd2, before_reset);
      sent = 0;
      fork
        begin
          for (int i = 0; i < 10; i++) begin
            @(posedge core_clk);
            #50;
            tone_sent = 1'b1;
            @(posedge core_clk);
            #50;
            tone_sent = 1'b0;
            sent++;
            core_cycles(1 + (i + step) % 3);
          end
        end
        begin
          #(1000 + 613 * step);
          core_rst_n = 1'b0;
          #(150 + 500 * (step % 6));
          core_rst_n = 1'b1;
        end
      join
      fabric_cycles(12);
      ahb_read_size(ADDR_TONES, 3'd2, after_reset);
      if (after_reset < before_reset || after_reset > before_reset + 32'(sent)) begin
        fail($sformatf("status reset step %0d: TONES went from %0d to %0d with %0d sent", step, before_reset, after_reset, sent));
      end
      repeat (5) begin
        @(posedge core_clk);
        #50;
        tone_sent = 1'b1;
        @(posedge core_clk);
        #50;
        tone_sent = 1'b0;
        core_cycles(2);
      end
      fabric_cycles(12);
      expect_read(ADDR_TONES, after_reset + 32'd5, $sformatf("tones counted after reset step %0d", step));
      expect_read(ADDR_INT_STATUS, 32'd0, $sformatf("no event invented, step %0d", step));
    end
  endtask

  // Events during a fabric reset are not counted, and those after it are
  task automatic test_fabric_reset_events();
    reset_both();
    fabric_rst_n = 1'b0;
    fabric_cycles(3);
    repeat (10) begin
      @(posedge core_clk);
      #50;
      tone_sent = 1'b1;
      pivot_nonpositive = 1'b1;
      @(posedge core_clk);
      #50;
      tone_sent = 1'b0;
      pivot_nonpositive = 1'b0;
    end
    #100;
    fabric_rst_n = 1'b1;
    fabric_cycles(12);
    repeat (7) begin
      @(posedge core_clk);
      #50;
      tone_sent = 1'b1;
      @(posedge core_clk);
      #50;
      tone_sent = 1'b0;
    end
    fabric_cycles(12);
    expect_read(ADDR_TONES, 32'd7, "tones after the fabric reset only");
    expect_read(ADDR_INT_STATUS, 32'd0, "no event from inside the fabric reset");
  endtask

  // Release on the second edge after the raw reset rises, and the bypass
  task automatic test_test_mode();
    reset_both();
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    core_cycles(3);
    #100;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #10;
    if (core_rst_sync_n !== 1'b0) begin
      fail("core reset released on the first edge");
    end
    @(posedge core_clk);
    #10;
    if (core_rst_sync_n !== 1'b1) begin
      fail("core reset not released on the second edge");
    end
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    #10;
    if (core_rst_sync_n !== 1'b0) begin
      fail("test_mode does not pass the raw reset");
    end
    core_rst_n = 1'b1;
    #10;
    if (core_rst_sync_n !== 1'b1) begin
      fail("test_mode does not pass the raw release");
    end
    test_mode = 1'b0;
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (test_name == "all" || test_name == "registers") begin
      $display("%0t test registers", $time);
      test_registers();
    end
    if (test_name == "all" || test_name == "queue") begin
      $display("%0t test queue", $time);
      test_queue();
    end
    if (test_name == "all" || test_name == "meetings") begin
      $display("%0t test meetings", $time);
      test_meetings();
    end
    if (test_name == "all" || test_name == "events") begin
      $display("%0t test events", $time);
      test_events();
    end
    if (test_name == "all" || test_name == "core_reset") begin
      $display("%0t test core_reset", $time);
      test_core_reset();
    end
    if (test_name == "all" || test_name == "core_reset_race") begin
      $display("%0t test core_reset_race", $time);
      test_core_reset_race();
    end
    if (test_name == "all" || test_name == "fabric_reset") begin
      $display("%0t test fabric_reset", $time);
      test_fabric_reset();
    end
    if (test_name == "all" || test_name == "fabric_reset_race") begin
      $display("%0t test fabric_reset_race", $time);
      test_fabric_reset_race();
    end
    if (test_name == "all" || test_name == "first_request") begin
      $display("%0t test first_request", $time);
      test_first_request_after_core_reset();
    end
    if (test_name == "all" || test_name == "status_reset") begin
      $display("%0t test status_reset", $time);
      test_status_reset();
    end
    if (test_name == "all" || test_name == "fabric_reset_events") begin
      $display("%0t test fabric_reset_events", $time);
      test_fabric_reset_events();
    end
    if (test_name == "all" || test_name == "test_mode") begin
      $display("%0t test test_mode", $time);
      test_test_mode();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
