// Assembly of the 256-bit factor sets. The lanes write the six L entries and
// four reciprocals of a set into field registers as their SCALE and FMTR
// operations finish, and the set leaves in the cycle after its last field is
// written. Sets of different tones may fill their fields in turn, because the
// schedule keeps every field unchanged from its write until its set leaves.
// Fields of positions at or above the stream count are sent as zero.
module ldl_set_packer
  import ldl_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [MAX_PERIOD-1:0] cycle,
  input  logic [MAX_AGES-1:0]   tone_valid,
  input  logic [8:0]            tone_number [MAX_AGES],
  input  logic [2:0]            tone_streams [MAX_AGES],

  input  logic [LANES-1:0]      write_valid,
  input  logic [31:0]           write_data [LANES],

  output logic                  set_valid,
  output logic [8:0]            set_tone,
  output logic [1:0]            set_index,
  output logic [1:0]            set_perm,
  output logic                  set_last,
  output logic [255:0]          set_data,
  output logic                  tone_done
);

  localparam int PERIOD = frame_period(LANES);

  // field registers: L10, L20, L21, L30, L31, L32, then R0 to R3
  logic [31:0] field_value [10];

  for (genvar f = 0; f < 10; f++) begin : g_field
    localparam int WIDTH = f < 6 ? 32 : 16;

    logic             enable;
    logic [31:0]      next;
    logic [WIDTH-1:0] value;
    logic             field_clk;

    always_comb begin
      enable = 1'b0;
      next = '0;
      for (int c = 0; c < PERIOD; c++) begin
        for (int l = 0; l < LANES; l++) begin
          if (LANE_WRITE_FIELD[LANES][c][l] == f && cycle[c] && write_valid[l]) begin
            enable = 1'b1;
            next = next | write_data[l];
          end
        end
      end
    end

    ldl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .scan_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      value <= next[WIDTH-1:0];
    end

    assign field_value[f] = 32'(value);
  end

  // set that leaves in the next cycle
  logic       leave;
  logic [8:0] leave_tone;
  logic [1:0] leave_index;
  logic [1:0] leave_perm;
  logic       leave_last;
  logic [2:0] leave_streams;

  always_comb begin
    leave = 1'b0;
    leave_tone = '0;
    leave_index = '0;
    leave_streams = '0;
    for (int p = 0; p < 4; p++) begin
      if (cycle[PACK_CYCLE[LANES][p]] && tone_valid[PACK_AGE[LANES][p]]
          && (PACK_LEAST[p] == 1 || tone_streams[PACK_AGE[LANES][p]][PACK_LEAST[p] - 2])) begin
        leave = 1'b1;
        leave_tone = tone_number[PACK_AGE[LANES][p]];
        leave_index = 2'(p);
        leave_streams = tone_streams[PACK_AGE[LANES][p]];
      end
    end
  end

  // The stream at the last position is n - 1 for P0, and 3 - index for P1 to P3.
  always_comb begin
    if (leave_index == 2'd0) begin
      leave_perm = {leave_streams[2] || leave_streams[1], leave_streams[2] || !leave_streams[1] && leave_streams[0]};
    end else begin
      leave_perm = 2'd3 - leave_index;
    end
    leave_last = leave_index == 2'd3 || (leave_index == 2'd0 && !leave_streams[0]);
  end

  logic       set_clk;
  logic [2:0] set_streams;

  ldl_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (leave),
    .scan_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= leave;
    end
  end

  always_ff @(posedge set_clk) begin
    set_tone <= leave_tone;
    set_index <= leave_index;
    set_perm <= leave_perm;
    set_last <= leave_last;
    set_streams <= leave_streams;
  end

  assign tone_done = set_valid && set_last;

  // fields of absent positions read as zero
  logic [9:0] present;

  assign present = {set_streams[2], set_streams[1], set_streams[0], 1'b1,
                    {3{set_streams[2]}}, {2{set_streams[1]}}, set_streams[0]};

  always_comb begin
    for (int f = 0; f < 6; f++) begin
      set_data[32 * f +: 32] = present[f] ? field_value[f] : '0;
    end
    for (int f = 6; f < 10; f++) begin
      set_data[192 + 16 * (f - 6) +: 16] = present[f] ? field_value[f][15:0] : '0;
    end
  end

endmodule
