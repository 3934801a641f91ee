// Self-checking top-level testbench of the LDL preprocessor
`timescale 1ns / 1ps

module ldl_preprocessor_tb;

  localparam int TONES = 512;
  localparam int BEATS_PER_PACKET = 2048;
  localparam int MAX_PACKETS = 16;
  localparam int MAX_BEATS = MAX_PACKETS * BEATS_PER_PACKET;
  localparam int MAX_SETS = MAX_PACKETS * TONES * 4;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_ERRORS = 20;
  localparam int MEETING_SLOTS = 32;
  localparam int LONG_STALL = 4000;
  localparam int LATE_STALL = 1000;

  // Throughput at LANES = 4 and the detector's deadline of 24 us for an eighth
  localparam int TONE_INTERVAL_MAX = 32;
  localparam int EIGHTH_CYCLES_MAX = 23040;

  // The two-entry input skid takes the first beat and the next while the first waits
  localparam int BEATS_TAKEN_WHILE_WAITING = 2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_QUEUE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_INT_STATUS = 12'h010;
  localparam logic [11:0] REG_INT_ENABLE = 12'h014;
  localparam logic [11:0] REG_PACKETS = 12'h018;
  localparam logic [11:0] REG_TONES = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;

  localparam logic [31:0] INT_PULLED = 32'h1;
  localparam logic [31:0] INT_PUSH_LOST = 32'h2;
  localparam logic [31:0] INT_PIVOT = 32'h4;
  localparam logic [31:0] INT_SEQUENCE = 32'h8;
  localparam int STATUS_WAITING = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_CORE_RESET = 4;

  localparam longint FABRIC_HALF_PS = 1250;
  localparam longint FABRIC_START_PS = 313;

  // Design ports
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

  // The block is the only subordinate on its bus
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

  // Run settings
  string  test_name;
  string  case_name;
  string  case_dir;
  int     seed;
  real    core_period_ns;
  longint core_half_ps;
  longint core_period_ps;

  // Clocks with sample and drive points
  // Every check samples 10 ps before a rising edge and every input changes
  // 50 ps after it. Nothing then depends on how a simulator orders events
  // inside the edge's time step, in RTL or in a netlist.
  logic core_sample_tick;
  logic core_drive_tick;
  logic fabric_sample_tick;
  logic fabric_drive_tick;
  longint core_cycle;

  initial begin : core_clock
    core_clk = 1'b0;
    core_sample_tick = 1'b0;
    core_drive_tick = 1'b0;
    core_cycle = 0;
    core_period_ns = 1.041667;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_ps = longint'(core_period_ns * 500.0);
    if (core_half_ps < 100) begin
      core_half_ps = 100;
    end
    core_period_ps = 2 * core_half_ps;
    forever begin
      #((core_half_ps - 10) / 1000.0);
      core_sample_tick = 1'b1;
      #0.010;
      core_clk = 1'b1;
      #0.050;
      core_sample_tick = 1'b0;
      core_drive_tick = 1'b1;
      #((core_half_ps - 50) / 1000.0);
      core_clk = 1'b0;
      core_drive_tick = 1'b0;
    end
  end

  // Fabric clock, started off the core's grid
  initial begin : fabric_clock
    fabric_clk = 1'b0;
    fabric_sample_tick = 1'b0;
    fabric_drive_tick = 1'b0;
    #(FABRIC_START_PS / 1000.0);
    forever begin
      #((FABRIC_HALF_PS - 10) / 1000.0);
      fabric_sample_tick = 1'b1;
      #0.010;
      fabric_clk = 1'b1;
      #0.050;
      fabric_sample_tick = 1'b0;
      fabric_drive_tick = 1'b1;
      #((FABRIC_HALF_PS - 50) / 1000.0);
      fabric_clk = 1'b0;
      fabric_drive_tick = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // Vectors
  logic [31:0]  cfg_mem [MAX_PACKETS];
  logic [127:0] beat_mem [MAX_BEATS];
  logic [287:0] set_mem [MAX_SETS];
  logic [15:0]  flag_mem [MAX_PACKETS];
  int           packet_count;
  int           packet_streams [MAX_PACKETS];
  int           set_start [MAX_PACKETS + 1];

  // Bench state
  int     errors;
  int     mismatches;
  bit     armed;
  bit     finished;
  longint cycle_limit;
  longint last_progress;

  int     est_count;
  int     est_total;
  int     est_packet_base;
  bit     est_abort;
  bit     est_busy;
  int     est_gap_percent;
  bit     est_noise;
  int     gaps_inserted;
  longint first_accept_cycle [MAX_PACKETS];

  int     out_index;
  int     out_limit;
  int     out_packet;
  int     out_first_index;
  int     tones_done;
  longint last_tone_cycle;
  int     factor_beats_checked;
  longint last_out_cycle [MAX_PACKETS];
  longint tone_start_cycle [TONES];
  int     figure_packet;

  bit           hold_pending;
  logic [266:0] held_beat;

  int     ready_mode;
  int     ready_low_cycles;
  int     long_stall_left;
  int     long_stalls_done;
  int     long_stall_marks [2];
  int     longest_input_stall;
  int     input_stall;

  int     pulls_expected;
  bit     ahb_noise;
  bit     manager_in_reset;

  // Bus transfers, one slot per address phase
  typedef enum int {
    OP_IDLE,
    OP_READ,
    OP_WRITE
  } op_kind_t;

  op_kind_t    op_kind [MAX_SLOTS];
  logic [11:0] op_addr [MAX_SLOTS];
  logic [31:0] op_data [MAX_SLOTS];
  logic [2:0]  op_size [MAX_SLOTS];
  logic [31:0] op_result [MAX_SLOTS];

  // Reporting
  function automatic string now_text();
    return $sformatf("core cycle %0d, %0.3f ns", core_cycle, $realtime);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test %s: %0d factor beats checked, %0d estimate beats sent, %0d errors",
             test_name, factor_beats_checked, est_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s (%s)", message, now_text());
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  // Watchdog
  always @(posedge core_sample_tick) begin
    if (!finished && core_cycle > cycle_limit) begin
      abort_run($sformatf("watchdog: run longer than %0d core cycles (%0d of %0d factor beats, %0d estimate beats)",
                          cycle_limit, out_index - out_first_index, out_limit - out_first_index, est_count));
    end
    if (!finished && armed && core_cycle - last_progress > 20000) begin
      abort_run($sformatf("watchdog: no transfer for 20000 core cycles (%0d of %0d factor beats, %0d estimate beats)",
                          out_index - out_first_index, out_limit - out_first_index, est_count));
    end
  end

  // Time helpers
  // The time goes through a real first: Verilator truncates $realtime to whole
  // nanoseconds inside an expression that is cast to an integer.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint gcd(input longint a, input longint b);
    longint t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // Move away from every clock edge by at least 30 ps
  task automatic leave_edges();
    longint t;
    longint core_phase;
    longint fabric_phase;
    for (int step = 0; step < 100; step++) begin
      t = now_ps();
      core_phase = t % core_half_ps;
      fabric_phase = (t - FABRIC_START_PS) % FABRIC_HALF_PS;
      if (fabric_phase < 0) begin
        fabric_phase += FABRIC_HALF_PS;
      end
      if (core_phase >= 30 && core_half_ps - core_phase >= 30 && fabric_phase >= 30 && FABRIC_HALF_PS - fabric_phase >= 30) begin
        return;
      end
      #0.030;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_drive_tick);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_drive_tick);
  endtask

  // Vector loading
  task automatic load_case(input string name);
    string base;
    int beats;
    int sets;
    int flag_lines;
    int streams;
    base = {case_dir, "/", name};
    for (int i = 0; i < MAX_PACKETS; i++) begin
      cfg_mem[i] = '1;
      flag_mem[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_mem[i] = '1;
    end
    for (int i = 0; i < MAX_SETS; i++) begin
      set_mem[i] = '1;
    end
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh({base, ".in.hex"}, beat_mem);
    $readmemh({base, ".out.hex"}, set_mem);
    $readmemh({base, ".flags.hex"}, flag_mem);

    packet_count = 0;
    while (packet_count < MAX_PACKETS && cfg_mem[packet_count] !== '1) begin
      packet_count++;
    end
    beats = 0;
    while (beats < MAX_BEATS && beat_mem[beats] !== '1) begin
      beats++;
    end
    sets = 0;
    while (sets < MAX_SETS && set_mem[sets] !== '1) begin
      sets++;
    end
    flag_lines = 0;
    while (flag_lines < MAX_PACKETS && flag_mem[flag_lines] !== '1) begin
      flag_lines++;
    end

    if (packet_count == 0) begin
      abort_run($sformatf("case %s: no configuration lines in %s.cfg.hex", name, base));
    end
    if (beats != packet_count * BEATS_PER_PACKET) begin
      abort_run($sformatf("case %s: %0d beats for %0d packets", name, beats, packet_count));
    end
    if (flag_lines != packet_count) begin
      abort_run($sformatf("case %s: %0d flag lines for %0d packets", name, flag_lines, packet_count));
    end
    set_start[0] = 0;
    for (int p = 0; p < packet_count; p++) begin
      streams = int'(beat_mem[p * BEATS_PER_PACKET][122:120]);
      if (streams == 0 || streams > 4) begin
        streams = 4;
      end
      packet_streams[p] = streams;
      set_start[p + 1] = set_start[p] + TONES * streams;
    end
    if (sets != set_start[packet_count]) begin
      abort_run($sformatf("case %s: %0d factor sets, the stream counts give %0d", name, sets, set_start[packet_count]));
    end
    $write("case %s: %0d packets, %0d beats, %0d factor sets, streams", name, packet_count, beats, sets);
    for (int p = 0; p < packet_count; p++) begin
      $write(" %0d", packet_streams[p]);
    end
    $display("");
  endtask

  function automatic logic [1:0] packet_flags(input int first, input int count);
    logic [1:0] flags;
    flags = 2'b00;
    for (int p = first; p < first + count; p++) begin
      flags |= flag_mem[p][1:0];
    end
    return flags;
  endfunction

  // Output bookkeeping
  task automatic prepare_outputs(input int first_packet, input int count);
    out_index = set_start[first_packet];
    out_first_index = out_index;
    out_limit = set_start[first_packet + count];
    out_packet = first_packet;
  endtask

  task automatic prepare_estimates(input int first_packet);
    est_count = 0;
    est_packet_base = first_packet;
  endtask

  task automatic report_mismatch(input int index, input int tone, input int set_index, input logic [287:0] expected);
    string names [6];
    names = '{"L10", "L20", "L21", "L30", "L31", "L32"};
    $display("ERROR factor beat %0d (packet %0d, tone position %0d, set %0d) differs (%s)",
             index, out_packet, tone, set_index, now_text());
    if (fac_tone !== expected[264:256] || fac_perm !== expected[273:272]) begin
      $display("  fac_tone %0d fac_perm %0d, expected %0d and %0d", fac_tone, fac_perm, expected[264:256], expected[273:272]);
    end
    for (int f = 0; f < 6; f++) begin
      if (fac_data[32 * f +: 32] !== expected[32 * f +: 32]) begin
        $display("  %s I %6d Q %6d, expected I %6d Q %6d", names[f],
                 $signed(fac_data[32 * f +: 16]), $signed(fac_data[32 * f + 16 +: 16]),
                 $signed(expected[32 * f +: 16]), $signed(expected[32 * f + 16 +: 16]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (fac_data[192 + 16 * k +: 16] !== expected[192 + 16 * k +: 16]) begin
        $display("  R%0d %0d, expected %0d", k, fac_data[192 + 16 * k +: 16], expected[192 + 16 * k +: 16]);
      end
    end
  endtask

  task automatic note_factor_beat();
    logic [287:0] expected;
    int offset;
    int streams;
    int tone;
    int set_index;
    last_progress = core_cycle;
    if (core_rst_n !== 1'b1) begin
      fail("a factor beat was transferred while core_rst_n was low");
    end
    if (out_index >= out_limit) begin
      fail($sformatf("unexpected factor beat after the last one: fac_tone %0d fac_perm %0d", fac_tone, fac_perm));
      return;
    end
    while (out_index >= set_start[out_packet + 1]) begin
      out_packet++;
    end
    expected = set_mem[out_index];
    offset = out_index - set_start[out_packet];
    streams = packet_streams[out_packet];
    tone = offset / streams;
    set_index = offset % streams;
    factor_beats_checked++;
    if (fac_data !== expected[255:0] || fac_tone !== expected[264:256] || fac_perm !== expected[273:272]) begin
      mismatches++;
      if (mismatches <= 8) begin
        report_mismatch(out_index, tone, set_index, expected);
      end
      fail($sformatf("factor beat %0d wrong", out_index));
    end
    if (out_packet == figure_packet && set_index == 0) begin
      tone_start_cycle[tone] = core_cycle;
    end
    if (set_index == streams - 1) begin
      tones_done++;
      last_tone_cycle = core_cycle;
    end
    if (offset == TONES * streams - 1) begin
      last_out_cycle[out_packet] = core_cycle;
    end
    out_index++;
  endtask

  task automatic note_estimate_beat();
    int packet;
    last_progress = core_cycle;
    if (core_rst_n !== 1'b1) begin
      fail("an estimate beat was accepted while core_rst_n was low");
    end
    packet = est_packet_base + est_count / BEATS_PER_PACKET;
    if (est_count % BEATS_PER_PACKET == 0 && packet < MAX_PACKETS) begin
      first_accept_cycle[packet] = core_cycle;
    end
    est_count++;
    est_total++;
  endtask

  // Core-side monitor
  always @(posedge core_sample_tick) begin
    if (armed && !finished) begin
      if (core_rst_n === 1'b1 && $isunknown({est_ready, fac_valid})) begin
        fail("est_ready or fac_valid unknown");
      end
      if (hold_pending && core_rst_n === 1'b1) begin
        if (fac_valid !== 1'b1) begin
          fail("fac_valid fell while fac_ready was low");
        end else if ({fac_perm, fac_tone, fac_data} !== held_beat) begin
          fail("factor beat changed while fac_ready was low");
        end
      end
      hold_pending = core_rst_n === 1'b1 && fac_valid === 1'b1 && fac_ready !== 1'b1;
      held_beat = {fac_perm, fac_tone, fac_data};
      if (est_valid === 1'b1 && est_ready === 1'b1) begin
        if (long_stall_left > 0 && long_stall_left < LATE_STALL) begin
          fail($sformatf("estimate beat taken %0d cycles into a detector stall", LONG_STALL - long_stall_left));
        end
        note_estimate_beat();
        input_stall = 0;
      end else if (est_valid === 1'b1) begin
        input_stall++;
        if (input_stall > longest_input_stall) begin
          longest_input_stall = input_stall;
        end
      end
      if (fac_valid === 1'b1 && fac_ready === 1'b1) begin
        note_factor_beat();
      end
      if (fac_ready !== 1'b1) begin
        ready_low_cycles++;
      end
    end
  end

  // Fabric-side monitor
  always @(posedge fabric_sample_tick) begin
    if (armed && !finished) begin
      if (fabric_rst_n === 1'b0 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low while fabric_rst_n is low");
      end
      if (ahb_hresp !== 1'b0) begin
        fail("ahb_hresp is not OKAY");
      end
      if (fabric_rst_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_irq})) begin
        fail("ahb_hreadyout or ahb_irq unknown");
      end
    end
  end

  // Detector
  always @(posedge core_drive_tick) begin
    logic ready_next;
    logic valid_before;
    if (ready_mode == 0) begin
      ready_next = 1'b1;
    end else if (long_stall_left > 0) begin
      ready_next = 1'b0;
      long_stall_left--;
    end else if (long_stalls_done < 2 && out_index - out_first_index >= long_stall_marks[long_stalls_done]) begin
      ready_next = 1'b0;
      long_stall_left = LONG_STALL;
      long_stalls_done++;
    end else begin
      ready_next = $urandom_range(99) < 55;
    end

    // fac_valid must not follow fac_ready within the cycle
    if (ready_next !== fac_ready) begin
      valid_before = fac_valid;
      fac_ready = ready_next;
      #0.001;
      if (armed && fac_valid !== valid_before) begin
        fail("fac_valid changed with fac_ready inside a cycle");
      end
    end
  end

  // Estimator
  task automatic drive_estimates(input int first_beat, input int count);
    logic [127:0] beat;
    logic ready_before;
    est_busy = 1'b1;
    @(posedge core_drive_tick);
    for (int i = first_beat; i < first_beat + count; i++) begin
      if (est_gap_percent > 0 && i != first_beat && $urandom_range(99) < est_gap_percent) begin
        est_valid = 1'b0;
        if (est_noise) begin
          est_data = {$urandom, $urandom, $urandom};
          {est_streams, est_antenna, est_tone} = 14'($urandom);
        end
        gaps_inserted++;
        core_cycles($urandom_range(6, 1));
      end
      beat = beat_mem[i];
      ready_before = est_ready;
      est_valid = 1'b1;
      est_streams = beat[122:120];
      est_antenna = beat[113:112];
      est_tone = beat[104:96];
      est_data = beat[95:0];

      // est_ready comes from a flop and must not follow the inputs
      #0.001;
      if (armed && est_ready !== ready_before) begin
        fail("est_ready changed with est_valid or the beat inside a cycle");
      end
      forever begin
        @(posedge core_sample_tick);
        if (est_abort || est_ready === 1'b1) begin
          break;
        end
      end
      if (est_abort) begin
        est_busy = 1'b0;
        return;
      end
      @(posedge core_drive_tick);
    end
    est_valid = 1'b0;
    est_busy = 1'b0;
  endtask

  task automatic stop_estimates();
    est_abort = 1'b1;
    wait (!est_busy);
    est_abort = 1'b0;
  endtask

  // AHB-Lite manager
  task automatic drive_slot(input int slot, input int count);
    if (slot < count && op_kind[slot] != OP_IDLE) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = op_addr[slot];
      ahb_hwrite = op_kind[slot] == OP_WRITE;
      ahb_hsize = op_size[slot];
    end else if (ahb_noise && $urandom_range(1) == 1) begin
      // An idle transfer to this block, or a transfer to another subordinate
      ahb_hsel = 1'($urandom_range(1));
      ahb_htrans = ahb_hsel ? 2'b00 : 2'b10;
      ahb_haddr = {7'($urandom), 5'($urandom_range(7) * 4)};
      ahb_hwrite = 1'($urandom_range(1));
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Runs op slots 0 to count-1 back to back. With immediate set, the first
  // address phase goes on the bus at once, otherwise at the next drive point.
  task automatic ahb_run(input int count, input bit immediate = 1'b0);
    int next_slot;
    int data_slot;
    bit accepted;
    if (!immediate) begin
      @(posedge fabric_drive_tick);
    end
    next_slot = 0;
    data_slot = -1;
    drive_slot(0, count);
    forever begin
      @(posedge fabric_sample_tick);
      accepted = ahb_hready === 1'b1;
      if (accepted) begin
        if (data_slot >= 0 && op_kind[data_slot] == OP_READ) begin
          op_result[data_slot] = ahb_hrdata;
        end
        if (data_slot >= 0) begin
          last_progress = core_cycle;
        end
        if (next_slot >= count) begin
          break;
        end
        data_slot = next_slot;
        next_slot++;
      end
      @(posedge fabric_drive_tick);
      if (accepted) begin
        ahb_hwdata = op_kind[data_slot] == OP_WRITE ? op_data[data_slot] : (ahb_noise ? $urandom : 32'h0);
        drive_slot(next_slot, count);
      end
    end
  endtask

  // The manager shares fabric_rst_n, so in reset it drops its transfer and
  // drives IDLE with random address and data, changing every cycle
  task automatic drive_manager_reset();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom_range(1));
    ahb_hsize = 3'd2;
    ahb_hwdata = $urandom;
  endtask

  always @(posedge fabric_drive_tick) begin
    if (manager_in_reset) begin
      drive_manager_reset();
    end
  end

  task automatic set_op(input int slot, input op_kind_t kind, input logic [11:0] addr,
                        input logic [31:0] data = 32'h0, input logic [2:0] size = 3'd2);
    op_kind[slot] = kind;
    op_addr[slot] = addr;
    op_data[slot] = data;
    op_size[slot] = size;
    op_result[slot] = 32'hDEAD_BEEF;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    set_op(0, OP_WRITE, addr, data, size);
    ahb_run(1);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    set_op(0, OP_READ, addr, 32'h0, size);
    ahb_run(1);
    data = op_result[0];
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what, input logic [2:0] size = 3'd2);
    logic [31:0] data;
    ahb_read(addr, data, size);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, value, mask));
    end
  endtask

  // ahb_irq changes at the edge that ends the write before
  task automatic expect_irq(input logic value, input string what);
    @(posedge fabric_sample_tick);
    if (ahb_irq !== value) begin
      fail($sformatf("%s: ahb_irq %b, expected %b", what, ahb_irq, value));
    end
  endtask

  // Firmware
  task automatic configure(input logic [31:0] int_enable);
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    ahb_write(REG_CONTROL, 32'h1);
    ahb_write(REG_INT_ENABLE, int_enable);
    expect_register(REG_CONTROL, '1, 32'h1, "CONTROL after enable");
    expect_register(REG_INT_ENABLE, '1, int_enable, "INT_ENABLE after write");
  endtask

  task automatic wait_irq();
    do begin
      @(posedge fabric_sample_tick);
    end while (ahb_irq !== 1'b1);
  endtask

  // One entry per packet, at most two outstanding, the next one pushed
  // after each pull is seen
  task automatic firmware_feed(input int first_packet, input int count);
    int pushed;
    int pulled;
    logic [31:0] status;
    pushed = 0;
    pulled = 0;
    while (pushed < count && pushed < 2) begin
      ahb_write(REG_QUEUE, cfg_mem[first_packet + pushed]);
      pushed++;
    end
    while (pulled < count) begin
      wait_irq();
      ahb_read(REG_INT_STATUS, status);
      if ((status & INT_PUSH_LOST) != 0) begin
        fail($sformatf("INT_STATUS 0x%08h: a push was lost", status));
      end
      if ((status & INT_PULLED) != 0) begin
        ahb_write(REG_INT_STATUS, INT_PULLED);
        pulled++;
        pulls_expected++;
        if (pushed < count) begin
          ahb_write(REG_QUEUE, cfg_mem[first_packet + pushed]);
          pushed++;
        end
        fabric_cycles(2);
      end
    end
  endtask

  // Busy and not waiting in mid-packet
  task automatic check_busy();
    wait (out_index >= out_first_index + 64 || out_index >= out_limit);
    if (out_index < out_limit - 64) begin
      expect_register(REG_STATUS, 32'h1C, 32'h1 << STATUS_BUSY, "STATUS in mid-packet");
    end
  endtask

  task automatic settle();
    core_cycles(400);
    fabric_cycles(4);
  endtask

  // Sends packets back to back and checks every factor beat
  task automatic run_back_to_back(input int first_packet, input int count);
    prepare_outputs(first_packet, count);
    prepare_estimates(first_packet);
    fork
      drive_estimates(first_packet * BEATS_PER_PACKET, count * BEATS_PER_PACKET);
      firmware_feed(first_packet, count);
    join
    check_busy();
    wait (out_index >= out_limit);
    settle();
  endtask

  // Counters, flags and an idle block at the end of a run
  task automatic final_checks(input logic [1:0] flags);
    logic [31:0] status;
    if (out_index != out_limit) begin
      fail($sformatf("%0d of %0d factor beats arrived", out_index - out_first_index, out_limit - out_first_index));
    end
    ahb_read(REG_INT_STATUS, status);
    if (status[3:2] !== flags) begin
      fail($sformatf("INT_STATUS 0x%08h: sequence_error and pivot_nonpositive %b, expected %b", status, status[3:2], flags));
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("INT_STATUS 0x%08h: config pulled left set", status));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("INT_STATUS 0x%08h: a push was lost", status));
    end
    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS");
    expect_register(REG_TONES, '1, tones_done, "TONES");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after the traffic");
    $display("CHECKED INT_STATUS 0x%08h, PACKETS %0d, TONES %0d", status, pulls_expected, tones_done);
  endtask

  // STATUS core in reset, within ten reads
  task automatic wait_core_reset_seen(input logic value);
    logic [31:0] status;
    for (int i = 0; i < 10; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CORE_RESET] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS core in reset did not become %b within ten reads", value));
  endtask

  // Reset and bring-up
  task automatic start_bench();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    armed = 1'b1;
    last_progress = core_cycle;
    fabric_cycles(4);
    leave_edges();
    fabric_rst_n = 1'b1;
    core_cycles(3);
    leave_edges();
    core_rst_n = 1'b1;
    fabric_cycles(8);
  endtask

  task automatic report_figures(input bit eighth);
    longint span;
    longint interval;
    span = tone_start_cycle[384] - tone_start_cycle[128];
    interval = (span + 255) / 256;
    $display("FIGURE tone_interval_cycles %0d", interval);
    if (interval > TONE_INTERVAL_MAX) begin
      fail($sformatf("one tone every %0d cycles, at most %0d allowed", interval, TONE_INTERVAL_MAX));
    end
    if (eighth) begin
      span = last_out_cycle[figure_packet] - first_accept_cycle[figure_packet];
      $display("FIGURE eighth_cycles %0d", span);
      if (span > EIGHTH_CYCLES_MAX) begin
        fail($sformatf("eighth in %0d cycles, at most %0d allowed", span, EIGHTH_CYCLES_MAX));
      end
    end
  endtask

  // Runs

  task automatic test_traffic(input string name, input bit figures, input bit eighth, input int streams);
    longint window_start;
    load_case(name);
    if (streams > 0) begin
      for (int p = 0; p < packet_count; p++) begin
        if (packet_streams[p] != streams) begin
          abort_run($sformatf("case %s: packet %0d has %0d streams, the run needs %0d", name, p, packet_streams[p], streams));
        end
      end
    end
    cycle_limit = 30000 * packet_count + 20000;
    start_bench();
    configure(INT_PULLED);
    window_start = now_ps();
    run_back_to_back(0, packet_count);
    final_checks(packet_flags(0, packet_count));
    $display("CHECKED %0d packets of case %s: %0d factor beats compared, %0d wrong", packet_count, name, factor_beats_checked, mismatches);
    if (figures) begin
      report_figures(eighth);
      $display("FIGURE window_start_ns %0d", window_start / 1000);
      $display("FIGURE window_end_ns %0d", (now_ps() + 999) / 1000);
    end
  endtask

  function automatic string moved_outputs(input logic [303:0] earlier, input logic [303:0] later);
    string names;
    logic [303:0] moved;
    moved = earlier ^ later;
    names = "";
    if (moved[303]) names = {names, " est_ready"};
    if (moved[302]) names = {names, " fac_valid"};
    if (moved[301:46] != 0) names = {names, " fac_data"};
    if (moved[45:37] != 0) names = {names, " fac_tone"};
    if (moved[36:35] != 0) names = {names, " fac_perm"};
    if (moved[34:3] != 0) names = {names, " ahb_hrdata"};
    if (moved[2]) names = {names, " ahb_hreadyout"};
    if (moved[1]) names = {names, " ahb_hresp"};
    if (moved[0]) names = {names, " ahb_irq"};
    return names;
  endfunction

  task automatic test_idle();
    logic [303:0] idle_start;
    logic [303:0] idle_now;
    longint window_start;
    int changes;
    load_case("workload");
    cycle_limit = 20000;
    start_bench();
    configure(INT_PULLED);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    core_cycles(200);
    window_start = now_ps();
    @(posedge core_sample_tick);
    idle_start = {est_ready, fac_valid, fac_data, fac_tone, fac_perm, ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq};
    changes = 0;
    repeat (3000) begin
      @(posedge core_sample_tick);
      idle_now = {est_ready, fac_valid, fac_data, fac_tone, fac_perm, ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq};
      if (idle_now !== idle_start) begin
        changes++;
        if (changes <= 4) begin
          fail($sformatf("an output moved while idle: %s", moved_outputs(idle_start, idle_now)));
        end
        idle_start = idle_now;
      end
      last_progress = core_cycle;
    end
    $display("FIGURE window_start_ns %0d", (window_start + 999) / 1000);
    $display("FIGURE window_end_ns %0d", now_ps() / 1000);
    expect_register(REG_STATUS, 32'h1B, 32'h01, "STATUS while idle");
    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS while idle");
    expect_register(REG_PACKETS, '1, 32'h0, "PACKETS while idle");
    expect_register(REG_TONES, '1, 32'h0, "TONES while idle");
    $display("CHECKED 3000 idle core cycles with CONTROL enabled and one entry queued: no output moved");
  endtask

  task automatic test_stalls();
    int total;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    void'($urandom(seed));
    load_case(case_name);
    cycle_limit = 45000 * packet_count + 30000;
    total = set_start[packet_count];
    long_stall_marks[0] = total / 5;
    long_stall_marks[1] = total * 11 / 20;
    est_gap_percent = 25;
    est_noise = 1'b1;
    ready_mode = 1;
    start_bench();
    configure(INT_PULLED);
    run_back_to_back(0, packet_count);
    ready_mode = 0;
    final_checks(packet_flags(0, packet_count));
    $display("CHECKED case %s with seed %0d: %0d estimate gaps, fac_ready low for %0d cycles with %0d long stalls, longest wait on est_ready %0d cycles",
             case_name, seed, gaps_inserted, ready_low_cycles, long_stalls_done, longest_input_stall);
    if (long_stalls_done != 2) begin
      fail("the long detector stalls did not happen");
    end
  endtask

  // Rule breaks one at a time
  // Each packet of case single_breaks holds one kind of rule break, so a
  // compare that misses its kind leaves sequence_error clear for that packet.

  task automatic expect_packet_flags(input int p, input string what);
    logic [31:0] status;
    logic [2:0] flags;
    flags = 3'(packet_flags(p, 1));
    ahb_read(REG_INT_STATUS, status);
    if (status[4:2] !== flags) begin
      fail($sformatf("packet %0d (%s): INT_STATUS 0x%08h, expected flags %b in bits 4 to 2", p, what, status, flags));
    end
    ahb_write(REG_INT_STATUS, INT_PIVOT | INT_SEQUENCE);
    $display("CHECKED packet %0d of case single_breaks (%s): %0d streams, INT_STATUS 0x%08h", p, what, packet_streams[p], status);
  endtask

  function automatic longint next_fabric_edge(input longint t);
    longint first;
    first = FABRIC_START_PS + FABRIC_HALF_PS;
    if (t < first) begin
      return first;
    end
    return first + ((t - first) / (2 * FABRIC_HALF_PS) + 1) * 2 * FABRIC_HALF_PS;
  endfunction

  // Two packets back to back with the detector stopped in the first one's
  // tail. The Gram buffer then still holds tones 384 to 447 when the second
  // packet's first beat arrives, so that beat waits with its entry pulled and
  // CONTROL.enable set, for room and not for its configuration.
  task automatic bank_wait_boundary(input int p);
    logic [31:0] status;
    int beats_before;
    prepare_outputs(p, 2);
    prepare_estimates(p);
    ahb_write(REG_QUEUE, cfg_mem[p]);
    ahb_write(REG_QUEUE, cfg_mem[p + 1]);
    fork
      drive_estimates(p * BEATS_PER_PACKET, 2 * BEATS_PER_PACKET);
    join_none
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;

    // Detector stopped after tone 350, released by hand
    wait (out_index >= set_start[p] + 350 * packet_streams[p]);
    long_stall_left = 1000000;
    ready_mode = 1;
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;
    beats_before = est_count;
    core_cycles(300);
    if (est_count != BEATS_PER_PACKET + BEATS_TAKEN_WHILE_WAITING || est_count != beats_before || est_ready !== 1'b0) begin
      fail($sformatf("the second packet's first beat did not wait for the Gram buffer (%0d beats taken, est_ready %b)", est_count, est_ready));
    end
    ahb_read(REG_STATUS, status);
    if (status[4:0] !== 5'b01000) begin
      fail($sformatf("STATUS 0x%08h with a first beat waiting for room, its entry pulled and CONTROL enabled: expected busy and not waiting_config",
                     status));
    end
    expect_packet_flags(p, "its tail held by the detector");

    long_stall_left = 0;
    ready_mode = 0;
    wait (out_index >= out_limit);
    settle();
    expect_packet_flags(p + 1, "started after a wait for the Gram buffer");
  endtask

  // The input stops before the packet's last beat, with the next packet's
  // entry queued. Only the packet keeps the core busy then. The last beat
  // comes alone, so the accumulator starts it at once, and it is placed so
  // that a fabric edge samples the core cycle after its second one. In that
  // second cycle the position has already wrapped to the next packet's first
  // beat, and neither waiting_config nor a pull may follow from it.
  task automatic paused_packet_end(input int p);
    longint pulse_start;
    longint fabric_edge;
    int last_beat;
    last_beat = (p + 1) * BEATS_PER_PACKET - 1;
    prepare_outputs(p, 1);
    prepare_estimates(p);
    fork
      drive_estimates(p * BEATS_PER_PACKET, BEATS_PER_PACKET - 1);
      firmware_feed(p, 1);
    join
    ahb_write(REG_QUEUE, cfg_mem[p + 1]);

    // Tones 448 to 510 stay in their Gram bank until its last tone is written
    wait (out_index >= set_start[p] + 448 * packet_streams[p]);
    settle();
    expect_register(REG_STATUS, 32'h1F, 32'h9, "STATUS with the input paused before the last beat of a packet, the next entry queued");
    expect_register(REG_INT_STATUS, INT_PULLED, 32'h0, "INT_STATUS with the input paused before the last beat");

    // Last beat alone, STATUS read in every fabric cycle after it
    forever begin
      @(posedge core_drive_tick);
      pulse_start = now_ps() - 50 + 3 * core_period_ps;
      fabric_edge = next_fabric_edge(pulse_start);
      if (fabric_edge - pulse_start >= 150 && fabric_edge - pulse_start <= core_period_ps - 150) begin
        break;
      end
    end
    est_valid = 1'b1;
    est_streams = beat_mem[last_beat][122:120];
    est_antenna = beat_mem[last_beat][113:112];
    est_tone = beat_mem[last_beat][104:96];
    est_data = beat_mem[last_beat][95:0];
    for (int s = 0; s < 12; s++) begin
      set_op(s, OP_READ, REG_STATUS);
    end
    fork
      ahb_run(12);
      begin
        @(posedge core_sample_tick);
        if (est_ready !== 1'b1) begin
          fail("est_ready low for the last beat after the pause");
        end
        @(posedge core_drive_tick);
        est_valid = 1'b0;
      end
    join
    for (int s = 0; s < 12; s++) begin
      if (op_result[s][STATUS_WAITING] !== 1'b0 || op_result[s][1:0] !== 2'd1) begin
        fail($sformatf("STATUS 0x%08h in read %0d after the last beat of a packet, with no beat behind it", op_result[s], s));
      end
    end

    wait (out_index >= out_limit);
    settle();
    expect_register(REG_STATUS, 32'h1F, 32'h1, "STATUS after a packet with the next entry queued and no beat offered");
    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS after a packet with the next entry queued and no beat offered");
    expect_register(REG_INT_STATUS, INT_PULLED, 32'h0, "INT_STATUS after a packet with the next entry queued and no beat offered");
    expect_packet_flags(p, "paused before its last beat");
  endtask

  task automatic test_single_breaks();
    load_case("single_breaks");
    if (packet_count != 5) begin
      abort_run("case single_breaks: expected five packets");
    end
    cycle_limit = core_cycle + 30000 * packet_count + 40000;
    bank_wait_boundary(0);
    paused_packet_end(2);

    // The entry for packet 3 is already queued
    prepare_outputs(3, 1);
    prepare_estimates(3);
    fork
      drive_estimates(3 * BEATS_PER_PACKET, BEATS_PER_PACKET);
      begin
        wait_irq();
        ahb_write(REG_INT_STATUS, INT_PULLED);
        pulls_expected++;
      end
    join
    wait (out_index >= out_limit);
    settle();
    expect_packet_flags(3, "its entry queued before its first beat");

    // Detector stopped for the last two tones, which then only the factor buffer holds
    prepare_outputs(4, 1);
    prepare_estimates(4);
    fork
      drive_estimates(4 * BEATS_PER_PACKET, BEATS_PER_PACKET);
      firmware_feed(4, 1);
    join
    wait (out_index >= out_limit - 2 * packet_streams[4]);
    long_stall_left = 1000000;
    ready_mode = 1;
    core_cycles(500);
    expect_register(REG_STATUS, 32'h1F, 32'h8, "STATUS with the last tones of a packet left in the factor buffer");
    long_stall_left = 0;
    ready_mode = 0;
    wait (out_index >= out_limit);
    settle();
    expect_packet_flags(4, "its last tones held by the detector");
    final_checks(2'b00);
  endtask

  // A drive point in mid-traffic where the next edge would take a beat and no
  // tone has ended in the last 16 cycles, so that TONES stays exact across a
  // reset. One where a factor beat moves as well is preferred.
  task automatic wait_reset_point(output bit fac_moving);
    int tries;
    tries = 0;
    fac_moving = 1'b0;
    forever begin
      @(posedge core_drive_tick);
      tries++;
      if (est_valid === 1'b1 && est_ready === 1'b1 && core_cycle - last_tone_cycle > 16) begin
        fac_moving = fac_valid === 1'b1 && fac_ready === 1'b1;
        if (fac_moving || tries > 400) begin
          return;
        end
      end
      if (tries > 4000) begin
        abort_run("est_ready never high in mid-traffic");
      end
    end
  endtask

  // core_rst_n falls and rises between two edges, with a beat offered and an
  // entry queued. The synchronized reset then holds the logic behind the ports
  // for the next two edges, and the skid's ready flop is low at the third.
  task automatic short_core_reset();
    longint pulse_cycle;
    bit fac_moving;
    string fac_state;
    int ready_low_edges;
    bit saw_ready;
    int errors_before;
    errors_before = errors;

    ahb_write(REG_QUEUE, cfg_mem[0]);
    expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS with one entry queued in mid-packet");
    wait (est_count >= 300 && tones_done >= 2);
    wait_reset_point(fac_moving);

    // A quarter period low, timed from the drive point
    pulse_cycle = core_cycle;
    #((core_period_ps / 4) / 1000.0);
    core_rst_n = 1'b0;
    #0.020;
    if (est_ready !== 1'b0 || fac_valid !== 1'b0) begin
      fail("est_ready or fac_valid not low at once when a short core_rst_n pulse fell");
    end
    #((core_period_ps / 4 - 20) / 1000.0);
    core_rst_n = 1'b1;
    est_abort = 1'b1;
    if (core_cycle != pulse_cycle) begin
      abort_run("the short core_rst_n pulse met a core_clk edge");
    end
    fac_state = fac_moving ? "high" : "not both high";
    $display("core_rst_n pulsed low between two edges with est_valid and est_ready high, fac_valid and fac_ready %s, after %0d beats and %0d tones",
             fac_state, est_count, tones_done);

    // The beat stays offered until est_ready has been low for three edges
    ready_low_edges = 0;
    saw_ready = 1'b0;
    for (int edge_count = 0; edge_count < 8 && !saw_ready; edge_count++) begin
      @(posedge core_sample_tick);
      if (fac_valid !== 1'b0) begin
        fail($sformatf("fac_valid high at edge %0d after a short core_rst_n pulse", edge_count + 1));
      end
      if (est_ready === 1'b1) begin
        saw_ready = 1'b1;
      end else begin
        ready_low_edges++;
        if (ready_low_edges == 3) begin
          @(posedge core_drive_tick);
          est_valid = 1'b0;
        end
      end
    end
    @(posedge core_drive_tick);
    est_valid = 1'b0;
    wait (!est_busy);
    est_abort = 1'b0;
    if (ready_low_edges != 3) begin
      fail($sformatf("est_ready low for %0d edges after a short core_rst_n pulse, expected 3", ready_low_edges));
    end

    // The queue loses its entry, the other registers keep their values
    fabric_cycles(8);
    wait_core_reset_seen(1'b0);
    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after a short core reset pulse");
    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after a short core reset pulse");
    expect_register(REG_CONTROL, '1, 32'h1, "CONTROL kept through a short core reset pulse");
    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS kept through a short core reset pulse");
    expect_register(REG_TONES, '1, tones_done, "TONES kept through a short core reset pulse");
    if (out_index >= out_limit) begin
      fail("the packet ended before the short core reset pulse");
    end
    if (errors == errors_before) begin
      $display("CHECKED short core reset pulse: est_ready low for %0d edges with the beat offered, fac_valid low, the queue emptied, the other registers kept",
               ready_low_edges);
    end
  endtask

  // STATUS[4] and est_ready around a core reset of an idle core
  // core_rst_n changes in the first half of a fabric cycle and of a core
  // cycle, and STATUS is read in every fabric cycle from there on, read s
  // ending at edge s + 1 after the change. With test_mode at 1 the fabric's own
  // synchronizer of the core reset is bypassed, so STATUS[4] falls two edges
  // sooner after the release, and so does est_ready's rise.
  task automatic place_reset_change();
    longint core_phase;
    @(posedge fabric_drive_tick);
    for (int step = 0; step < 110; step++) begin
      core_phase = (now_ps() - core_half_ps) % core_period_ps;
      if (core_phase >= 100 && core_phase <= core_half_ps - 120) begin
        return;
      end
      #0.010;
    end
    abort_run("no place for a core reset change in the first half of both clocks");
  endtask

  task automatic core_reset_windows(input logic scan_mode);
    string mode;
    int last_edge;
    int ready_low_edges;
    bit saw_ready;
    mode = scan_mode ? "test_mode 1" : "test_mode 0";
    test_mode = scan_mode;
    for (int s = 0; s < 8; s++) begin
      set_op(s, OP_READ, REG_STATUS);
    end

    // Fall, STATUS[4] from the third edge
    place_reset_change();
    core_rst_n = 1'b0;
    #0.020;
    if (est_ready !== 1'b0 || fac_valid !== 1'b0) begin
      fail($sformatf("est_ready or fac_valid not low at once when core_rst_n fell (%s)", mode));
    end
    ahb_run(8, 1'b1);
    for (int s = 0; s < 8; s++) begin
      if (op_result[s][STATUS_CORE_RESET] !== (s + 1 >= 3)) begin
        fail($sformatf("STATUS 0x%08h at edge %0d after core_rst_n fell (%s), core in reset expected from edge 3", op_result[s], s + 1, mode));
      end
    end
    core_cycles(20);

    // Rise, STATUS[4] up to the fourth edge, or the second with the bypass
    last_edge = scan_mode ? 2 : 4;
    place_reset_change();
    core_rst_n = 1'b1;
    ready_low_edges = 0;
    saw_ready = 1'b0;
    fork
      ahb_run(8, 1'b1);
      for (int edge_count = 0; edge_count < 8 && !saw_ready; edge_count++) begin
        @(posedge core_sample_tick);
        if (est_ready === 1'b1) begin
          saw_ready = 1'b1;
        end else begin
          ready_low_edges++;
        end
      end
    join
    for (int s = 0; s < 8; s++) begin
      if (op_result[s][STATUS_CORE_RESET] !== (s + 1 <= last_edge)) begin
        fail($sformatf("STATUS 0x%08h at edge %0d after core_rst_n rose (%s), core in reset expected up to edge %0d",
                       op_result[s], s + 1, mode, last_edge));
      end
    end
    if (ready_low_edges != (scan_mode ? 1 : 3)) begin
      fail($sformatf("est_ready low for %0d edges after core_rst_n rose (%s), expected %0d", ready_low_edges, mode, scan_mode ? 1 : 3));
    end
    test_mode = 1'b0;
    expect_register(REG_STATUS, 32'h1F, 32'h0, {"STATUS after a core reset of the idle core with ", mode});
  endtask

  // A core reset while a first beat waits on an empty queue drops the pull
  // that it started, so a later push stays queued until the next first beat.
  task automatic reset_with_pull_pending();
    prepare_estimates(0);
    drive_estimates(0, 1);
    core_cycles(100);
    expect_register(REG_STATUS, 32'h1F, 32'h4, "STATUS with a first beat waiting on an empty queue");
    pulse_core_reset();
    ahb_write(REG_QUEUE, cfg_mem[0]);
    core_cycles(200);
    expect_register(REG_STATUS, 32'h1F, 32'h1, "STATUS after a push that follows a core reset of a waiting first beat");
    expect_register(REG_INT_STATUS, INT_PULLED, 32'h0, "INT_STATUS after a push that follows a core reset of a waiting first beat");
    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS after a push that follows a core reset of a waiting first beat");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int tones_before;
    bit fac_moving;
    string fac_state;
    load_case("workload");
    cycle_limit = 80000;
    start_bench();
    configure(INT_PULLED);
    prepare_outputs(0, 1);
    prepare_estimates(0);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    fork
      drive_estimates(0, BEATS_PER_PACKET);
    join_none
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;

    // A pulse shorter than a cycle, then the packet again from its first beat
    short_core_reset();
    prepare_outputs(0, 1);
    prepare_estimates(0);
    fork
      drive_estimates(0, BEATS_PER_PACKET);
    join_none
    ahb_write(REG_QUEUE, cfg_mem[0]);
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;

    // Two entries queued and a third lost ahead of the reset
    ahb_write(REG_QUEUE, cfg_mem[0]);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    expect_register(REG_STATUS, 32'h3, 32'h2, "STATUS with two entries queued");
    expect_register(REG_INT_STATUS, '1, INT_PUSH_LOST, "INT_STATUS after a push to a full queue");

    // Reset 300 ps ahead of an edge that would otherwise take a beat. No
    // tone may have ended in the last 16 cycles, so that TONES is exact.
    wait (est_count >= 600 && tones_done >= 4);
    wait_reset_point(fac_moving);
    #((core_period_ps - 350) / 1000.0);
    core_rst_n = 1'b0;
    tones_before = tones_done;
    fac_state = fac_moving ? "high" : "not both high";
    $display("core_rst_n asserted 300 ps before an edge with est_valid and est_ready high, fac_valid and fac_ready %s, after %0d beats and %0d tones",
             fac_state, est_count, tones_done);
    stop_estimates();

    // The first beat of the packet stays offered through the reset
    core_cycles(2);
    est_valid = 1'b1;
    est_streams = beat_mem[0][122:120];
    est_antenna = beat_mem[0][113:112];
    est_tone = beat_mem[0][104:96];
    est_data = beat_mem[0][95:0];

    // Registers while the core is held, once the fabric has seen the reset
    wait_core_reset_seen(1'b1);
    expect_register(REG_STATUS, 32'h13, 32'h10, "STATUS while the core is in reset");
    expect_register(REG_INT_STATUS, '1, INT_PUSH_LOST, "INT_STATUS kept through the core reset");
    expect_register(REG_CONTROL, '1, 32'h1, "CONTROL kept through the core reset");
    expect_register(REG_INT_ENABLE, '1, INT_PULLED, "INT_ENABLE kept through the core reset");
    expect_register(REG_PACKETS, '1, pulls_expected, "PACKETS kept through the core reset");
    expect_register(REG_TONES, '1, tones_before, "TONES kept through the core reset");
    ahb_write(REG_INT_STATUS, INT_PUSH_LOST);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    expect_register(REG_INT_STATUS, '1, INT_PUSH_LOST, "INT_STATUS after a push while the core is in reset");
    expect_register(REG_STATUS, 32'h13, 32'h10, "STATUS after a push while the core is in reset");
    ahb_write(REG_INT_STATUS, INT_PUSH_LOST);
    core_cycles(20);

    // Release with the first beat already offered, then the whole packet again
    prepare_outputs(0, 1);
    prepare_estimates(0);
    leave_edges();
    core_rst_n = 1'b1;
    fork
      drive_estimates(0, BEATS_PER_PACKET);
    join_none
    wait_core_reset_seen(1'b0);
    ahb_read(REG_STATUS, status);
    if (status[1:0] !== 2'd0) begin
      fail($sformatf("STATUS 0x%08h: queue level %0d after the core reset, expected 0", status, status[1:0]));
    end
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_WAITING] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h after the core reset, the first beat offered: expected waiting_config and not busy", status));
    end
    if (est_count > BEATS_TAKEN_WHILE_WAITING) begin
      fail($sformatf("%0d beats taken after the core reset with the queue empty", est_count));
    end
    ahb_write(REG_QUEUE, cfg_mem[0]);
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;
    wait (out_index >= out_limit);
    settle();
    final_checks(packet_flags(0, 1));
    $display("CHECKED core reset alone in mid-traffic: handshakes while asserted, the emptied queue, the kept registers, a push while held, and the whole packet after the release");

    core_reset_windows(1'b0);
    reset_with_pull_pending();
    core_reset_windows(1'b1);
    $display("CHECKED core reset of the idle core with test_mode 0 and 1: STATUS core in reset from the third fabric edge to the fourth or second after the release, est_ready after three or one edges, no pull after a reset of a waiting first beat");
  endtask

  // A QUEUE write cut by fabric_rst_n in its data or address phase, with the
  // next packet's first beat waiting
  task automatic cut_queue_write(input bit in_data_phase);
    string phase;
    int ready_low_edges;
    bit ready_seen;
    int errors_before;
    phase = in_data_phase ? "data phase" : "address phase";
    errors_before = errors;

    // Registers away from their reset values
    ahb_write(REG_CONTROL, 32'h1);
    ahb_write(REG_INT_ENABLE, 32'hF);
    expect_register(REG_STATUS, 32'h17, 32'h4, {"STATUS ahead of a QUEUE write cut in its ", phase});

    // QUEUE write on the bus
    @(posedge fabric_drive_tick);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_QUEUE;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    if (in_data_phase) begin
      @(posedge fabric_sample_tick);
      if (ahb_hready !== 1'b1) begin
        fail("ahb_hready low in the address phase of the QUEUE write to be cut");
      end
      @(posedge fabric_drive_tick);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = cfg_mem[0];
    end

    // Block and manager reset mid-cycle
    #1.0;
    leave_edges();
    fabric_rst_n = 1'b0;
    manager_in_reset = 1'b1;
    drive_manager_reset();
    #0.020;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout not high at once when fabric_rst_n fell in the %s of a QUEUE write", phase));
    end
    fabric_cycles(6);
    leave_edges();
    fabric_rst_n = 1'b1;

    // Two low edges, then high to stay
    ready_low_edges = 0;
    ready_seen = 1'b0;
    repeat (16) begin
      @(posedge fabric_sample_tick);
      if (ahb_hreadyout === 1'b1) begin
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        fail($sformatf("ahb_hreadyout fell again after the release, manager idle (%s cut)", phase));
      end else begin
        ready_low_edges++;
      end
      if (ahb_irq !== 1'b0) begin
        fail($sformatf("ahb_irq high after the fabric reset, manager idle (%s cut)", phase));
      end
    end
    manager_in_reset = 1'b0;
    if (ready_low_edges != 2) begin
      fail($sformatf("ahb_hreadyout low for %0d edges after fabric_rst_n rose, expected 2 (%s cut)", ready_low_edges, phase));
    end

    // Registers at reset values and the queue empty
    expect_register(REG_ID, '1, ID_VALUE, {"ID after a QUEUE write cut in its ", phase});
    expect_register(REG_CONTROL, '1, 32'h0, {"CONTROL after a QUEUE write cut in its ", phase});
    expect_register(REG_QUEUE, '1, 32'h0, {"QUEUE read after a QUEUE write cut in its ", phase});
    expect_register(REG_STATUS, 32'h17, 32'h4, {"STATUS after a QUEUE write cut in its ", phase});
    expect_register(REG_INT_STATUS, '1, 32'h0, {"INT_STATUS after a QUEUE write cut in its ", phase});
    expect_register(REG_INT_ENABLE, '1, 32'h0, {"INT_ENABLE after a QUEUE write cut in its ", phase});
    expect_register(REG_PACKETS, '1, 32'h0, {"PACKETS after a QUEUE write cut in its ", phase});
    expect_register(REG_TONES, '1, 32'h0, {"TONES after a QUEUE write cut in its ", phase});

    // No pull once enabled
    ahb_write(REG_CONTROL, 32'h1);
    core_cycles(200);
    expect_register(REG_STATUS, 32'h17, 32'h4, {"STATUS enabled after a QUEUE write cut in its ", phase});
    expect_register(REG_INT_STATUS, '1, 32'h0, {"INT_STATUS enabled after a QUEUE write cut in its ", phase});
    expect_register(REG_PACKETS, '1, 32'h0, {"PACKETS enabled after a QUEUE write cut in its ", phase});
    if (est_count > BEATS_TAKEN_WHILE_WAITING || out_index != out_first_index) begin
      fail($sformatf("the packet started after a QUEUE write cut in its %s (%0d beats taken, %0d factor beats)",
                     phase, est_count, out_index - out_first_index));
    end
    if (errors == errors_before) begin
      $display("CHECKED QUEUE write cut in its %s: ahb_hreadyout low for %0d edges, queue empty, registers at reset values, no pull once enabled",
               phase, ready_low_edges);
    end
  endtask

  task automatic test_fabric_reset();
    int tones_at_release;
    int tones_at_assert;
    int tones_now;
    int ready_low_edges;
    bit saw_ready;
    load_case("workload");
    cycle_limit = 60000;
    start_bench();
    configure(INT_PULLED);
    prepare_outputs(0, 1);
    prepare_estimates(0);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    fork
      drive_estimates(0, BEATS_PER_PACKET);
    join_none
    wait_irq();
    ahb_write(REG_INT_STATUS, INT_PULLED);
    pulls_expected++;

    // Fabric reset in mid-packet
    wait (est_count >= 1024 && tones_done >= 10);
    @(posedge fabric_drive_tick);
    #0.9;
    leave_edges();
    fabric_rst_n = 1'b0;
    tones_at_assert = tones_done;
    #0.020;
    if (ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout not high at once when fabric_rst_n fell");
    end
    fabric_cycles(12);

    // Release between two tone events, so that the TONES count is exact
    tones_now = tones_done;
    wait (tones_done != tones_now);
    core_cycles(14);
    leave_edges();
    tones_at_release = tones_done;
    fabric_rst_n = 1'b1;

    // A write and a read-back in the first fabric cycle after the release
    set_op(0, OP_WRITE, REG_INT_ENABLE, 32'h9);
    set_op(1, OP_READ, REG_INT_ENABLE);
    ready_low_edges = 0;
    saw_ready = 1'b0;
    fork
      ahb_run(2, 1'b1);
      begin
        @(posedge fabric_sample_tick);
        if (ahb_hreadyout !== 1'b0) begin
          fail("ahb_hreadyout high at the first edge after fabric_rst_n rose");
        end
        for (int edge_count = 0; edge_count < 8 && !saw_ready; edge_count++) begin
          if (ahb_hreadyout === 1'b1) begin
            saw_ready = 1'b1;
          end else begin
            ready_low_edges++;
            @(posedge fabric_sample_tick);
          end
        end
        if (!saw_ready) begin
          fail("ahb_hreadyout still low 8 cycles after fabric_rst_n rose");
        end
      end
    join
    if (op_result[1] !== 32'h9) begin
      fail($sformatf("INT_ENABLE read 0x%08h after a write in the first cycle after the fabric reset, expected 0x00000009", op_result[1]));
    end
    $display("fabric_rst_n low while %0d tones ended; ahb_hreadyout low for %0d edges after it rose; write and read-back in the first cycle gave 0x%08h",
             tones_at_release - tones_at_assert, ready_low_edges, op_result[1]);

    // Registers back at reset values
    expect_register(REG_ID, '1, ID_VALUE, "ID after the fabric reset");
    expect_register(REG_CONTROL, '1, 32'h0, "CONTROL after the fabric reset");
    expect_register(REG_QUEUE, '1, 32'h0, "QUEUE read after the fabric reset");
    expect_register(REG_STATUS, 32'h13, 32'h0, "STATUS after the fabric reset");
    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after the fabric reset");
    expect_register(REG_PACKETS, '1, 32'h0, "PACKETS after the fabric reset");
    ahb_write(REG_INT_ENABLE, INT_PULLED);

    // The core finishes the packet with the entry it holds
    wait (out_index >= out_limit);
    settle();
    pulls_expected = 0;
    tones_done = tones_done - tones_at_release;
    final_checks(packet_flags(0, 1));
    $display("CHECKED fabric reset alone in mid-packet: ahb_hreadyout while held, the packet's factor beats, registers at reset values, TONES against the %0d tones after the release",
             tones_done);

    // QUEUE writes cut by the reset, the packet's first beat waiting
    prepare_outputs(0, 1);
    prepare_estimates(0);
    fork
      drive_estimates(0, BEATS_PER_PACKET);
    join_none
    core_cycles(100);
    cut_queue_write(1'b1);
    cut_queue_write(1'b0);

    // The next entry pushed feeds the packet
    tones_done = 0;
    pulls_expected = 0;
    ahb_write(REG_INT_ENABLE, INT_PULLED);
    firmware_feed(0, 1);
    wait (out_index >= out_limit);
    settle();
    final_checks(packet_flags(0, 1));
    $display("CHECKED packet after the cut writes: the entry pushed after them fed it");
  endtask

  // Phase-locked attempts for requests that meet in one fabric cycle. Every
  // attempt starts at a multiple of the two clocks' common period from the
  // same state, so the design's crossing latency repeats exactly and a
  // request can be placed in the cycle that a calibration run found.
  longint common_period_ps;

  task automatic align_clocks();
    longint next;
    next = (now_ps() / common_period_ps + 1) * common_period_ps;
    #((next - now_ps()) / 1000.0);
    #0.100;
  endtask

  task automatic pulse_core_reset();
    leave_edges();
    core_rst_n = 1'b0;
    core_cycles(4);
    stop_estimates();
    est_valid = 1'b0;
    wait_core_reset_seen(1'b1);
    leave_edges();
    core_rst_n = 1'b1;
    wait_core_reset_seen(1'b0);
  endtask

  typedef enum int {
    WATCH_PULLED,
    CLEAR_PULLED,
    WATCH_LEVEL,
    PUSH_AT_PULL
  } attempt_t;

  // One entry and reads of INT_STATUS with an optional W1C, or two entries
  // and reads of STATUS with an optional push, after CONTROL is enabled
  task automatic meeting_attempt(input attempt_t kind, input int slot, input int slots,
                                 output logic [31:0] final_int, output logic [31:0] final_status);
    logic [31:0] status;
    pulse_core_reset();
    ahb_write(REG_CONTROL, 32'h0);
    ahb_write(REG_INT_STATUS, 32'hF);
    ahb_write(REG_QUEUE, cfg_mem[0]);
    if (kind == WATCH_LEVEL || kind == PUSH_AT_PULL) begin
      ahb_write(REG_QUEUE, cfg_mem[1]);
    end
    prepare_estimates(0);
    fork
      drive_estimates(0, 4);
    join_none
    core_cycles(80);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_WAITING] !== 1'b1 || status[1:0] !== (kind == WATCH_LEVEL || kind == PUSH_AT_PULL ? 2'd2 : 2'd1)) begin
      fail($sformatf("STATUS 0x%08h with a first beat offered, CONTROL disabled and the queue filled", status));
    end
    @(posedge core_sample_tick);
    if (est_ready !== 1'b0 || est_count > BEATS_TAKEN_WHILE_WAITING) begin
      fail($sformatf("the first beat was not held while CONTROL was disabled (est_ready %b, %0d beats taken)", est_ready, est_count));
    end

    set_op(0, OP_WRITE, REG_CONTROL, 32'h1);
    for (int s = 1; s < slots; s++) begin
      set_op(s, OP_READ, kind == WATCH_LEVEL || kind == PUSH_AT_PULL ? REG_STATUS : REG_INT_STATUS);
    end
    if (kind == CLEAR_PULLED) begin
      set_op(slot, OP_WRITE, REG_INT_STATUS, INT_PULLED);
    end
    if (kind == PUSH_AT_PULL) begin
      set_op(slot, OP_WRITE, REG_QUEUE, cfg_mem[2]);
    end
    align_clocks();
    ahb_run(slots, 1'b1);
    ahb_read(REG_INT_STATUS, final_int);
    ahb_read(REG_STATUS, final_status);
    pulls_expected++;
  endtask

  function automatic int first_slot(input int slots, input logic [31:0] mask, input logic [31:0] value);
    for (int s = 1; s < slots; s++) begin
      if ((op_result[s] & mask) == value) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic check_meetings();
    logic [31:0] final_int;
    logic [31:0] final_status;
    int write_delay;
    int same_register_delay;
    int event_slot;
    int repeat_slot;
    int pull_slot;
    int w1c_slot;
    int push_slot;

    // Slots from a write to the first read that shows it. A read of the
    // register just written may be forwarded, so the figure used below
    // comes from a push and reads of the queue level in STATUS.
    set_op(0, OP_WRITE, REG_INT_ENABLE, 32'h5);
    for (int s = 1; s < 6; s++) begin
      set_op(s, OP_READ, REG_INT_ENABLE);
    end
    ahb_run(6);
    same_register_delay = first_slot(6, '1, 32'h5);
    for (int s = 1; s < 6; s++) begin
      if (same_register_delay >= 1 && s >= same_register_delay && op_result[s] !== 32'h5) begin
        fail($sformatf("INT_ENABLE read 0x%08h in slot %0d after a write of 0x5", op_result[s], s));
      end
    end
    if (same_register_delay != 1) begin
      fail($sformatf("a read right after a write to INT_ENABLE did not return the written value (first in slot %0d)", same_register_delay));
    end
    ahb_write(REG_INT_ENABLE, 32'h0);

    pulse_core_reset();
    set_op(0, OP_WRITE, REG_QUEUE, cfg_mem[0]);
    for (int s = 1; s < 6; s++) begin
      set_op(s, OP_READ, REG_STATUS);
    end
    ahb_run(6);
    write_delay = first_slot(6, 32'h3, 32'h1);
    for (int s = 1; s < 6; s++) begin
      if (write_delay >= 1 && s >= write_delay && op_result[s][1:0] !== 2'd1) begin
        fail($sformatf("STATUS read 0x%08h in slot %0d after a push to an empty queue", op_result[s], s));
      end
    end
    if (write_delay < 1) begin
      abort_run("a push never showed in STATUS");
    end
    if (write_delay != 1) begin
      fail($sformatf("a read of STATUS right after a push missed it (first in slot %0d)", write_delay));
    end

    common_period_ps = core_period_ps / gcd(core_period_ps, 2 * FABRIC_HALF_PS) * 2 * FABRIC_HALF_PS;
    if (common_period_ps > 20000000) begin
      abort_run($sformatf("clock periods %0d ps and %0d ps repeat only every %0d ps: meetings cannot be placed",
                          core_period_ps, 2 * FABRIC_HALF_PS, common_period_ps));
    end

    // Config pulled against its W1C
    meeting_attempt(WATCH_PULLED, 0, MEETING_SLOTS, final_int, final_status);
    event_slot = first_slot(MEETING_SLOTS, INT_PULLED, INT_PULLED);
    meeting_attempt(WATCH_PULLED, 0, MEETING_SLOTS, final_int, final_status);
    repeat_slot = first_slot(MEETING_SLOTS, INT_PULLED, INT_PULLED);
    if (event_slot < 0 || event_slot != repeat_slot) begin
      abort_run($sformatf("config pulled first read in slots %0d and %0d of two equal attempts", event_slot, repeat_slot));
    end
    w1c_slot = event_slot - write_delay;
    if (w1c_slot < 1) begin
      abort_run($sformatf("config pulled read in slot %0d, too early to place a W1C", event_slot));
    end
    meeting_attempt(CLEAR_PULLED, w1c_slot, MEETING_SLOTS, final_int, final_status);
    if (final_int[0] !== 1'b1) begin
      fail($sformatf("a W1C of config pulled in the cycle of the pull cleared the bit (slot %0d, INT_STATUS 0x%08h)", w1c_slot, final_int));
    end
    meeting_attempt(CLEAR_PULLED, w1c_slot + 1, MEETING_SLOTS, final_int, final_status);
    if (final_int[0] !== 1'b0) begin
      fail($sformatf("a W1C one cycle after the pull left config pulled set (slot %0d): the meeting was not placed", w1c_slot + 1));
    end

    // Push against the pull of a full queue
    meeting_attempt(WATCH_LEVEL, 0, MEETING_SLOTS, final_int, final_status);
    pull_slot = first_slot(MEETING_SLOTS, 32'h3, 32'h1);
    if (pull_slot < 0) begin
      abort_run("the queue level never fell from 2 to 1 after CONTROL was enabled");
    end
    push_slot = pull_slot - write_delay;
    if (push_slot < 2) begin
      abort_run($sformatf("the pull read in slot %0d, too early to place a push", pull_slot));
    end
    meeting_attempt(PUSH_AT_PULL, push_slot, MEETING_SLOTS, final_int, final_status);
    if (final_int[1] !== 1'b0 || final_status[1:0] !== 2'd2) begin
      fail($sformatf("a push in the cycle of the pull of a full queue: INT_STATUS 0x%08h, STATUS 0x%08h, expected the push taken and level 2",
                     final_int, final_status));
    end
    meeting_attempt(PUSH_AT_PULL, push_slot - 1, MEETING_SLOTS, final_int, final_status);
    if (final_int[1] !== 1'b1 || final_status[1:0] !== 2'd1) begin
      fail($sformatf("a push one cycle ahead of the pull: INT_STATUS 0x%08h, STATUS 0x%08h, expected the push lost and level 1",
                     final_int, final_status));
    end
    $display("CHECKED meetings: a push shows in STATUS %0d slots on (a write in INT_ENABLE %0d), config pulled read in slot %0d twice, W1C in its cycle kept the bit, push in the pull's cycle taken (slot %0d)",
             write_delay, same_register_delay, event_slot, push_slot);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    load_case("mixed");
    if (packet_count < 3) begin
      abort_run("the registers run needs three entries of case mixed");
    end
    cycle_limit = 90000;
    start_bench();
    ahb_noise = 1'b1;

    // Reset values
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_CONTROL, '1, 32'h0, "CONTROL at reset");
    expect_register(REG_QUEUE, '1, 32'h0, "QUEUE read");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS at reset");
    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS at reset");
    expect_register(REG_INT_ENABLE, '1, 32'h0, "INT_ENABLE at reset");
    expect_register(REG_PACKETS, '1, 32'h0, "PACKETS at reset");
    expect_register(REG_TONES, '1, 32'h0, "TONES at reset");
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high after reset");
    end

    // Unmapped reads, and writes to them
    begin
      logic [11:0] unmapped [10];
      unmapped = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h7FC, 12'h800, 12'h804, 12'h814, 12'hFFC};
      for (int i = 0; i < 10; i++) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], '1, 32'h0, "unmapped read");
      end
      ahb_write(12'h808, cfg_mem[0]);
      ahb_write(12'h408, cfg_mem[0]);
    end
    expect_register(REG_CONTROL, '1, 32'h0, "CONTROL after unmapped writes");
    expect_register(REG_INT_ENABLE, '1, 32'h0, "INT_ENABLE after unmapped writes");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS after unmapped writes");

    // Writable bits
    ahb_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, '1, 32'h1, "CONTROL after writing ones");
    ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, '1, 32'h0, "CONTROL after clearing bit 0");
    ahb_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_INT_ENABLE, '1, 32'hF, "INT_ENABLE after writing ones");
    ahb_write(REG_INT_ENABLE, 32'h0);
    expect_register(REG_INT_ENABLE, '1, 32'h0, "INT_ENABLE after writing zero");

    // Read-only registers
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_PACKETS, 32'hFFFF_FFFF);
    ahb_write(REG_TONES, 32'h1234_5678);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS after a write");
    expect_register(REG_PACKETS, '1, 32'h0, "PACKETS after a write");
    expect_register(REG_TONES, '1, 32'h0, "TONES after a write");

    // Misaligned, sub-word and wider writes do nothing, such reads give the word
    ahb_write(REG_CONTROL + 1, 32'hFFFF_FFFF);
    ahb_write(REG_CONTROL + 2, 32'hFFFF_FFFF);
    ahb_write(REG_CONTROL + 3, 32'hFFFF_FFFF);
    ahb_write(REG_CONTROL, 32'hFFFF_FFFF, 3'd0);
    ahb_write(REG_CONTROL, 32'hFFFF_FFFF, 3'd1);
    ahb_write(REG_INT_ENABLE, 32'hFFFF_FFFF, 3'd0);
    ahb_write(REG_INT_ENABLE + 2, 32'hFFFF_FFFF, 3'd1);
    ahb_write(REG_QUEUE + 1, cfg_mem[0]);
    ahb_write(REG_QUEUE, cfg_mem[0], 3'd1);
    ahb_write(REG_QUEUE, cfg_mem[0], 3'd0);
    for (int size = 3; size < 8; size++) begin
      ahb_write(REG_CONTROL, 32'hFFFF_FFFF, 3'(size));
      ahb_write(REG_INT_ENABLE, 32'hFFFF_FFFF, 3'(size));
      ahb_write(REG_QUEUE, cfg_mem[0], 3'(size));
    end
    expect_register(REG_CONTROL, '1, 32'h0, "CONTROL after misaligned, sub-word and wider writes");
    expect_register(REG_INT_ENABLE, '1, 32'h0, "INT_ENABLE after misaligned, sub-word and wider writes");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS after misaligned, sub-word and wider pushes");
    expect_register(REG_ID + 1, '1, ID_VALUE, "ID read at a misaligned address");
    expect_register(REG_ID + 3, '1, ID_VALUE, "ID read at a misaligned address");
    expect_register(REG_ID, '1, ID_VALUE, "ID read as a byte", 3'd0);
    expect_register(REG_ID + 2, '1, ID_VALUE, "ID read as a halfword", 3'd1);
    expect_register(REG_ID, '1, ID_VALUE, "ID read as a doubleword", 3'd3);

    // Queue of two entries, a third push lost
    ahb_write(REG_QUEUE, cfg_mem[0]);
    expect_register(REG_STATUS, '1, 32'h1, "STATUS with one entry");
    ahb_write(REG_QUEUE, cfg_mem[1]);
    expect_register(REG_STATUS, '1, 32'h2, "STATUS with two entries");
    ahb_write(REG_QUEUE, cfg_mem[2]);
    expect_register(REG_STATUS, '1, 32'h2, "STATUS after a push to a full queue");
    expect_register(REG_INT_STATUS, '1, INT_PUSH_LOST, "INT_STATUS after a push to a full queue");

    // Interrupt enables and the line
    expect_irq(1'b0, "push lost, no enable");
    ahb_write(REG_INT_ENABLE, INT_PULLED);
    expect_irq(1'b0, "push lost, only config pulled enabled");
    ahb_write(REG_INT_ENABLE, INT_PUSH_LOST);
    expect_irq(1'b1, "push lost enabled");
    ahb_write(REG_INT_ENABLE, 32'hD);
    expect_irq(1'b0, "push lost masked");
    ahb_write(REG_INT_ENABLE, 32'hF);
    expect_irq(1'b1, "all enabled");

    // W1C clears only the bits written as one
    ahb_write(REG_INT_STATUS, 32'hFFFF_FFFD);
    expect_register(REG_INT_STATUS, '1, INT_PUSH_LOST, "INT_STATUS after a W1C of the other bits");
    expect_irq(1'b1, "push lost still set");
    ahb_write(REG_INT_STATUS, INT_PUSH_LOST);
    expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after its W1C");
    expect_irq(1'b0, "INT_STATUS cleared");
    ahb_write(REG_INT_ENABLE, 32'h0);
    ahb_noise = 1'b0;

    // Requests that meet in one cycle, each attempt behind a core reset
    check_meetings();

    // A first beat waiting on an empty queue, then two packets back to back
    pulse_core_reset();
    ahb_write(REG_INT_STATUS, 32'hF);
    ahb_write(REG_CONTROL, 32'h1);
    ahb_write(REG_INT_ENABLE, INT_PULLED);
    prepare_outputs(0, 2);
    prepare_estimates(0);
    fork
      drive_estimates(0, 2 * BEATS_PER_PACKET);
    join_none
    core_cycles(150);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_WAITING] !== 1'b1 || status[1:0] !== 2'd0) begin
      fail($sformatf("STATUS 0x%08h with a first beat offered and the queue empty, expected waiting_config and level 0", status));
    end
    @(posedge core_sample_tick);
    if (est_ready !== 1'b0 || est_count > BEATS_TAKEN_WHILE_WAITING) begin
      fail($sformatf("the first beat was not held with the queue empty (est_ready %b, %0d beats taken)", est_ready, est_count));
    end
    if (out_index != out_first_index) begin
      fail("factor beats before any entry was pushed");
    end
    firmware_feed(0, 2);
    wait (out_index >= out_limit);
    settle();
    expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS after the packets");
    final_checks(packet_flags(0, 2));
    $display("CHECKED register map, queue, interrupts, meetings in one cycle, a first beat on an empty queue and two packets with different entries");
  endtask

  // Packets one at a time, with the flags of each
  task automatic test_gapped(input string name);
    logic [31:0] status;
    logic [1:0] flags;
    load_case(name);
    cycle_limit = 30000 * packet_count + 20000;
    start_bench();
    configure(INT_PULLED);
    for (int p = 0; p < packet_count; p++) begin
      prepare_outputs(p, 1);
      prepare_estimates(p);
      fork
        drive_estimates(p * BEATS_PER_PACKET, BEATS_PER_PACKET);
        firmware_feed(p, 1);
      join
      check_busy();
      wait (out_index >= out_limit);
      settle();
      flags = flag_mem[p][1:0];
      ahb_read(REG_INT_STATUS, status);
      if (status[2] !== flags[0] || status[3] !== flags[1]) begin
        fail($sformatf("packet %0d: INT_STATUS 0x%08h, expected pivot_nonpositive %b and sequence_error %b", p, status, flags[0], flags[1]));
      end
      expect_irq(1'b0, "flags not enabled");
      ahb_write(REG_INT_ENABLE, INT_PIVOT | INT_SEQUENCE);
      expect_irq(flags != 2'b00, "flags enabled");
      ahb_write(REG_INT_STATUS, INT_PIVOT | INT_SEQUENCE);
      expect_irq(1'b0, "flags cleared");
      expect_register(REG_INT_STATUS, '1, 32'h0, "INT_STATUS after clearing the flags");
      ahb_write(REG_INT_ENABLE, INT_PULLED);
      $display("CHECKED packet %0d of case %s: %0d streams, %0d factor beats compared, pivot_nonpositive %b, sequence_error %b",
               p, name, packet_streams[p], out_limit - out_first_index, status[2], status[3]);
    end
    final_checks(2'b00);
  endtask

  // Main sequence
  initial begin : main
    errors = 0;
    mismatches = 0;
    armed = 1'b0;
    finished = 1'b0;
    cycle_limit = 100000;
    last_progress = 0;
    est_count = 0;
    est_total = 0;
    est_packet_base = 0;
    est_abort = 1'b0;
    est_busy = 1'b0;
    est_gap_percent = 0;
    est_noise = 1'b0;
    gaps_inserted = 0;
    out_index = 0;
    out_limit = 0;
    out_packet = 0;
    out_first_index = 0;
    tones_done = 0;
    last_tone_cycle = 0;
    factor_beats_checked = 0;
    figure_packet = 0;
    hold_pending = 1'b0;
    held_beat = '0;
    ready_mode = 0;
    ready_low_cycles = 0;
    long_stall_left = 0;
    long_stalls_done = 0;
    long_stall_marks[0] = 0;
    long_stall_marks[1] = 0;
    longest_input_stall = 0;
    input_stall = 0;
    pulls_expected = 0;
    ahb_noise = 1'b0;
    manager_in_reset = 1'b0;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      first_accept_cycle[i] = 0;
      last_out_cycle[i] = 0;
    end
    for (int i = 0; i < TONES; i++) begin
      tone_start_cycle[i] = 0;
    end

    // Inputs at rest, both resets asserted. The resets start high for a
    // picosecond so that their fall clears the synchronizers at once from
    // any start state.
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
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

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #0.001;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("test %s, core_clk period %0d ps, fabric_clk period %0d ps", test_name, core_period_ps, 2 * FABRIC_HALF_PS);

    case (test_name)
      "workload": test_traffic("workload", 1'b1, 1'b1, 0);
      "two_stream": test_traffic("two_stream", 1'b1, 1'b0, 2);
      "idle": test_idle();
      "mixed": test_traffic("mixed", 1'b0, 1'b0, 0);
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "rule_breaks": begin
        test_gapped("rule_breaks");
        test_single_breaks();
      end
      "extremes": test_gapped("extremes");
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
