// Operation controls for the lanes and the reciprocal unit, formed one cycle
// ahead of the read. The schedule tables give, for the next frame cycle, each
// unit's operation, the age of its tone and its port inputs for every stream
// count; the tone's valid bit and stream count then decide whether it runs
// and which inputs it reads. Selects are one-hot and zero when nothing runs.
module ldl_engine_sequencer
  import ldl_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [MAX_PERIOD-1:0]       next_cycle,
  input  logic [MAX_AGES-1:0]         tone_valid,
  input  logic [2:0]                  tone_streams [MAX_AGES],

  output logic [LANES-1:0]            read_valid,
  output logic [2:0]                  read_kind [LANES],
  output logic [LANES-1:0]            clamp_x,
  output logic [LANES-1:0]            negate_x,
  output logic [LANES-1:0]            clamp_c,
  output logic [LANES-1:0]            negate_c,
  output logic [MAX_ENTRIES:0]        product_select [LANES],
  output logic [MAX_INPUTS-1:0]       x_select [LANES],
  output logic [MAX_INPUTS-1:0]       c_select [LANES],
  output logic [MAX_INPUTS-1:0]       r_select [LANES],

  output logic                        recip_valid,
  output logic [MAX_RECIP_INPUTS-1:0] recip_select
);

  localparam int PERIOD = frame_period(LANES);

  // stream count - 1 from the thermometer code
  function automatic logic [1:0] stream_index(input logic [2:0] streams);
    return streams[2] ? 2'd3 : streams[1] ? 2'd2 : streams[0] ? 2'd1 : 2'd0;
  endfunction

  function automatic logic enough_streams(input logic [2:0] streams, input logic [2:0] least);
    case (least)
      3'd2: return streams[0];
      3'd3: return streams[1];
      3'd4: return streams[2];
      default: return 1'b1;
    endcase
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int X_SIZE = port_size(LANES, l, PORT_X);
    localparam int C_SIZE = port_size(LANES, l, PORT_C);
    localparam int R_SIZE = port_size(LANES, l, PORT_R);
    localparam int ENTRIES = lane_entries(LANES, l);

    lane_op_t                  op;
    logic [1:0]                index;
    logic                      active;
    logic                      uses_x;
    logic                      uses_c;
    logic                      uses_r;
    logic                      uses_product;
    logic [MAX_INPUTS-1:0]     x_next;
    logic [MAX_INPUTS-1:0]     c_next;
    logic [MAX_INPUTS-1:0]     r_next;
    logic [MAX_ENTRIES:0]      product_next;
    logic                      control_clk;
    logic [X_SIZE-1:0]         x_held;
    logic [C_SIZE-1:0]         c_held;
    logic [R_SIZE-1:0]         r_held;
    logic [ENTRIES:0]          product_held;

    always_comb begin
      op = '0;
      for (int c = 0; c < PERIOD; c++) begin
        if (next_cycle[c]) begin
          op = op | LANE_OP[LANES][c][l];
        end
      end
    end

    assign index = stream_index(tone_streams[op.meta_age]);
    assign active = op.valid && tone_valid[op.meta_age] && enough_streams(tone_streams[op.meta_age], op.least);
    assign uses_x = op.kind == OP_PROD || op.kind == OP_SCALE;
    assign uses_c = op.kind == OP_PROD || op.kind == OP_MADD || op.kind == OP_MSUB;
    assign uses_r = op.kind != OP_PROD;
    assign uses_product = op.kind == OP_MADD || op.kind == OP_MSUB;

    always_comb begin
      x_next = '0;
      c_next = '0;
      r_next = '0;
      product_next = '0;
      if (active) begin
        x_next[op.x[index]] = uses_x;
        c_next[op.c[index]] = uses_c;
        r_next[op.r[index]] = uses_r;
        product_next[op.entry] = uses_product;
      end
    end

    // Load when an operation starts or ends, so that the selects fall to zero between operations.
    ldl_clock_gate u_gate (
      .clk         (clk),
      .enable      (active || read_valid[l]),
      .scan_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[l] <= 1'b0;
      end else begin
        read_valid[l] <= active;
      end
    end

    always_ff @(posedge control_clk) begin
      read_kind[l] <= op.kind;
      clamp_x[l] <= op.clamp_x[index];
      negate_x[l] <= op.negate_x[index];
      clamp_c[l] <= op.clamp_c[index];
      negate_c[l] <= op.negate_c[index];
      x_held <= x_next[X_SIZE-1:0];
      c_held <= c_next[C_SIZE-1:0];
      r_held <= r_next[R_SIZE-1:0];
      product_held <= product_next[ENTRIES:0];
    end

    assign x_select[l] = MAX_INPUTS'(x_held);
    assign c_select[l] = MAX_INPUTS'(c_held);
    assign r_select[l] = MAX_INPUTS'(r_held);
    assign product_select[l] = (MAX_ENTRIES + 1)'(product_held);
  end

  // reciprocal unit
  localparam int RECIP_SIZE = recip_port_size(LANES);

  recip_op_t                     recip_op;
  logic [1:0]                    recip_index;
  logic                          recip_active;
  logic [MAX_RECIP_INPUTS-1:0]   recip_next;
  logic                          recip_clk;
  logic [RECIP_SIZE-1:0]         recip_held;

  always_comb begin
    recip_op = '0;
    for (int c = 0; c < PERIOD; c++) begin
      if (next_cycle[c]) begin
        recip_op = recip_op | RECIP_OP[LANES][c];
      end
    end
  end

  assign recip_index = stream_index(tone_streams[recip_op.meta_age]);
  assign recip_active = recip_op.valid && tone_valid[recip_op.meta_age]
                     && enough_streams(tone_streams[recip_op.meta_age], recip_op.least);

  always_comb begin
    recip_next = '0;
    if (recip_active) begin
      recip_next[recip_op.w[recip_index]] = 1'b1;
    end
  end

  ldl_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_active || recip_valid),
    .scan_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= recip_active;
    end
  end

  always_ff @(posedge recip_clk) begin
    recip_held <= recip_next[RECIP_SIZE-1:0];
  end

  assign recip_select = MAX_RECIP_INPUTS'(recip_held);

endmodule
