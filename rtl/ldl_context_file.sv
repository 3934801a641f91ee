// Tone context: the pivots, the entries g and the reciprocals of every tone
// in flight, in flops. Words are addressed by the age of their tone, so each
// frame end moves a live word to the same word of the next age, and every read
// port has a fixed list of words that it can select. A tone's Gram set is
// loaded into age 0 one cycle after its admission. Writers are the lanes, the
// reciprocal unit, the load and the frame shift, and the schedule never lets
// two of them write one word in the same cycle.
module ldl_context_file
  import ldl_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [MAX_PERIOD-1:0]       cycle,
  input  logic [MAX_AGES-1:0]         tone_valid,
  input  logic [255:0]                gram_data,

  input  logic [LANES-1:0]            write_valid,
  input  logic [31:0]                 write_data [LANES],
  input  logic                        recip_valid,
  input  logic [19:0]                 recip_result,

  input  logic [MAX_INPUTS-1:0]       x_select [LANES],
  input  logic [MAX_INPUTS-1:0]       c_select [LANES],
  input  logic [MAX_INPUTS-1:0]       r_select [LANES],
  output logic [31:0]                 x_data [LANES],
  output logic [31:0]                 c_data [LANES],
  output logic [19:0]                 r_data [LANES],

  input  logic [MAX_RECIP_INPUTS-1:0] recip_select,
  output logic [15:0]                 recip_operand
);

  localparam int PERIOD = frame_period(LANES);
  localparam int WORDS = word_count(LANES);

  logic load;
  logic frame_end;

  assign load = cycle[1] && tone_valid[0];
  assign frame_end = cycle[PERIOD - 1];

  // word written by each lane and by the reciprocal unit in this cycle
  logic [MAX_WORDS-1:0] lane_target [LANES];
  logic [MAX_WORDS-1:0] recip_target;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_target[l] = '0;
      for (int c = 0; c < PERIOD; c++) begin
        if (LANE_WRITE_WORD[LANES][c][l] >= 0 && cycle[c]) begin
          lane_target[l][LANE_WRITE_WORD[LANES][c][l]] = write_valid[l];
        end
      end
    end
    recip_target = '0;
    for (int c = 0; c < PERIOD; c++) begin
      if (RECIP_WRITE_WORD[LANES][c] >= 0 && cycle[c]) begin
        recip_target[RECIP_WRITE_WORD[LANES][c]] = recip_valid;
      end
    end
  end

  // words
  logic [31:0] word_value [MAX_WORDS];

  for (genvar w = 0; w < MAX_WORDS; w++) begin : g_word
    if (w < WORDS) begin : g_used
      localparam int KIND = word_kind(LANES, w);
      localparam int AGE = word_age(LANES, w);
      localparam int SHIFT = word_shift(LANES, w);
      localparam int FIELD = word_load(LANES, w);
      localparam int WIDTH = KIND == WORD_PIVOT ? 16 : KIND == WORD_COMPLEX ? 32 : 20;

      logic [31:0]      shift_in;
      logic             shift_enable;
      logic [31:0]      load_in;
      logic             load_enable;
      logic             enable;
      logic [31:0]      next;
      logic [WIDTH-1:0] value;
      logic             word_clk;

      if (SHIFT >= 0) begin : g_shift
        assign shift_in = word_value[SHIFT];
        assign shift_enable = frame_end && tone_valid[AGE - 1];
      end else begin : g_no_shift
        assign shift_in = '0;
        assign shift_enable = 1'b0;
      end

      if (FIELD >= 0) begin : g_load
        assign load_in = KIND == WORD_PIVOT ? {16'd0, gram_data[16 * FIELD +: 16]}
                                            : gram_data[16 * FIELD +: 32];
        assign load_enable = load;
      end else begin : g_no_load
        assign load_in = '0;
        assign load_enable = 1'b0;
      end

      always_comb begin
        enable = shift_enable || load_enable || recip_target[w];
        next = (shift_enable ? shift_in : '0) | (load_enable ? load_in : '0)
             | (recip_target[w] ? {12'd0, recip_result} : '0);
        for (int l = 0; l < LANES; l++) begin
          enable = enable || lane_target[l][w];
          next = next | (lane_target[l][w] ? write_data[l] : '0);
        end
      end

      ldl_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= next[WIDTH-1:0];
      end

      assign word_value[w] = 32'(value);
    end else begin : g_unused
      assign word_value[w] = '0;
    end
  end

  // read ports of the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_port
    always_comb begin
      x_data[l] = '0;
      c_data[l] = '0;
      r_data[l] = '0;
      for (int k = 0; k < MAX_INPUTS; k++) begin
        if (k < PORT_SIZE[LANES][l][PORT_X] && x_select[l][k]) begin
          x_data[l] = x_data[l] | word_value[PORT_INPUT[LANES][l][PORT_X][k]];
        end
        if (k < PORT_SIZE[LANES][l][PORT_C] && c_select[l][k]) begin
          c_data[l] = c_data[l] | word_value[PORT_INPUT[LANES][l][PORT_C][k]];
        end
        if (k < PORT_SIZE[LANES][l][PORT_R] && r_select[l][k]) begin
          if (PORT_INPUT[LANES][l][PORT_R][k] == BROADCAST) begin
            r_data[l] = r_data[l] | recip_result;
          end else begin
            r_data[l] = r_data[l] | word_value[PORT_INPUT[LANES][l][PORT_R][k]][19:0];
          end
        end
      end
    end
  end

  // read port of the reciprocal unit
  always_comb begin
    recip_operand = '0;
    for (int k = 0; k < MAX_RECIP_INPUTS; k++) begin
      if (k < recip_port_size(LANES) && recip_select[k]) begin
        recip_operand = recip_operand | word_value[RECIP_PORT_INPUT[LANES][k]][15:0];
      end
    end
  end

endmodule
