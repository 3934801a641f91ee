// Unit testbench of the update engine against sets from the reference model
`timescale 1ps / 1ps

module engine_tb;

  parameter int LANES = 4;

  localparam int PERIOD_PS = 1042;
  localparam int MAX_TONES = 1024;
  localparam int MAX_SETS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         gram_ready;
  logic         factor_room;
  logic         gram_read;
  logic [255:0] gram_data;
  logic [8:0]   gram_tone;
  logic [2:0]   gram_streams;
  logic         set_valid;
  logic [8:0]   set_tone;
  logic [1:0]   set_index;
  logic [1:0]   set_perm;
  logic         set_last;
  logic [255:0] set_data;
  logic         tone_done;
  logic         pivot_nonpositive;
  logic         busy;

  ldl_engine #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .gram_ready        (gram_ready),
    .factor_room       (factor_room),
    .gram_read         (gram_read),
    .gram_data         (gram_data),
    .gram_tone         (gram_tone),
    .gram_streams      (gram_streams),
    .set_valid         (set_valid),
    .set_tone          (set_tone),
    .set_index         (set_index),
    .set_perm          (set_perm),
    .set_last          (set_last),
    .set_data          (set_data),
    .tone_done         (tone_done),
    .pivot_nonpositive (pivot_nonpositive),
    .busy              (busy)
  );

  always #(PERIOD_PS / 2) clk = !clk;

  // vectors
  logic [271:0] tone_vectors [MAX_TONES + 1];
  logic [271:0] set_vectors [MAX_SETS + 1];
  logic [271:0] expected [int];
  int           tone_count;
  int           set_count;
  int           nonpositive_expected;

  // run settings
  string case_name;
  int    stall_percent;
  int    full_percent;
  int    reset_cycle;
  int    seed;

  // progress
  int    errors = 0;
  int    next_tone = 0;
  int    received = 0;
  int    nonpositive_seen = 0;
  int    cycle_count = 0;
  int    admitted = 0;
  int    first_admission = -1;
  int    last_admission = -1;
  int    dropped = 0;
  bit    in_reset = 1'b1;
  bit    tone_dropped [MAX_TONES];
  int    sets_left [MAX_TONES];
  int    pending_tone = -1;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "random";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("full=%d", full_percent)) full_percent = 0;
    if (!$value$plusargs("reset=%d", reset_cycle)) reset_cycle = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({"tests/cases/engine_", case_name, ".in.hex"}, tone_vectors);
    $readmemh({"tests/cases/engine_", case_name, ".out.hex"}, set_vectors);
    tone_count = int'(tone_vectors[0]);
    set_count = int'(set_vectors[0] >> 32);
    nonpositive_expected = int'(set_vectors[0][31:0]);
    for (int t = 0; t < MAX_TONES; t++) begin
      sets_left[t] = 0;
      tone_dropped[t] = 1'b0;
    end
    for (int s = 1; s <= set_count; s++) begin
      expected[int'(set_vectors[s][264:256]) * 4 + int'(set_vectors[s][266:265])] = set_vectors[s];
      sets_left[int'(set_vectors[s][264:256])]++;
    end
    $display("case %s: %0d tones, %0d sets, LANES %0d", case_name, tone_count, set_count, LANES);
  end

  // admissions: only when offered, at most one a frame, and one every frame while offered
  localparam int PERIOD = ldl_schedule_pkg::frame_period(LANES);

  logic offered;
  int   last_read = -1;

  always_ff @(posedge clk) begin
    offered <= gram_ready && factor_room;
    if (rst_n && gram_read) begin
      if (!offered) begin
        $error("gram_read without gram_ready and factor_room in the cycle before");
        errors++;
      end
      if (last_read >= 0 && cycle_count - last_read < PERIOD) begin
        $error("two admissions %0d cycles apart", cycle_count - last_read);
        errors++;
      end
      if (last_read >= 0 && stall_percent == 0 && full_percent == 0 && reset_cycle < 0
          && cycle_count - last_read != PERIOD) begin
        $error("admissions %0d cycles apart with tones always waiting", cycle_count - last_read);
        errors++;
      end
      last_read <= cycle_count;
    end
  end

  // Gram side: data the cycle after each read
  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    gram_ready <= next_tone < tone_count && !in_reset && ($urandom % 100) >= stall_percent;
    factor_room <= ($urandom % 100) >= full_percent;
    if (gram_read) begin
      if (next_tone >= tone_count) begin
        $error("gram_read with no tone waiting");
        errors++;
      end
      gram_data <= tone_vectors[next_tone + 1][255:0];
      gram_tone <= tone_vectors[next_tone + 1][264:256];
      gram_streams <= tone_vectors[next_tone + 1][267:265];
      pending_tone <= next_tone;
      next_tone <= next_tone + 1;
      admitted <= admitted + 1;
      if (first_admission < 0) first_admission <= cycle_count;
      last_admission <= cycle_count;
    end else begin
      gram_data <= 'x;
      gram_tone <= 'x;
      gram_streams <= 'x;
    end
  end

  // sets
  always_ff @(posedge clk) begin
    if (rst_n && pivot_nonpositive) begin
      nonpositive_seen <= nonpositive_seen + 1;
    end
    if (rst_n && tone_done != (set_valid && set_last)) begin
      $error("tone_done differs from set_valid and set_last");
      errors++;
    end
    if (rst_n && set_valid) begin
      int key;
      logic [271:0] want;
      key = int'(set_tone) * 4 + int'(set_index);
      if (tone_dropped[set_tone]) begin
        $error("set %0d of tone %0d, dropped by the reset, was sent", set_index, set_tone);
        errors++;
      end else if (!expected.exists(key)) begin
        $error("unexpected set %0d of tone %0d", set_index, set_tone);
        errors++;
      end else begin
        want = expected[key];
        if (set_data !== want[255:0] || set_perm !== want[268:267] || set_last !== want[269]) begin
          $error("tone %0d set %0d: data %h perm %0d last %0d, expected %h perm %0d last %0d",
                 set_tone, set_index, set_data, set_perm, set_last, want[255:0], want[268:267], want[269]);
          errors++;
        end
        expected.delete(key);
        sets_left[set_tone]--;
        received <= received + 1;
      end
    end
  end

  // reset, once in mid-traffic when asked
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    in_reset = 1'b0;
    if (reset_cycle > 0) begin
      repeat (reset_cycle) @(posedge clk);
      rst_n <= 1'b0;
      in_reset = 1'b1;
      @(posedge clk);
      for (int t = 0; t < next_tone; t++) begin
        if (sets_left[t] > 0) begin
          tone_dropped[t] = 1'b1;
          dropped++;
          for (int s = 0; s < 4; s++) begin
            if (expected.exists(t * 4 + s)) expected.delete(t * 4 + s);
          end
          sets_left[t] = 0;
        end
      end
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      in_reset = 1'b0;
      nonpositive_expected = -1;
      $display("reset at cycle %0d dropped %0d tones in flight", cycle_count, dropped);
    end
  end

  // end of run
  initial begin
    int limit;
    wait (rst_n && next_tone == tone_count && next_tone > 0);
    limit = cycle_count + 2000;
    repeat (20) @(posedge clk);
    while (busy && cycle_count < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    if (busy) begin
      $error("engine still busy at the end");
      errors++;
    end
    if (expected.num() != 0) begin
      $error("%0d sets never sent", expected.num());
      errors++;
    end
    if (nonpositive_expected >= 0 && nonpositive_seen != nonpositive_expected) begin
      $error("%0d reciprocals of pivots <= 0 flagged, expected %0d", nonpositive_seen, nonpositive_expected);
      errors++;
    end
    if (admitted > 1) begin
      $display("admission interval %0d cycles", (last_admission - first_admission) / (admitted - 1));
    end
    $display("%0d sets checked, %0d tones admitted, %0d cycles", received, admitted, cycle_count);
    if (errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'(PERIOD_PS) * 2_000_000);
    $error("watchdog expired");
    $display("ENGINE FAIL: watchdog");
    $finish;
  end

endmodule
