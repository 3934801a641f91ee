// One update lane. Four 17x17 multipliers form either a complex 16x16 product
// (PROD) or a complex 32-bit product times a real mantissa (MADD, MSUB), where
// each 32-bit part is split into a signed high and an unsigned low half. SCALE
// and FMTR use the same rounding path with a 16-bit input and with 2^e. A
// product that its MADD or MSUB does not read four cycles later waits in a
// small local register file.
module ldl_update_lane
  import ldl_schedule_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [MAX_PERIOD-1:0] cycle,

  input  logic                  read_valid,
  input  logic [2:0]            read_kind,
  input  logic                  clamp_x,
  input  logic                  negate_x,
  input  logic                  clamp_c,
  input  logic                  negate_c,
  input  logic [MAX_ENTRIES:0]  product_select,
  input  logic [31:0]           operand_x,
  input  logic [31:0]           operand_c,
  input  logic [19:0]           operand_r,

  output logic                  write_valid,
  output logic [63:0]           result
);

  localparam int PERIOD = frame_period(LANES);
  localparam int ENTRIES = lane_entries(LANES, LANE);

  // valids of the multiply, sum, round and write stages
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], read_valid};
    end
  end

  assign write_valid = valid[3];

  logic read_clk;
  logic multiply_clk;
  logic sum_clk;
  logic round_clk;

  ldl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ldl_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .scan_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  ldl_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .scan_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ldl_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .scan_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // product register file
  logic [63:0] entry_value [MAX_ENTRIES];
  logic [63:0] product;

  for (genvar e = 0; e < MAX_ENTRIES; e++) begin : g_entry
    if (e < ENTRIES) begin : g_used
      logic write;
      logic entry_clk;

      always_comb begin
        write = 1'b0;
        for (int c = 0; c < PERIOD; c++) begin
          if (LANE_WRITE_ENTRY[LANES][c][LANE] == e) begin
            write = write | cycle[c];
          end
        end
        write = write && write_valid;
      end

      ldl_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .scan_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value[e] <= result;
      end
    end else begin : g_unused
      assign entry_value[e] = '0;
    end
  end

  always_comb begin
    product = product_select[0] ? result : '0;
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      if (product_select[e + 1]) begin
        product = product | entry_value[e];
      end
    end
  end

  // read: multiplier operands by kind
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [16:0] factor_a_next [4];
  logic signed [16:0] factor_b_next [2];
  logic signed [16:0] mantissa_next;

  assign x_re = operand_x[15:0];
  assign x_im = clamp_x && operand_x[31:16] == 16'h8000 ? -16'sd32767 : operand_x[31:16];
  assign y_re = operand_c[15:0];
  assign y_im = clamp_c && operand_c[31:16] == 16'h8000 ? -16'sd32767 : operand_c[31:16];
  assign mantissa_next = {1'b0, operand_r[15:0]};

  // SCALE and FMTR are scaled up so that every kind rounds at bit 29 - e. SCALE
  // gains 2^13 in the sum stage, and FMTR 2^8 here and 2^16 there.
  always_comb begin
    case (read_kind)
      OP_PROD: begin
        factor_a_next = '{x_re, x_im, x_re, x_im};
        factor_b_next = '{y_re, y_im};
      end
      OP_SCALE: begin
        factor_a_next = '{17'sd0, x_re, 17'sd0, x_im};
        factor_b_next = '{mantissa_next, mantissa_next};
      end
      OP_FMTR: begin
        factor_a_next = '{17'sd256, 17'sd0, 17'sd0, 17'sd0};
        factor_b_next = '{mantissa_next, mantissa_next};
      end
      default: begin
        factor_a_next = '{$signed(product[31:16]), $signed({1'b0, product[15:0]}),
                          $signed(product[63:48]), $signed({1'b0, product[47:32]})};
        factor_b_next = '{mantissa_next, mantissa_next};
      end
    endcase
  end

  logic signed [16:0] factor_a [4];
  logic signed [16:0] factor_b [2];
  logic signed [15:0] addend_re;
  logic signed [15:0] addend_im;
  logic [3:0]  exponent;
  logic [2:0]  kind;
  logic        negate_first;
  logic        negate_second;

  always_ff @(posedge read_clk) begin
    factor_a <= factor_a_next;
    factor_b <= factor_b_next;
    addend_re <= read_kind == OP_MADD || read_kind == OP_MSUB ? y_re : 16'sd0;
    addend_im <= read_kind == OP_MADD || read_kind == OP_MSUB ? y_im : 16'sd0;
    exponent <= operand_r[19:16];
    kind <= read_kind;
    negate_first <= negate_x;
    negate_second <= negate_c;
  end

  // multiply; PROD pairs a0 and a3 with b0, a1 and a2 with b1
  logic signed [33:0] partial [4];
  logic signed [15:0] sum_addend_re;
  logic signed [15:0] sum_addend_im;
  logic [3:0]  sum_exponent;
  logic [2:0]  sum_kind;
  logic        sum_negate_x;
  logic        sum_negate_y;

  always_ff @(posedge multiply_clk) begin
    partial[0] <= factor_a[0] * factor_b[0];
    partial[1] <= factor_a[1] * factor_b[1];
    partial[2] <= factor_a[2] * factor_b[1];
    partial[3] <= factor_a[3] * factor_b[0];
    sum_addend_re <= addend_re;
    sum_addend_im <= negate_second ? -addend_im : addend_im;
    sum_exponent <= exponent;
    sum_kind <= kind;
    sum_negate_x <= negate_first;
    sum_negate_y <= negate_second;
  end

  // sum: complex product, or the value to round
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;
  logic signed [47:0] low_re;
  logic signed [47:0] low_im;
  logic signed [47:0] scaled_re;
  logic signed [47:0] scaled_im;
  logic signed [47:0] total_re;
  logic signed [47:0] total_im;
  logic signed [15:0] round_addend_re;
  logic signed [15:0] round_addend_im;
  logic [3:0]  round_exponent;
  logic [2:0]  round_kind;
  logic        round_negate_re;
  logic        round_negate_im;

  assign product_re = sum_negate_x ^ sum_negate_y ? partial[0] + partial[1] : partial[0] - partial[1];
  assign product_im = (sum_negate_y ? -partial[2] : partial[2]) + (sum_negate_x ? -partial[3] : partial[3]);
  assign low_re = sum_kind == OP_SCALE ? 48'(partial[1]) <<< 13 : 48'(partial[1]);
  assign low_im = sum_kind == OP_SCALE ? 48'(partial[3]) <<< 13 : 48'(partial[3]);
  assign scaled_re = (48'(partial[0]) <<< 16) + low_re;
  assign scaled_im = (48'(partial[2]) <<< 16) + low_im;

  always_ff @(posedge sum_clk) begin
    if (sum_kind == OP_PROD) begin
      total_re <= 48'(saturate32(product_re));
      total_im <= 48'(saturate32(product_im));
    end else begin
      total_re <= scaled_re;
      total_im <= scaled_im;
    end
    round_addend_re <= sum_addend_re;
    round_addend_im <= sum_addend_im;
    round_exponent <= sum_exponent;
    round_kind <= sum_kind;
    round_negate_re <= sum_kind == OP_MSUB;
    round_negate_im <= sum_kind == OP_MSUB || (sum_kind == OP_SCALE && sum_negate_x);
  end

  // round, add and saturate
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;
  logic [15:0] recip_word;

  assign rounded_re = round_half_even(total_re, 4'd14 - round_exponent);
  assign rounded_im = round_half_even(total_im, 4'd14 - round_exponent);
  assign value_re = saturate16(35'(round_addend_re) + (round_negate_re ? -35'(rounded_re) : 35'(rounded_re)));
  assign value_im = saturate16(35'(round_addend_im) + (round_negate_im ? -35'(rounded_im) : 35'(rounded_im)));
  assign recip_word = rounded_re > 34'sd65535 ? 16'hffff : rounded_re[15:0];

  always_ff @(posedge round_clk) begin
    case (round_kind)
      OP_PROD: result <= {total_im[31:0], total_re[31:0]};
      OP_FMTR: result <= {48'd0, recip_word};
      default: result <= {32'd0, value_im, value_re};
    endcase
  end

  function automatic logic signed [31:0] saturate32(input logic signed [34:0] value);
    if (value > 35'sh7fffffff) begin
      return 32'sh7fffffff;
    end
    if (value < -35'sh80000000) begin
      return -32'sh80000000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sd32767;
    end
    if (value < -35'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // value / 2^(15 + extra) to nearest, ties to even
  function automatic logic signed [33:0] round_half_even(input logic signed [47:0] value,
                                                          input logic [3:0] extra);
    logic signed [32:0] floor;
    logic        guard;
    logic        sticky;
    floor = 33'(value >>> 15) >>> extra;
    guard = value[14 + extra];
    sticky = value[13:0] != '0 || (33'(value >>> 14) & ((33'd1 << extra) - 33'd1)) != '0;
    return 34'(floor) + 34'(guard && (sticky || floor[0]));
  endfunction

endmodule
