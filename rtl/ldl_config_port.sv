// Core half of the configuration pull handshake.
// The accumulator holds cfg_request high from a packet's first beat until it
// sees the cfg_valid pulse. We raise request only while the fabric side is
// ready and acknowledge is low, and take the held entry on the first cycle in
// which the synchronized acknowledge is high. If the fabric drops ready before
// acknowledging (its own reset, or a core reset that it has seen), the request
// is withdrawn and raised again once ready returns.
module ldl_config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_request,
  output logic        cfg_valid,
  output logic [23:0] cfg_noise,
  output logic [2:0]  cfg_shift,
  input  logic        config_enable,
  output logic        core_enable,

  output logic        request,
  input  logic        acknowledge,
  input  logic        ready,
  input  logic [26:0] held_data
);

  logic acknowledge_sync;
  logic ready_sync;

  ldl_sync2 u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ldl_sync2 u_ready_sync (
    .clk      (clk),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  // Handshake state
  // Both request and releasing low is idle. request crosses to the fabric, so
  // it is a flop of its own. The reset state waits for ready to fall, which
  // shows that the fabric has seen the reset and dropped any acknowledge from
  // before it, and then for acknowledge to fall.
  logic releasing;
  logic aborted;
  logic capture;

  assign capture = request & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
      aborted <= 1'b1;
    end else if (aborted) begin
      aborted <= ready_sync;
      releasing <= ~ready_sync;
    end else if (request) begin
      request <= ~acknowledge_sync & ready_sync;
      releasing <= acknowledge_sync;
    end else if (releasing) begin
      releasing <= acknowledge_sync;
    end else begin
      request <= cfg_request & ready_sync & ~acknowledge_sync;
    end
  end

  // Entry capture
  // held_data is stable from the fabric edge that raised acknowledge until
  // the next pull, which cannot start before this request has fallen.
  logic capture_clk;

  ldl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_noise <= held_data[23:0];
    cfg_shift <= held_data[26:24];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= capture;
    end
  end

  // Enable for new packets
  // The fabric side also checks CONTROL.enable before a pull, so a pull never
  // follows a write that clears it. This copy only keeps the accumulator
  // from asking while pulls are off.
  ldl_sync2 u_enable_sync (
    .clk      (clk),
    .data_in  (config_enable),
    .data_out (core_enable)
  );

endmodule
