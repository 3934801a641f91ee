// Two-entry configuration queue and the fabric half of the pull handshake.
// Firmware pushes {shift, noise} entries, and the core pulls the head into
// held_data with a four-phase request/acknowledge handshake. While the core is
// in reset the queue is empty, pushes are lost and the handshake is aborted.
// After a reset or an abort, ready stays low until request is seen low, so a
// stale request is never served.
module ldl_config_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [26:0] push_data,
  input  logic        enable,
  input  logic        core_in_reset,
  output logic [1:0]  level_next,
  output logic        pulled,
  output logic        push_lost,

  input  logic        request,
  output logic        acknowledge,
  output logic        ready,
  output logic [26:0] held_data
);

  logic request_sync;

  ldl_sync2 u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Queue pointers and level
  logic [1:0] level;
  logic       read_pointer;
  logic       write_pointer;
  logic       push_taken;

  assign pulled = ready & ~acknowledge & request_sync & (level != 2'd0) & enable & ~core_in_reset;
  assign push_taken = push & ~core_in_reset & ((level != 2'd2) | pulled);
  assign push_lost = push & ~push_taken;

  always_comb begin
    level_next = level;
    if (core_in_reset) begin
      level_next = 2'd0;
    end else if (push_taken & ~pulled) begin
      level_next = level + 2'd1;
    end else if (pulled & ~push_taken) begin
      level_next = level - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      level <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      level <= level_next;
      read_pointer <= read_pointer ^ pulled;
      write_pointer <= write_pointer ^ push_taken;
    end
  end

  // Entries
  logic [26:0] entry_zero;
  logic [26:0] entry_one;
  logic        entry_zero_clk;
  logic        entry_one_clk;

  ldl_clock_gate u_entry_zero_gate (
    .clk         (clk),
    .enable      (push_taken & ~write_pointer),
    .scan_enable (scan_en),
    .gated_clk   (entry_zero_clk)
  );

  ldl_clock_gate u_entry_one_gate (
    .clk         (clk),
    .enable      (push_taken & write_pointer),
    .scan_enable (scan_en),
    .gated_clk   (entry_one_clk)
  );

  always_ff @(posedge entry_zero_clk) begin
    entry_zero <= push_data;
  end

  always_ff @(posedge entry_one_clk) begin
    entry_one <= push_data;
  end

  // Held data for the core
  // It has no reset and changes only on a pull, so a fabric reset never
  // disturbs an entry that the core may be sampling.
  logic held_clk;

  ldl_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (pulled),
    .scan_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= read_pointer ? entry_one : entry_zero;
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      acknowledge <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        acknowledge <= pulled;
      end
      if (!ready) begin
        ready <= ~request_sync;
      end
    end
  end

endmodule
