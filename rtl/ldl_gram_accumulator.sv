// Gram accumulator. A beat (one antenna row of a tone) takes two cycles, and
// each of the 16 multipliers forms one of the beat's 32 real products in each
// cycle. Every Gram component sums its products exactly in 27 bits, starting
// from the packet's noise term on the diagonal. After antenna 3 the sums are
// shifted by 4 plus the packet shift, rounded to nearest even and saturated
// into one 256-bit Gram set.
module ldl_gram_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [95:0]  beat_data,
  input  logic [8:0]   beat_tone,
  input  logic [1:0]   beat_antenna,
  input  logic [2:0]   beat_streams,

  output logic         cfg_request,
  input  logic         cfg_valid,
  input  logic [23:0]  cfg_noise,
  input  logic [2:0]   cfg_shift,

  input  logic [1:0]   bank_writable,
  output logic         gram_write,
  output logic [8:0]   gram_write_tone,
  output logic [2:0]   gram_write_streams,
  output logic [255:0] gram_write_data,

  output logic         waiting_config,
  output logic         packet_active,
  output logic         sequence_error
);

  localparam int COMPONENTS = 16;

  // Gram set fields: the four diagonal terms, then re and im of
  // G10, G20, G21, G30, G31, G32
  localparam int ROW [COMPONENTS] = '{0, 1, 2, 3, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3};
  localparam int COLUMN [COMPONENTS] = '{0, 1, 2, 3, 0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 2, 2};
  localparam bit IMAGINARY [COMPONENTS] = '{0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};

  // Position in the packet and beat start
  logic [10:0] position;
  logic [8:0]  position_tone;
  logic [1:0]  position_antenna;
  logic        at_first;
  logic        at_last;
  logic        phase;
  logic        config_loaded;
  logic        start;

  assign position_tone = position[10:2];
  assign position_antenna = position[1:0];
  assign at_first = position == 11'd0;
  assign at_last = position == 11'h7ff;

  assign start = beat_valid
              && !phase
              && bank_writable[position_tone[6]]
              && (!at_first || (config_loaded && enable));

  // The beat stays at the skid's output for both cycles and is taken in the second.
  assign beat_ready = phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      position <= '0;
    end else begin
      phase <= start;
      if (start) begin
        position <= position + 11'd1;
      end
    end
  end

  // Configuration pull at the packet's first beat
  logic        take_config;
  logic        request_next;
  logic [2:0]  streams_checked;
  logic [23:0] noise;
  logic [2:0]  shift;
  logic [2:0]  packet_streams;
  logic [3:1]  stream_enable;
  logic [3:0]  stream_used;
  logic        config_clk;

  assign take_config = cfg_request && cfg_valid;

  // The request waits for a beat that is not in its second cycle, because the
  // last beat of a packet already sees the next packet's position there.
  assign request_next = cfg_request
                      ? !cfg_valid
                      : beat_valid && !phase && at_first && !config_loaded && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      config_loaded <= 1'b0;
      waiting_config <= 1'b0;
    end else begin
      cfg_request <= request_next;
      if (take_config) begin
        config_loaded <= 1'b1;
      end else if (start && at_last) begin
        config_loaded <= 1'b0;
      end
      waiting_config <= beat_valid && !phase && at_first && !(config_loaded && enable);
    end
  end

  // A first beat with no legal stream count counts as four streams.
  assign streams_checked = (beat_streams == 3'd0 || beat_streams > 3'd4) ? 3'd4 : beat_streams;

  ldl_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_config),
    .scan_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    noise <= cfg_noise;
    shift <= cfg_shift;
    packet_streams <= streams_checked;
    for (int s = 1; s < 4; s++) begin
      stream_enable[s] <= s < streams_checked;
    end
  end

  // stream 0 is always in use
  assign stream_used = {stream_enable, 1'b1};

  // Rule check at each beat start
  logic mismatch;

  assign mismatch = beat_tone != position_tone
                 || beat_antenna != position_antenna
                 || beat_streams != packet_streams;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_error <= 1'b0;
      packet_active <= 1'b0;
    end else begin
      sequence_error <= start && mismatch;
      if (start && at_first) begin
        packet_active <= 1'b1;
      end else if (gram_write && gram_write_tone == 9'd511) begin
        packet_active <= 1'b0;
      end
    end
  end

  // Operand stage. Each stream's sample that the multipliers take straight
  // (I, then Q) and crossed (Q, then I) is registered, with unused streams
  // taken as zero, so that the multipliers start from flops.
  logic        operand_load;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        operand_second;
  logic        operand_clk;
  logic [11:0] sample_i [4];
  logic [11:0] sample_q [4];
  logic [11:0] straight [4];
  logic [11:0] crossed [3];

  assign operand_load = start || phase;

  // In the second cycle the position has already moved on, so antenna 0
  // there means the beat was antenna 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_second <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      operand_first <= start && position_antenna == 2'd0;
      operand_last <= phase && position_antenna == 2'd0;
      operand_second <= phase;
    end
  end

  ldl_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .scan_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sample_i[s] = stream_used[s] ? beat_data[24*s +: 12] : 12'd0;
      sample_q[s] = stream_used[s] ? beat_data[24*s+12 +: 12] : 12'd0;
    end
  end

  // Stream 3 is never a column of the lower triangle, so it has no crossed sample.
  always_ff @(posedge operand_clk) begin
    for (int s = 0; s < 4; s++) begin
      straight[s] <= phase ? sample_q[s] : sample_i[s];
    end
    for (int s = 0; s < 3; s++) begin
      crossed[s] <= phase ? sample_i[s] : sample_q[s];
    end
  end

  // Multiply stage
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_second;
  logic product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      product_second <= operand_second;
    end
  end

  ldl_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .scan_enable (scan_en),
    .gated_clk   (product_clk)
  );

  wire signed [23:0] product [COMPONENTS];

  for (genvar f = 0; f < COMPONENTS; f++) begin : g_multiply
    if (f < 4) begin : g_square
      logic signed [11:0] operand;
      logic signed [23:0] square;
      logic [21:0]        square_bits;

      // A square never sets bit 23 and always has bit 1 clear, so those two
      // bits are not registered.
      assign operand = straight[f];
      assign square = operand * operand;

      always_ff @(posedge product_clk) begin
        square_bits <= {square[22:2], square[0]};
      end

      assign product[f] = {1'b0, square_bits[21:1], 1'b0, square_bits[0]};
    end else begin : g_product
      logic signed [11:0] operand_a;
      logic signed [11:0] operand_b;
      logic signed [23:0] registered;

      assign operand_a = straight[ROW[f]];

      if (IMAGINARY[f]) begin : g_cross
        assign operand_b = crossed[COLUMN[f]];
      end else begin : g_straight
        assign operand_b = straight[COLUMN[f]];
      end

      always_ff @(posedge product_clk) begin
        registered <= operand_a * operand_b;
      end

      assign product[f] = registered;
    end
  end

  // Accumulate stage
  logic               sum_done;
  logic [8:0]         sum_tone;
  logic [2:0]         sum_shift;
  logic [2:0]         sum_streams;
  logic signed [26:0] sum [COMPONENTS];
  logic               sum_clk;

  ldl_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .scan_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_last;
    end
  end

  // At a tone's first product the position is still on that tone (antenna 1),
  // and the previous tone's sums are being rounded in this same cycle.
  always_ff @(posedge sum_clk) begin
    if (product_first) begin
      sum_tone <= position_tone;
      sum_shift <= shift;
      sum_streams <= packet_streams;
    end
  end

  for (genvar f = 0; f < COMPONENTS; f++) begin : g_accumulate
    logic               subtract;
    logic signed [26:0] base;
    logic signed [26:0] addend;

    assign subtract = IMAGINARY[f] && product_second;

    if (f < 4) begin : g_diagonal
      assign base = product_first ? $signed({3'b000, noise}) : sum[f];
    end else begin : g_lower
      assign base = product_first ? 27'sd0 : sum[f];
    end

    assign addend = 27'(product[f]) ^ {27{subtract}};

    always_ff @(posedge sum_clk) begin
      sum[f] <= base + addend + 27'(subtract);
    end
  end

  // Shift, round to nearest even and saturate
  function automatic logic [15:0] gram_word(input logic signed [26:0] value, input logic [2:0] packet_shift);
    logic signed [34:0] widened;
    logic signed [23:0] quotient;
    logic               guard;
    logic               sticky;
    logic               round_up;
    logic signed [23:0] rounded;
    widened = $signed({value, 8'd0}) >>> packet_shift;
    quotient = 24'($signed(widened[34:12]));
    guard = widened[11];
    sticky = |widened[10:0];
    round_up = guard && (sticky || quotient[0]);
    rounded = quotient + 24'(round_up);
    if (rounded > 24'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -24'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic output_clk;

  ldl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_done),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_write <= 1'b0;
    end else begin
      gram_write <= sum_done;
    end
  end

  always_ff @(posedge output_clk) begin
    gram_write_tone <= sum_tone;
    gram_write_streams <= sum_streams;
    for (int f = 0; f < COMPONENTS; f++) begin
      gram_write_data[16*f +: 16] <= gram_word(sum[f], sum_shift);
    end
  end

endmodule
