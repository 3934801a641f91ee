// Unit testbench of the factor buffer, its eight macros and the output skid
`timescale 1ns/1ps

module ldl_factor_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tone_admit = 1'b0;
  logic         factor_room;
  logic         set_valid = 1'b0;
  logic [8:0]   set_tone = '0;
  logic [1:0]   set_index = '0;
  logic [255:0] set_data = '0;
  logic         tone_done = 1'b0;
  logic         read_valid;
  logic [255:0] read_data;
  logic [8:0]   read_tone;
  logic [1:0]   read_perm;
  logic         read_last;
  logic         set_taken;
  logic         tone_sent;
  logic         holding;
  logic         fac_valid;
  logic         fac_ready = 1'b0;
  logic [255:0] fac_data;
  logic [8:0]   fac_tone;
  logic [1:0]   fac_perm;

  always #0.5 clk = !clk;

  ldl_factor_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tone_admit  (tone_admit),
    .factor_room (factor_room),
    .set_valid   (set_valid),
    .set_tone    (set_tone),
    .set_index   (set_index),
    .set_data    (set_data),
    .tone_done   (tone_done),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_tone   (read_tone),
    .read_perm   (read_perm),
    .read_last   (read_last),
    .set_taken   (set_taken),
    .tone_sent   (tone_sent),
    .holding     (holding)
  );

  ldl_output_skid skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n (rst_n),
    .scan_en   (1'b0),
    .in_valid  (read_valid),
    .in_data   (read_data),
    .in_tone   (read_tone),
    .in_perm   (read_perm),
    .in_last   (read_last),
    .fac_valid (fac_valid),
    .fac_ready (fac_ready),
    .fac_data  (fac_data),
    .fac_tone  (fac_tone),
    .fac_perm  (fac_perm),
    .set_taken (set_taken),
    .tone_sent (tone_sent)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s at cycle %0d", message, cycle);
  endtask

  // Set indices that exist for each stream count
  function automatic int set_index_of(input int streams, input int position);
    int indices [4][4] = '{'{0, 0, 0, 0}, '{0, 3, 0, 0}, '{0, 2, 3, 0}, '{0, 1, 2, 3}};
    return indices[streams - 1][position];
  endfunction

  typedef struct {
    logic [8:0]   tone;
    logic [1:0]   index;
    logic [1:0]   perm;
    logic         last;
    logic [255:0] data;
  } factor_set_t;

  // Engine: admits tones while there is room, then writes their sets in
  // index order, with tones interleaved and finishing out of order
  factor_set_t expected [$];
  factor_set_t unwritten [$];
  int          admit_percent = 50;
  int          write_percent = 60;
  int          admitted = 0;
  int          sent = 0;
  int          sets_out = 0;
  logic [8:0]  next_tone = '0;
  logic        engine_on = 1'b1;

  task automatic admit_tone();
    int          streams;
    factor_set_t entry;
    streams = $urandom_range(4, 1);
    for (int position = 0; position < streams; position++) begin
      entry.tone = next_tone;
      entry.index = 2'(set_index_of(streams, position));
      entry.perm = 2'(streams - 1 - position);
      entry.last = position == streams - 1;
      entry.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      expected.push_back(entry);
      unwritten.push_back(entry);
    end
    next_tone = next_tone + 9'd1;
  endtask

  always @(negedge clk) begin
    if (engine_on) begin
      tone_admit <= 1'b0;
      set_valid <= 1'b0;
      tone_done <= 1'b0;
      set_tone <= 9'($urandom);
      set_index <= 2'($urandom);
      set_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if (rst_n && engine_on) begin
      if (factor_room && $urandom_range(99, 0) < admit_percent) begin
        tone_admit <= 1'b1;
        admit_tone();
      end
      if (unwritten.size() != 0 && $urandom_range(99, 0) < write_percent) begin
        // the oldest tone's next set, or now and then the next tone's
        int pick;
        pick = 0;
        if ($urandom_range(3, 0) == 0) begin
          for (int k = 1; k < unwritten.size(); k++) begin
            if (unwritten[k].tone != unwritten[0].tone) begin
              pick = k;
              break;
            end
          end
        end
        set_valid <= 1'b1;
        set_tone <= unwritten[pick].tone;
        set_index <= unwritten[pick].index;
        set_data <= unwritten[pick].data;
        tone_done <= unwritten[pick].last;
        unwritten.delete(pick);
      end
    end
  end

  // Detector
  int ready_percent = 70;

  always @(negedge clk) begin
    fac_ready <= $urandom_range(99, 0) < ready_percent;
  end

  factor_set_t held;
  logic        was_stalled = 1'b0;
  int          in_buffer = 0;
  int          most_in_buffer = 0;

  always @(posedge clk) begin
    if (!rst_n && fac_valid) begin
      fail("fac_valid high in reset");
    end
    if (rst_n && tone_admit) begin
      admitted++;
      in_buffer++;
      if (in_buffer > most_in_buffer) begin
        most_in_buffer = in_buffer;
      end
      if (in_buffer > 64) begin
        fail("more than 64 tones admitted and not sent");
      end
    end
    if (rst_n && tone_sent) begin
      sent++;
      in_buffer--;
    end
    if (rst_n && fac_valid && was_stalled) begin
      if (fac_data !== held.data || fac_tone !== held.tone || fac_perm !== held.perm) begin
        fail("fac outputs changed while stalled");
      end
    end
    was_stalled <= rst_n && fac_valid && !fac_ready;
    held <= '{fac_tone, 2'd0, fac_perm, 1'b0, fac_data};
    if (rst_n && fac_valid && fac_ready) begin
      if (expected.size() == 0) begin
        fail("set sent that was never written");
      end else begin
        if (fac_tone !== expected[0].tone || fac_perm !== expected[0].perm || fac_data !== expected[0].data) begin
          fail($sformatf("sent tone %0d perm %0d, expected tone %0d set %0d perm %0d%s", fac_tone, fac_perm,
                         expected[0].tone, expected[0].index, expected[0].perm,
                         fac_data !== expected[0].data ? ", data differs" : ""));
        end
        void'(expected.pop_front());
      end
      sets_out++;
    end
  end

  int sets_before;

  initial begin
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;

    // Random traffic
    repeat (4000) begin
      @(negedge clk);
    end

    // Detector stopped: the buffer fills to 64 tones and room falls
    ready_percent = 0;
    admit_percent = 100;
    repeat (800) begin
      @(negedge clk);
    end
    if (factor_room || in_buffer != 64 || !holding) begin
      fail($sformatf("room %b with %0d tones held", factor_room, in_buffer));
    end

    // Detector always ready: sets leave back to back
    ready_percent = 100;
    admit_percent = 0;
    repeat (300) begin
      @(negedge clk);
    end
    sets_before = sets_out;
    admit_percent = 100;
    write_percent = 100;
    repeat (400) begin
      @(negedge clk);
    end
    $display("%0d sets in 400 cycles with the detector always ready", sets_out - sets_before);
    if (sets_out - sets_before < 150) begin
      fail("output rate too low");
    end

    // Core reset in mid-traffic, detector stalling now and then
    ready_percent = 50;
    admit_percent = 50;
    write_percent = 60;
    repeat (500) begin
      @(negedge clk);
    end
    rst_n <= 1'b0;
    @(negedge clk);
    engine_on = 1'b0;
    @(negedge clk);
    expected.delete();
    unwritten.delete();
    next_tone = '0;
    in_buffer = 0;
    if (fac_valid || !factor_room || holding) begin
      fail("state left in reset");
    end

    // Admission in the first cycle after the reset
    rst_n <= 1'b1;
    tone_admit <= 1'b1;
    admit_tone();
    @(negedge clk);
    tone_admit <= 1'b0;
    engine_on = 1'b1;
    admit_percent = 40;
    repeat (3000) begin
      @(negedge clk);
    end

    // Drain
    admit_percent = 0;
    write_percent = 100;
    ready_percent = 100;
    repeat (400) begin
      @(negedge clk);
    end
    if (expected.size() != 0 || in_buffer != 0 || holding || !factor_room) begin
      fail($sformatf("%0d sets never sent, %0d tones held", expected.size(), in_buffer));
    end

    $display("%0d tones admitted, %0d sent, %0d sets, at most %0d tones held", admitted, sent, sets_out, most_in_buffer);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
