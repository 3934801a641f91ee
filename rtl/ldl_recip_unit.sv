// Reciprocal of a pivot word, as a mantissa in [0.5, 1] and an exponent. The
// pivot is normalized to [1, 2), a quadratic per segment gives the seed and
// one Newton step refines it. After the operand register there are eight
// stages, and a new pivot can enter every cycle. A pivot at or below zero is
// replaced by 1 and flagged.
module ldl_recip_unit
  import ldl_recip_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        operand_valid,
  input  logic [15:0] operand,

  output logic        result_valid,
  output logic [15:0] result_mantissa,
  output logic [3:0]  result_exponent,
  output logic        nonpositive
);

  // stage valids, 0 is the operand register
  logic [8:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:0], operand_valid};
    end
  end

  assign result_valid = valid[8];

  logic [8:0] stage_clk;

  for (genvar s = 0; s < 9; s++) begin : g_gate
    logic enable;

    if (s == 0) begin : g_first
      assign enable = operand_valid;
    end else begin : g_next
      assign enable = valid[s - 1];
    end

    ldl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .scan_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // operand register
  logic signed [15:0] pivot;

  always_ff @(posedge stage_clk[0]) begin
    pivot <= operand;
  end

  // normalize
  logic        low;
  logic [14:0] pivot_word;
  logic [3:0]  shift;
  logic [14:0] normal;
  logic [3:0]  normal_shift;

  assign low = pivot <= 16'sd0;
  assign pivot_word = low ? 15'd1 : pivot[14:0];

  always_comb begin
    shift = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (pivot_word[b]) begin
        shift = 4'(14 - b);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    normal <= pivot_word << shift;
    normal_shift <= shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonpositive <= 1'b0;
    end else begin
      nonpositive <= valid[0] && low;
    end
  end

  // seed, first multiply
  seed_coefficients_t coefficients;
  logic [SEED_C2_WIDTH+9:0] curve;
  logic [SEED_C1_WIDTH-1:0] slope;
  logic [SEED_C0_WIDTH-1:0] offset;
  logic [9:0]  fraction;
  logic [14:0] seed_normal;
  logic [3:0]  seed_shift;

  assign coefficients = seed_coefficients(normal[13:10]);
  assign curve = coefficients.c2 * normal[9:0];

  always_ff @(posedge stage_clk[2]) begin
    slope <= coefficients.c1 - SEED_C1_WIDTH'(curve >> 10);
    offset <= coefficients.c0;
    fraction <= normal[9:0];
    seed_normal <= normal;
    seed_shift <= normal_shift;
  end

  // seed, second multiply
  logic [SEED_C1_WIDTH+9:0] bend;
  logic [16:0] seed;
  logic [14:0] newton_normal;
  logic [3:0]  newton_shift;

  assign bend = slope * fraction;

  always_ff @(posedge stage_clk[3]) begin
    seed <= 17'(offset - SEED_C0_WIDTH'(bend >> 10));
    newton_normal <= seed_normal;
    newton_shift <= seed_shift;
  end

  // Newton step: x * w0
  logic [31:0] product;
  logic [17:0] product_top;
  logic [16:0] error_seed;
  logic [3:0]  error_shift;

  assign product = newton_normal * seed;

  always_ff @(posedge stage_clk[4]) begin
    product_top <= product[31:14];
    error_seed <= seed;
    error_shift <= newton_shift;
  end

  // Newton step: error term
  logic [18:0] error;
  logic [16:0] scale_seed;
  logic [3:0]  scale_shift;

  always_ff @(posedge stage_clk[5]) begin
    error <= 19'h40000 - {1'b0, product_top};
    scale_seed <= error_seed;
    scale_shift <= error_shift;
  end

  // Newton step: correction
  logic [35:0] refined;
  logic [3:0]  refined_shift;

  always_ff @(posedge stage_clk[6]) begin
    refined <= scale_seed * error;
    refined_shift <= scale_shift;
  end

  // round to 16 bits, ties to even
  logic [16:0] rounded_base;
  logic        round_up;
  logic [17:0] mantissa;
  logic [3:0]  mantissa_shift;

  assign rounded_base = refined[35:19];
  assign round_up = refined[18] && (refined[17:0] != '0 || rounded_base[0]);

  always_ff @(posedge stage_clk[7]) begin
    mantissa <= {1'b0, rounded_base} + 18'(round_up);
    mantissa_shift <= refined_shift;
  end

  // clamp to [0.5, 1]
  always_ff @(posedge stage_clk[8]) begin
    if (mantissa < 18'h4000) begin
      result_mantissa <= 16'h4000;
    end else if (mantissa > 18'h8000) begin
      result_mantissa <= 16'h8000;
    end else begin
      result_mantissa <= mantissa[15:0];
    end
    result_exponent <= mantissa_shift;
  end

endmodule
