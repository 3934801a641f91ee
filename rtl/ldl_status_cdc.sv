// Status crossing from the core to the fabric domain, and the event counters.
// Levels pass through two-flop synchronizers. Events collect in the core
// domain (pivot and sequence flags as stickies, sent tones as a count) and
// cross as one held batch with a four-phase request/acknowledge handshake, so
// that a reset of either side can abort a transfer but never invents an event.
// The handshake has the same ready rule as the configuration pull: after a
// reset or an abort the fabric serves again only once request has been low.
module ldl_status_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        waiting_config,
  input  logic        pivot_nonpositive,
  input  logic        sequence_error,
  input  logic        tone_sent,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        core_reset_fabric_n,
  input  logic        config_pulled,
  output logic        waiting_config_sync,
  output logic        core_busy_sync,
  output logic        core_in_reset,
  output logic        pivot_event,
  output logic        sequence_event,
  output logic [31:0] packets_next,
  output logic [31:0] tones_next
);

  // Core side levels
  logic busy_flop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_flop <= 1'b0;
    end else begin
      busy_flop <= core_busy;
    end
  end

  // Core side handshake
  // The reset state waits for ready to fall, which shows that the fabric has
  // seen the reset and dropped any acknowledge from before it.
  logic acknowledge;
  logic ready;
  logic acknowledge_sync;
  logic ready_sync;
  logic request;
  logic releasing;
  logic aborted;
  logic batch_due;
  logic batch_start;
  logic pivot_pending;
  logic sequence_pending;
  logic [7:0] tones_pending;

  ldl_sync2 u_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ldl_sync2 u_ready_sync (
    .clk      (core_clk),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  assign batch_due = pivot_pending | sequence_pending | (tones_pending != 8'd0);
  assign batch_start = ~request & ~releasing & ~aborted & batch_due & ready_sync & ~acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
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
      request <= batch_start;
    end
  end

  // Core side event collection
  // Events are dropped while the fabric side is not ready, which covers a
  // fabric reset, so TONES restarts with the tones sent after the release.
  // At most 64 tones wait in the factor buffer, and one batch takes a few
  // fabric cycles, so the tone count never comes near its limit of 255.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ready_sync) begin
      pivot_pending <= 1'b0;
      sequence_pending <= 1'b0;
      tones_pending <= 8'd0;
    end else begin
      pivot_pending <= (pivot_pending & ~batch_start) | pivot_nonpositive;
      sequence_pending <= (sequence_pending & ~batch_start) | sequence_error;
      if (batch_start) begin
        tones_pending <= {7'd0, tone_sent};
      end else if (tone_sent & (tones_pending != 8'hFF)) begin
        tones_pending <= tones_pending + 8'd1;
      end
    end
  end

  // Held batch
  logic        batch_pivot;
  logic        batch_sequence;
  logic [7:0]  batch_tones;
  logic        batch_clk;

  ldl_clock_gate u_batch_gate (
    .clk         (core_clk),
    .enable      (batch_start),
    .scan_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch_pivot <= pivot_pending;
    batch_sequence <= sequence_pending;
    batch_tones <= tones_pending;
  end

  // Level synchronizers
  logic core_reset_sync_n;

  ldl_sync2 u_waiting_sync (
    .clk      (fabric_clk),
    .data_in  (waiting_config),
    .data_out (waiting_config_sync)
  );

  ldl_sync2 u_busy_sync (
    .clk      (fabric_clk),
    .data_in  (busy_flop),
    .data_out (core_busy_sync)
  );

  ldl_sync2 u_core_reset_sync (
    .clk      (fabric_clk),
    .data_in  (core_reset_fabric_n),
    .data_out (core_reset_sync_n)
  );

  assign core_in_reset = ~core_reset_sync_n;

  // Fabric side handshake
  logic request_sync;
  logic batch_take;

  ldl_sync2 u_request_sync (
    .clk      (fabric_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign batch_take = ready & ~acknowledge & request_sync & ~core_in_reset;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || core_in_reset) begin
      acknowledge <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        acknowledge <= batch_take;
      end
      if (!ready) begin
        ready <= ~request_sync;
      end
    end
  end

  // The batch is stable from the core edge that raised request until the
  // acknowledge has come back, so batch_take qualifies it here.
  assign pivot_event = batch_take & batch_pivot;
  assign sequence_event = batch_take & batch_sequence;

  // Counters
  logic [31:0] packets;
  logic [31:0] tones;
  logic        packets_clk;
  logic        tones_clk;

  assign packets_next = config_pulled ? packets + 32'd1 : packets;
  assign tones_next = batch_take ? tones + {24'd0, batch_tones} : tones;

  ldl_clock_gate u_packets_gate (
    .clk         (fabric_clk),
    .enable      (config_pulled | ~fabric_rst_n),
    .scan_enable (scan_en),
    .gated_clk   (packets_clk)
  );

  ldl_clock_gate u_tones_gate (
    .clk         (fabric_clk),
    .enable      (batch_take | ~fabric_rst_n),
    .scan_enable (scan_en),
    .gated_clk   (tones_clk)
  );

  always_ff @(posedge packets_clk) begin
    if (!fabric_rst_n) begin
      packets <= 32'd0;
    end else begin
      packets <= packets_next;
    end
  end

  always_ff @(posedge tones_clk) begin
    if (!fabric_rst_n) begin
      tones <= 32'd0;
    end else begin
      tones <= tones_next;
    end
  end

endmodule
