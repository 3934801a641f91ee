// The update engine runs the LDL factor and the pivot swaps of one tone per
// frame. A frame is the schedule's period, and at its end a waiting Gram tone
// is admitted when the factor buffer has room. Each tone then passes through
// the ages of the context file, one age per frame, while the lanes and the
// reciprocal unit run the operations that a generated modulo schedule gives
// for every frame cycle. Fewer than four streams run the same schedule with
// some operations suppressed, and the sets leave in the order in which they
// are completed.
module ldl_engine
  import ldl_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gram_ready,
  input  logic         factor_room,
  output logic         gram_read,
  input  logic [255:0] gram_data,
  input  logic [8:0]   gram_tone,
  input  logic [2:0]   gram_streams,

  output logic         set_valid,
  output logic [8:0]   set_tone,
  output logic [1:0]   set_index,
  output logic [1:0]   set_perm,
  output logic         set_last,
  output logic [255:0] set_data,
  output logic         tone_done,
  output logic         pivot_nonpositive,
  output logic         busy
);

  localparam int PERIOD = frame_period(LANES);
  localparam int AGES = tone_ages(LANES);

  // frame cycle, one-hot
  logic [PERIOD-1:0]     ring;
  logic [MAX_PERIOD-1:0] cycle;
  logic [MAX_PERIOD-1:0] next_cycle;
  logic                  frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring <= PERIOD'(1);
    end else begin
      ring <= {ring[PERIOD-2:0], ring[PERIOD-1]};
    end
  end

  assign cycle = MAX_PERIOD'(ring);
  assign next_cycle = MAX_PERIOD'({ring[PERIOD-2:0], ring[PERIOD-1]});
  assign frame_end = ring[PERIOD - 1];

  // admission
  logic admit;

  assign admit = frame_end && gram_ready && factor_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_read <= 1'b0;
    end else begin
      gram_read <= admit;
    end
  end

  // tones in flight, by age
  logic [AGES-1:0]     age_valid;
  logic [MAX_AGES-1:0] tone_valid;
  logic [8:0]          tone_number [MAX_AGES];
  logic [2:0]          tone_streams [MAX_AGES];
  logic [2:0]          gram_count;

  // stream count as a thermometer, bit k set for more than k + 1 streams
  assign gram_count = {gram_streams >= 3'd4, gram_streams >= 3'd3, gram_streams >= 3'd2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid <= '0;
    end else if (frame_end) begin
      age_valid <= {age_valid[AGES-2:0], admit};
    end
  end

  assign tone_valid = MAX_AGES'(age_valid);

  for (genvar a = 0; a < MAX_AGES; a++) begin : g_age
    if (a < AGES) begin : g_used
      logic enable;
      logic age_clk;

      if (a == 0) begin : g_first
        assign enable = cycle[1] && tone_valid[0] || !rst_n;
      end else begin : g_next
        assign enable = frame_end && tone_valid[a - 1];
      end

      ldl_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_en),
        .gated_clk   (age_clk)
      );

      // The first reciprocal of a tone has its controls formed before the stream
      // count arrives, and reads the count of the tone before. It runs for every
      // count, but the count must not be unknown after a reset.
      if (a == 0) begin : g_load
        always_ff @(posedge age_clk) begin
          tone_number[a] <= gram_tone;
          if (!rst_n) begin
            tone_streams[a] <= '0;
          end else begin
            tone_streams[a] <= gram_count;
          end
        end
      end else begin : g_shift
        always_ff @(posedge age_clk) begin
          tone_number[a] <= tone_number[a - 1];
          tone_streams[a] <= tone_streams[a - 1];
        end
      end
    end else begin : g_unused
      assign tone_number[a] = '0;
      assign tone_streams[a] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= age_valid != '0;
    end
  end

  // controls
  logic [LANES-1:0]            read_valid;
  logic [2:0]                  read_kind [LANES];
  logic [LANES-1:0]            clamp_x;
  logic [LANES-1:0]            negate_x;
  logic [LANES-1:0]            clamp_c;
  logic [LANES-1:0]            negate_c;
  logic [MAX_ENTRIES:0]        product_select [LANES];
  logic [MAX_INPUTS-1:0]       x_select [LANES];
  logic [MAX_INPUTS-1:0]       c_select [LANES];
  logic [MAX_INPUTS-1:0]       r_select [LANES];
  logic                        recip_read;
  logic [MAX_RECIP_INPUTS-1:0] recip_select;

  ldl_engine_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .next_cycle     (next_cycle),
    .tone_valid     (tone_valid),
    .tone_streams   (tone_streams),
    .read_valid     (read_valid),
    .read_kind      (read_kind),
    .clamp_x        (clamp_x),
    .negate_x       (negate_x),
    .clamp_c        (clamp_c),
    .negate_c       (negate_c),
    .product_select (product_select),
    .x_select       (x_select),
    .c_select       (c_select),
    .r_select       (r_select),
    .recip_valid    (recip_read),
    .recip_select   (recip_select)
  );

  // context file
  logic [LANES-1:0] write_valid;
  logic [63:0]      lane_result [LANES];
  logic [31:0]      write_data [LANES];
  logic [31:0]      x_data [LANES];
  logic [31:0]      c_data [LANES];
  logic [19:0]      r_data [LANES];
  logic [15:0]      recip_operand;
  logic             recip_valid;
  logic [15:0]      recip_mantissa;
  logic [3:0]       recip_exponent;

  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign write_data[l] = lane_result[l][31:0];
  end

  ldl_context_file #(
    .LANES (LANES)
  ) u_context (
    .clk           (clk),
    .scan_en       (scan_en),
    .cycle         (cycle),
    .tone_valid    (tone_valid),
    .gram_data     (gram_data),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .recip_valid   (recip_valid),
    .recip_result  ({recip_exponent, recip_mantissa}),
    .x_select      (x_select),
    .c_select      (c_select),
    .r_select      (r_select),
    .x_data        (x_data),
    .c_data        (c_data),
    .r_data        (r_data),
    .recip_select  (recip_select),
    .recip_operand (recip_operand)
  );

  // reciprocal unit
  ldl_recip_unit u_recip (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .operand_valid   (recip_read),
    .operand         (recip_operand),
    .result_valid    (recip_valid),
    .result_mantissa (recip_mantissa),
    .result_exponent (recip_exponent),
    .nonpositive     (pivot_nonpositive)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ldl_update_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cycle          (cycle),
      .read_valid     (read_valid[l]),
      .read_kind      (read_kind[l]),
      .clamp_x        (clamp_x[l]),
      .negate_x       (negate_x[l]),
      .clamp_c        (clamp_c[l]),
      .negate_c       (negate_c[l]),
      .product_select (product_select[l]),
      .operand_x      (x_data[l]),
      .operand_c      (c_data[l]),
      .operand_r      (r_data[l]),
      .write_valid    (write_valid[l]),
      .result         (lane_result[l])
    );
  end

  // sets
  ldl_set_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cycle        (cycle),
    .tone_valid   (tone_valid),
    .tone_number  (tone_number),
    .tone_streams (tone_streams),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .set_valid    (set_valid),
    .set_tone     (set_tone),
    .set_index    (set_index),
    .set_perm     (set_perm),
    .set_last     (set_last),
    .set_data     (set_data),
    .tone_done    (tone_done)
  );

  // Pivot recurrence. For every pivot pair of the schedule, we note the tone and
  // the cycle count at the write of the first pivot and assert at the write of
  // the dependent one that it belongs to the same tone and came in time. These
  // registers feed only the assertion.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int FIRST_LANE = pair_first_lane(LANES, p);
    localparam int FIRST_CYCLE = pair_first_cycle(LANES, p);
    localparam int FIRST_AGE = pair_first_age(LANES, p);
    localparam int SECOND_LANE = pair_second_lane(LANES, p);
    localparam int SECOND_CYCLE = pair_second_cycle(LANES, p);
    localparam int SECOND_AGE = pair_second_age(LANES, p);

    logic       first_written;
    logic [8:0] first_tone;
    logic       second_written;
    logic       armed;
    logic [8:0] armed_tone;
    logic [4:0] elapsed;

    if (FIRST_LANE < 0) begin : g_load
      assign first_written = cycle[FIRST_CYCLE] && tone_valid[FIRST_AGE];
      assign first_tone = gram_tone;
    end else begin : g_lane
      assign first_written = cycle[FIRST_CYCLE] && write_valid[FIRST_LANE];
      assign first_tone = tone_number[FIRST_AGE];
    end

    assign second_written = cycle[SECOND_CYCLE] && write_valid[SECOND_LANE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed <= 1'b0;
        elapsed <= '0;
      end else if (first_written) begin
        armed <= 1'b1;
        elapsed <= 5'd1;
      end else if (elapsed != 5'd31) begin
        elapsed <= elapsed + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (first_written) begin
        armed_tone <= first_tone;
      end
    end

    pivot_recurrence: assert property (@(posedge clk) disable iff (!rst_n)
      second_written |-> armed && armed_tone == tone_number[SECOND_AGE]
                         && elapsed <= 5'(RECURRENCE_LIMIT));
  end

endmodule
