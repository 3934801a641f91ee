// Unit testbench of the output skid
`timescale 1ns/1ps

module ldl_output_skid_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [8:0]   in_tone = '0;
  logic [1:0]   in_perm = '0;
  logic         in_last = 1'b0;
  logic         fac_valid;
  logic         fac_ready = 1'b0;
  logic [255:0] fac_data;
  logic [8:0]   fac_tone;
  logic [1:0]   fac_perm;
  logic         set_taken;
  logic         tone_sent;

  always #0.5 clk = !clk;

  ldl_output_skid dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tone   (in_tone),
    .in_perm   (in_perm),
    .in_last   (in_last),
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

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s at cycle %0d", message, cycle);
  endtask

  // Source: at most two sets in flight or held, as the factor buffer keeps it
  logic [267:0] queue [$];
  int           credit_used = 0;
  int           send_percent = 80;
  int           ready_percent = 60;
  int           sets_in = 0;
  int           sets_out = 0;
  int           lasts_out = 0;
  int           sent_pulses = 0;
  logic         sending = 1'b1;

  // Inputs carry junk while in_valid is low
  always @(negedge clk) begin
    in_valid <= 1'b0;
    in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_tone <= 9'($urandom);
    in_perm <= 2'($urandom);
    in_last <= 1'($urandom);
    if (rst_n && sending && credit_used < 2 && $urandom_range(99, 0) < send_percent) begin
      in_valid <= 1'b1;
      in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_tone <= 9'($urandom);
      in_perm <= 2'($urandom);
      in_last <= 1'($urandom);
      credit_used++;
    end
    fac_ready <= $urandom_range(99, 0) < ready_percent;
  end

  logic [267:0] held;
  logic         was_stalled = 1'b0;
  logic         last_left = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && fac_valid) begin
      fail("fac_valid high in reset");
    end
    if (rst_n && in_valid) begin
      queue.push_back({in_last, in_perm, in_tone, in_data});
      sets_in++;
    end
    if (rst_n && set_taken != (fac_valid && fac_ready)) begin
      fail("set_taken differs from the handshake");
    end
    if (rst_n && fac_valid && was_stalled && {fac_perm, fac_tone, fac_data} !== held[266:0]) begin
      fail("outputs changed while stalled");
    end
    was_stalled <= rst_n && fac_valid && !fac_ready;
    held <= {1'b0, fac_perm, fac_tone, fac_data};
    if (rst_n && tone_sent) begin
      sent_pulses++;
      if (!last_left) begin
        fail("tone_sent without a last set leaving the cycle before");
      end
    end
    last_left <= 1'b0;
    if (rst_n && fac_valid && fac_ready) begin
      if (queue.size() == 0) begin
        fail("set out that never went in");
      end else begin
        if ({fac_perm, fac_tone, fac_data} !== queue[0][266:0]) begin
          fail("set changed or out of order");
        end
        last_left <= queue[0][267];
        lasts_out += int'(queue[0][267]);
        void'(queue.pop_front());
      end
      sets_out++;
      credit_used--;
    end
  end

  int sets_before;

  initial begin
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    repeat (3000) begin
      @(negedge clk);
    end

    // Full rate with two sets in flight
    send_percent = 100;
    ready_percent = 100;
    repeat (10) begin
      @(negedge clk);
    end
    sets_before = sets_out;
    repeat (100) begin
      @(negedge clk);
    end
    if (sets_out - sets_before < 50) begin
      fail($sformatf("only %0d sets in 100 cycles", sets_out - sets_before));
    end

    // Reset in mid-traffic with the detector stalled
    ready_percent = 0;
    repeat (5) begin
      @(negedge clk);
    end
    rst_n <= 1'b0;
    sending = 1'b0;
    @(negedge clk);
    @(negedge clk);
    queue.delete();
    credit_used = 0;
    if (fac_valid) begin
      fail("fac_valid in reset");
    end

    // A set in the first cycle after the reset
    rst_n <= 1'b1;
    sending = 1'b1;
    ready_percent = 60;
    repeat (2000) begin
      @(negedge clk);
    end

    sending = 1'b0;
    ready_percent = 100;
    repeat (10) begin
      @(negedge clk);
    end
    if (queue.size() != 0) begin
      fail($sformatf("%0d sets lost", queue.size()));
    end
    if (sent_pulses != lasts_out) begin
      fail($sformatf("%0d tone_sent pulses for %0d last sets", sent_pulses, lasts_out));
    end

    $display("%0d sets in, %0d out", sets_in, sets_out);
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
