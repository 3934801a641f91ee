// Unit testbench of the input skid
`timescale 1ns/1ps

module ldl_input_skid_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [95:0] est_data = '0;
  logic [8:0]  est_tone = '0;
  logic [1:0]  est_antenna = '0;
  logic [2:0]  est_streams = '0;
  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [95:0] beat_data;
  logic [8:0]  beat_tone;
  logic [1:0]  beat_antenna;
  logic [2:0]  beat_streams;

  always #0.5 clk = !clk;

  ldl_input_skid dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (1'b0),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_data     (est_data),
    .est_tone     (est_tone),
    .est_antenna  (est_antenna),
    .est_streams  (est_streams),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_tone    (beat_tone),
    .beat_antenna (beat_antenna),
    .beat_streams (beat_streams)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s at cycle %0d", message, cycle);
  endtask

  // Every beat taken at the port must come out once, in order
  logic [109:0] in_flight [$];
  int           sent = 0;
  int           received = 0;
  int           valid_percent = 70;
  int           ready_percent = 70;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && est_ready) begin
      fail("est_ready high in reset");
    end
    if (est_valid && est_ready) begin
      in_flight.push_back({est_streams, est_antenna, est_tone, est_data});
      sent++;
    end
    if (rst_n && beat_valid && beat_ready) begin
      if (in_flight.size() == 0) begin
        fail("beat out that never went in");
      end else begin
        if ({beat_streams, beat_antenna, beat_tone, beat_data} !== in_flight[0]) begin
          fail("beat changed or out of order");
        end
        void'(in_flight.pop_front());
        received++;
      end
    end
  end

  // Sources change at the falling edge, after a beat was taken at the rising one
  logic taken = 1'b0;
  logic driving = 1'b1;

  always @(posedge clk) begin
    taken <= est_valid && est_ready;
  end

  always @(negedge clk) begin
    if (driving && (!est_valid || taken)) begin
      if ($urandom_range(99, 0) < valid_percent) begin
        est_valid <= 1'b1;
        est_data <= {$urandom, $urandom, $urandom};
        est_tone <= 9'($urandom);
        est_antenna <= 2'($urandom);
        est_streams <= 3'($urandom);
      end else begin
        est_valid <= 1'b0;
        est_data <= {$urandom, $urandom, $urandom};
        est_tone <= 9'($urandom);
      end
    end
    beat_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // A held beat must not change while it waits
  logic [109:0] held;
  logic         holding = 1'b0;

  always @(posedge clk) begin
    if (rst_n && beat_valid && !beat_ready) begin
      if (holding && {beat_streams, beat_antenna, beat_tone, beat_data} !== held) begin
        fail("output beat changed while held");
      end
      held <= {beat_streams, beat_antenna, beat_tone, beat_data};
      holding <= 1'b1;
    end else begin
      holding <= 1'b0;
    end
  end

  int full_rate_beats;

  initial begin
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;

    // Random traffic on both sides
    repeat (3000) begin
      @(negedge clk);
    end

    // Full rate both ways: one beat a cycle
    valid_percent = 100;
    ready_percent = 100;
    repeat (20) begin
      @(negedge clk);
    end
    full_rate_beats = received;
    repeat (100) begin
      @(negedge clk);
    end
    if (received - full_rate_beats < 99) begin
      fail($sformatf("only %0d beats in 100 cycles at full rate", received - full_rate_beats));
    end

    // Output stalled: the skid fills and est_ready falls after two beats
    ready_percent = 0;
    repeat (10) begin
      @(negedge clk);
    end
    if (est_ready || in_flight.size() != 2) begin
      fail($sformatf("skid holds %0d beats with est_ready %b", in_flight.size(), est_ready));
    end

    // Reset in mid-traffic while a beat is offered and both entries are full
    ready_percent = 60;
    driving = 1'b0;
    est_valid <= 1'b1;
    rst_n <= 1'b0;
    @(negedge clk);
    in_flight.delete();
    repeat (3) begin
      @(negedge clk);
      if (beat_valid || est_ready) begin
        fail("skid not empty in reset");
      end
    end

    // est_ready rises on the first edge after the reset ends, so a beat
    // offered in the first cycle is taken on the second edge
    rst_n <= 1'b1;
    est_data <= '1;
    @(posedge clk);
    if (est_ready) begin
      fail("est_ready high before the first edge after reset");
    end
    @(negedge clk);
    if (!est_ready) begin
      fail("est_ready low after the first edge after reset");
    end
    driving = 1'b1;
    valid_percent = 70;
    repeat (2000) begin
      @(negedge clk);
    end

    // Drain
    valid_percent = 0;
    ready_percent = 100;
    repeat (10) begin
      @(negedge clk);
    end
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d beats lost", in_flight.size()));
    end

    $display("%0d beats in, %0d out", sent, received);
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
