// Unit testbench of the Gram buffer with its two bank macros
`timescale 1ns/1ps

module ldl_gram_buffer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   bank_writable;
  logic         write_valid = 1'b0;
  logic [8:0]   write_tone = '0;
  logic [2:0]   write_streams = '0;
  logic [255:0] write_data = '0;
  logic         gram_ready;
  logic         gram_read = 1'b0;
  logic [255:0] gram_data;
  logic [8:0]   gram_tone;
  logic [2:0]   gram_streams;
  logic         holding;

  always #0.5 clk = !clk;

  ldl_gram_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .bank_writable (bank_writable),
    .write_valid   (write_valid),
    .write_tone    (write_tone),
    .write_streams (write_streams),
    .write_data    (write_data),
    .gram_ready    (gram_ready),
    .gram_read     (gram_read),
    .gram_data     (gram_data),
    .gram_tone     (gram_tone),
    .gram_streams  (gram_streams),
    .holding       (holding)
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

  typedef struct {
    logic [8:0]   tone;
    logic [2:0]   streams;
    logic [255:0] data;
  } gram_set_t;

  gram_set_t written [$];
  int        reads = 0;

  // Writer: tones in order, each only into a bank it owns
  int         write_gap_percent = 50;
  int         packet_streams = 4;
  logic [8:0] next_tone = '0;
  logic       writing = 1'b1;
  logic       stop_at_bank = 1'b0;

  always @(negedge clk) begin
    write_valid <= 1'b0;
    write_tone <= 9'($urandom);
    write_streams <= 3'($urandom);
    write_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (rst_n && writing && !(stop_at_bank && next_tone[5:0] == 6'd0)
        && bank_writable[next_tone[6]] && $urandom_range(99, 0) >= write_gap_percent) begin
      write_valid <= 1'b1;
      write_tone <= next_tone;
      write_streams <= 3'(packet_streams);
      write_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      next_tone = next_tone + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && write_valid) begin
      if (!bank_writable[write_tone[6]]) begin
        fail("write into a bank the writer does not own");
      end
      written.push_back('{write_tone, write_streams, write_data});
    end
  end

  // Engine: reads when a tone is ready and checks it one cycle later
  int   read_percent = 30;
  logic read_pending = 1'b0;

  always @(negedge clk) begin
    gram_read <= 1'b0;
    if (read_pending) begin
      if (written.size() == 0) begin
        fail("tone read that was never written");
      end else if (gram_tone !== written[0].tone || gram_streams !== written[0].streams
                   || gram_data !== written[0].data) begin
        fail($sformatf("read tone %0d streams %0d, expected tone %0d streams %0d%s", gram_tone, gram_streams,
                       written[0].tone, written[0].streams, gram_data !== written[0].data ? ", data differs" : ""));
      end
      if (written.size() != 0) begin
        void'(written.pop_front());
      end
      reads++;
    end
    read_pending = 1'b0;
    if (rst_n && gram_ready && $urandom_range(99, 0) < read_percent) begin
      gram_read <= 1'b1;
      read_pending = 1'b1;
    end
  end

  initial begin
    repeat (3) begin
      @(negedge clk);
    end
    if (bank_writable !== 2'b11 || gram_ready !== 1'b0 || holding !== 1'b0) begin
      fail("wrong state after reset");
    end
    rst_n <= 1'b1;

    // Two packets with the engine slower than the writer
    repeat (4000) begin
      @(negedge clk);
    end
    if (next_tone < 9'd128 && reads < 200) begin
      fail("no progress");
    end

    // Engine stopped: both banks fill and the writer waits
    read_percent = 0;
    repeat (600) begin
      @(negedge clk);
    end
    if (bank_writable !== 2'b00 || !holding) begin
      fail($sformatf("banks not both full with the engine stopped (%b)", bank_writable));
    end

    // Fast engine, writes back to back, other stream counts
    packet_streams = 2;
    read_percent = 100;
    write_gap_percent = 0;
    repeat (3000) begin
      @(negedge clk);
    end

    // Core reset in mid-traffic, with the engine's last read checked first
    read_percent = 0;
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    writing = 1'b0;
    @(negedge clk);
    written.delete();
    next_tone = '0;
    if (bank_writable !== 2'b11 || gram_ready || holding) begin
      fail("state left in reset");
    end

    // A write in the first cycle after the reset
    packet_streams = 1;
    writing = 1'b1;
    write_gap_percent = 30;
    read_percent = 40;
    rst_n <= 1'b1;
    repeat (3000) begin
      @(negedge clk);
    end

    // Drain: stop at a bank boundary and let the engine read everything
    stop_at_bank = 1'b1;
    write_gap_percent = 0;
    read_percent = 100;
    repeat (1000) begin
      @(negedge clk);
    end
    if (written.size() != 0 || holding || bank_writable !== 2'b11) begin
      fail($sformatf("%0d tones left unread, holding %b", written.size(), holding));
    end

    $display("%0d tones read", reads);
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
