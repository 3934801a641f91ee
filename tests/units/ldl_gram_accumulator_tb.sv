// Unit testbench of the Gram accumulator
`timescale 1ns/1ps

module ldl_gram_accumulator_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b1;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [95:0]  beat_data = '0;
  logic [8:0]   beat_tone = '0;
  logic [1:0]   beat_antenna = '0;
  logic [2:0]   beat_streams = '0;
  logic         cfg_request;
  logic         cfg_valid = 1'b0;
  logic [23:0]  cfg_noise = '0;
  logic [2:0]   cfg_shift = '0;
  logic [1:0]   bank_writable = 2'b11;
  logic         gram_write;
  logic [8:0]   gram_write_tone;
  logic [2:0]   gram_write_streams;
  logic [255:0] gram_write_data;
  logic         waiting_config;
  logic         packet_active;
  logic         sequence_error;

  always #0.5 clk = !clk;

  ldl_gram_accumulator dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_tone          (beat_tone),
    .beat_antenna       (beat_antenna),
    .beat_streams       (beat_streams),
    .cfg_request        (cfg_request),
    .cfg_valid          (cfg_valid),
    .cfg_noise          (cfg_noise),
    .cfg_shift          (cfg_shift),
    .bank_writable      (bank_writable),
    .gram_write         (gram_write),
    .gram_write_tone    (gram_write_tone),
    .gram_write_streams (gram_write_streams),
    .gram_write_data    (gram_write_data),
    .waiting_config     (waiting_config),
    .packet_active      (packet_active),
    .sequence_error     (sequence_error)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s at cycle %0d", message, cycle);
  endtask

  // Expected Gram sets, in write order
  typedef struct {
    logic [8:0]   tone;
    logic [2:0]   streams;
    logic [255:0] data;
  } gram_set_t;

  gram_set_t expected_sets [$];
  int        sets_seen = 0;
  int        errors_expected = 0;
  int        errors_seen = 0;

  function automatic logic [15:0] reference_word(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    if (quotient < -32768) begin
      quotient = -32768;
    end
    return quotient[15:0];
  endfunction

  // Configuration port: answers each request after a delay
  typedef struct {
    logic [23:0] noise;
    logic [2:0]  shift;
  } config_entry_t;

  config_entry_t config_queue [$];
  int            config_delay = 3;
  int            pulls = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && cfg_request && !cfg_valid && config_queue.size() != 0) begin
        repeat (config_delay) begin
          @(negedge clk);
          if (rst_n && !cfg_request) begin
            fail("cfg_request fell before cfg_valid");
          end
        end
        if (rst_n && cfg_request) begin
          cfg_valid <= 1'b1;
          cfg_noise <= config_queue[0].noise;
          cfg_shift <= config_queue[0].shift;
          void'(config_queue.pop_front());
          pulls++;
          @(negedge clk);
          cfg_valid <= 1'b0;
          cfg_noise <= 'x;
          cfg_shift <= 'x;
          if (rst_n && cfg_request) begin
            fail("cfg_request still high after cfg_valid");
          end
        end
      end
    end
  end

  // Gram buffer stand-in. A bank leaves at its last write and comes back
  // later. The flags change where the buffer's flops would, one cycle after
  // the write.
  int         return_low = 5;
  int         return_high = 100;
  longint     return_at [2] = '{0, 0};
  logic [1:0] leaving = 2'b00;
  logic [8:0] current_tone = '0;
  logic [1:0] writable_at_start = 2'b11;

  always @(negedge clk) begin
    if (!rst_n) begin
      bank_writable <= 2'b11;
      leaving = 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (leaving[b]) begin
          bank_writable[b] <= 1'b0;
          leaving[b] = 1'b0;
          return_at[b] = cycle + $urandom_range(return_high, return_low);
        end else if (!bank_writable[b] && cycle >= return_at[b]) begin
          bank_writable[b] <= 1'b1;
        end
      end
      if (gram_write && gram_write_tone[5:0] == 6'd63) begin
        leaving[gram_write_tone[6]] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    writable_at_start <= bank_writable;
    if (rst_n && gram_write && !bank_writable[gram_write_tone[6]]) begin
      fail($sformatf("tone %0d written to a bank the accumulator does not own", gram_write_tone));
    end
    if (rst_n && beat_valid && beat_ready && !writable_at_start[current_tone[6]]) begin
      fail($sformatf("a beat of tone %0d started while its bank was away", current_tone));
    end
  end

  // Write monitor
  always @(posedge clk) begin
    if (rst_n && gram_write) begin
      if (expected_sets.size() == 0) begin
        fail($sformatf("unexpected write of tone %0d", gram_write_tone));
      end else begin
        if (gram_write_tone !== expected_sets[0].tone
            || gram_write_streams !== expected_sets[0].streams
            || gram_write_data !== expected_sets[0].data) begin
          fail($sformatf("tone %0d: got tone %0d streams %0d data %h, expected streams %0d data %h",
                         expected_sets[0].tone, gram_write_tone, gram_write_streams, gram_write_data,
                         expected_sets[0].streams, expected_sets[0].data));
        end
        void'(expected_sets.pop_front());
        sets_seen++;
      end
    end
    if (rst_n && sequence_error) begin
      errors_seen++;
    end
  end

  // Beats are taken every other cycle at most, and only into an owned bank
  longint last_transfer = -10;

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready) begin
      if (cycle - last_transfer < 2) begin
        fail("two beats taken within two cycles");
      end
      last_transfer <= cycle;
    end
  end

  // Beat source
  int gap_percent = 20;

  function automatic logic [11:0] sample(input int mode);
    int pick;
    case (mode)
      0: return 12'($urandom);
      1: begin
        pick = $urandom_range(5, 0);
        case (pick)
          0: return 12'h800;
          1: return 12'h7ff;
          2: return 12'h801;
          3: return 12'h000;
          4: return 12'h001;
          default: return 12'hfff;
        endcase
      end
      default: return 12'h800;
    endcase
  endfunction

  task automatic present_beat(input logic [95:0] data, input logic [8:0] tone,
                              input logic [1:0] antenna, input logic [2:0] streams);
    beat_valid <= 1'b1;
    beat_data <= data;
    beat_tone <= tone;
    beat_antenna <= antenna;
    beat_streams <= streams;
    do begin
      @(negedge clk);
    end while (!beat_ready);
    @(negedge clk);
    beat_valid <= 1'b0;
    beat_data <= 'x;
    beat_tone <= 'x;
    beat_antenna <= 'x;
    beat_streams <= 'x;
    while ($urandom_range(99, 0) < gap_percent) begin
      @(negedge clk);
    end
  endtask

  // One packet. Beats listed in broken_beats carry a wrong tone, antenna or
  // stream count. The packet stops early after stop_after beats.
  task automatic run_packet(input int first_streams, input int later_streams,
                            input logic [23:0] noise, input logic [2:0] shift,
                            input int mode, input int broken_count, input int stop_after);
    int           streams;
    longint       sums [16];
    logic [95:0]  data;
    logic [11:0]  value_i [4];
    logic [11:0]  value_q [4];
    logic [255:0] word;
    int           field;
    int           beat;
    int           broken [int];
    logic [8:0]   tone_field;
    logic [1:0]   antenna_field;
    logic [2:0]   streams_field;
    longint       re;
    longint       im;
    int           pairs [6][2] = '{'{1, 0}, '{2, 0}, '{2, 1}, '{3, 0}, '{3, 1}, '{3, 2}};

    streams = (first_streams == 0 || first_streams > 4) ? 4 : first_streams;
    config_queue.push_back('{noise, shift});
    for (int k = 0; k < broken_count; k++) begin
      broken[$urandom_range(2047, 1)] = $urandom_range(2, 0);
    end

    beat = 0;
    for (int tone = 0; tone < 512; tone++) begin
      for (int k = 0; k < 16; k++) begin
        sums[k] = 0;
      end
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (beat == stop_after) begin
          return;
        end
        for (int s = 0; s < 4; s++) begin
          value_i[s] = sample(mode);
          value_q[s] = sample(mode);
          if (mode == 2 && s == 1) begin
            value_i[s] = 12'h7ff;
            value_q[s] = 12'h7ff;
          end
          data[24*s +: 12] = value_i[s];
          data[24*s+12 +: 12] = value_q[s];
          if (s >= streams) begin
            value_i[s] = '0;
            value_q[s] = '0;
          end
        end
        for (int k = 0; k < 4; k++) begin
          sums[k] += longint'($signed(value_i[k])) * $signed(value_i[k])
                   + longint'($signed(value_q[k])) * $signed(value_q[k]);
        end
        for (int p = 0; p < 6; p++) begin
          re = longint'($signed(value_i[pairs[p][0]])) * $signed(value_i[pairs[p][1]])
             + longint'($signed(value_q[pairs[p][0]])) * $signed(value_q[pairs[p][1]]);
          im = longint'($signed(value_i[pairs[p][0]])) * $signed(value_q[pairs[p][1]])
             - longint'($signed(value_q[pairs[p][0]])) * $signed(value_i[pairs[p][1]]);
          sums[4 + 2*p] += re;
          sums[5 + 2*p] += im;
        end

        tone_field = 9'(tone);
        antenna_field = 2'(antenna);
        streams_field = beat == 0 ? 3'(first_streams) : 3'(later_streams);
        if (broken.exists(beat)) begin
          case (broken[beat])
            0: tone_field = tone_field + 9'd1;
            1: antenna_field = antenna_field ^ 2'd2;
            default: streams_field = streams_field + 3'd1;
          endcase
        end
        if (streams_field != 3'(streams)) begin
          errors_expected++;
        end else if (tone_field != 9'(tone) || antenna_field != 2'(antenna)) begin
          errors_expected++;
        end

        if (antenna == 3) begin
          for (int k = 0; k < 4; k++) begin
            sums[k] += longint'(noise);
          end
          for (int k = 0; k < 16; k++) begin
            word[16*k +: 16] = reference_word(sums[k], 4 + int'(shift));
          end
          expected_sets.push_back('{9'(tone), 3'(streams), word});
        end
        current_tone = 9'(tone);
        present_beat(data, tone_field, antenna_field, streams_field);
        beat++;
      end
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (expected_sets.size() != 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    repeat (4) begin
      @(negedge clk);
    end
    if (expected_sets.size() != 0) begin
      fail($sformatf("%0d Gram sets never written", expected_sets.size()));
    end
    if (errors_seen != errors_expected) begin
      fail($sformatf("sequence_error pulsed %0d times, expected %0d", errors_seen, errors_expected));
    end
    if (packet_active) begin
      fail("packet_active still high after the last write");
    end
  endtask

  // packet_active from the first beat started to the last write
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready && !packet_active) begin
      fail("packet_active low while a beat is taken");
    end
  end

  longint packet_start;

  initial begin
    repeat (4) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;

    // Random data, four streams, sustained rate
    gap_percent = 0;
    packet_start = cycle;
    run_packet(4, 4, 24'($urandom), 3'd3, 0, 0, -1);
    wait_drained();
    $display("packet 0: %0d cycles for 2048 beats", cycle - packet_start);
    if (cycle - packet_start > 4096 + 40) begin
      fail("sustained rate below one beat every two cycles");
    end

    // Full scale with the largest noise term, shift 0, saturating both ways
    gap_percent = 20;
    run_packet(4, 4, 24'hffffff, 3'd0, 2, 0, -1);
    wait_drained();

    // Three streams, extremes, shift 7, with rule breaks
    run_packet(3, 3, 24'($urandom), 3'd7, 1, 25, -1);
    wait_drained();

    // First beat held while enable is low, then the entry comes late
    enable <= 1'b0;
    config_delay = 12;
    fork
      run_packet(2, 2, 24'd0, 3'd5, 0, 0, -1);
      begin
        repeat (40) begin
          @(negedge clk);
          if (cfg_request || beat_ready) begin
            fail("first beat moved while enable was low");
          end
        end
        if (!waiting_config) begin
          fail("waiting_config low while the first beat waits");
        end
        enable <= 1'b1;
        @(negedge clk);
        @(negedge clk);
        if (!cfg_request) begin
          fail("no configuration request after enable rose");
        end
        // enable falls while the request is open, so the beat waits for it again
        enable <= 1'b0;
        repeat (20) begin
          @(negedge clk);
          if (beat_ready) begin
            fail("first beat started while enable was low");
          end
        end
        if (!waiting_config) begin
          fail("waiting_config low while enable is low");
        end
        enable <= 1'b1;
        repeat (200) begin
          @(negedge clk);
        end
        // enable low inside a packet does not stop it
        enable <= 1'b0;
        repeat (50) begin
          @(negedge clk);
        end
        enable <= 1'b1;
      end
    join
    config_delay = 3;
    wait_drained();

    // Illegal stream count on the first beat counts as four
    run_packet(0, 4, 24'($urandom), 3'd1, 0, 0, -1);
    wait_drained();

    // One stream, stopped by a core reset in mid-packet
    run_packet(1, 1, 24'($urandom), 3'd2, 1, 0, 900);
    beat_valid <= 1'b1;
    beat_data <= '1;
    beat_tone <= 9'd225;
    beat_antenna <= 2'd0;
    beat_streams <= 3'd1;
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    repeat (3) begin
      @(negedge clk);
      if (gram_write || cfg_request || packet_active || beat_ready || waiting_config) begin
        fail("state left in reset");
      end
    end
    beat_valid <= 1'b0;
    expected_sets.delete();
    config_queue.delete();
    errors_expected = 0;
    errors_seen = 0;
    sets_seen = 0;
    rst_n <= 1'b1;

    // First beat in the first cycle after the reset, and banks that come back late
    config_delay = 0;
    return_low = 600;
    return_high = 1200;
    run_packet(4, 4, 24'($urandom), 3'd4, 0, 0, -1);
    wait_drained();

    if (errors == 0 && pulls == 7) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d pulls", errors, pulls);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
