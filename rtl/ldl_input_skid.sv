// Two-entry skid buffer between the channel-estimate port and the accumulator
module ldl_input_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic [8:0]  est_tone,
  input  logic [1:0]  est_antenna,
  input  logic [2:0]  est_streams,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [95:0] beat_data,
  output logic [8:0]  beat_tone,
  output logic [1:0]  beat_antenna,
  output logic [2:0]  beat_streams
);

  localparam int WIDTH = 110;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] main_entry;
  logic [WIDTH-1:0] spare_entry;
  logic             main_valid;
  logic             spare_valid;
  logic             ready_flop;
  logic             accept;
  logic             pop;
  logic             load_main;
  logic             load_spare;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  // Handshakes. The reset term keeps the port from taking a beat on the
  // edge where a reset arrives, before the flops have seen it.
  assign est_ready = ready_flop && port_rst_n;
  assign accept = est_valid && est_ready;
  assign pop = main_valid && beat_ready;

  assign load_main = (!main_valid || pop) && (spare_valid || accept);
  assign load_spare = accept && main_valid && !pop;
  assign spare_valid_next = spare_valid ? !load_main : load_spare;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      // Low in reset, because the port's reset copy can release an edge
      // before this one and would otherwise let a beat into a skid in reset
      ready_flop <= 1'b0;
    end else begin
      main_valid <= spare_valid || accept || (main_valid && !pop);
      spare_valid <= spare_valid_next;
      ready_flop <= !spare_valid_next;
    end
  end

  // Entries
  assign incoming = {est_streams, est_antenna, est_tone, est_data};

  ldl_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .scan_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= spare_valid ? spare_entry : incoming;
  end

  ldl_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .scan_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= incoming;
  end

  assign beat_valid = main_valid;
  assign {beat_streams, beat_antenna, beat_tone, beat_data} = main_entry;

endmodule
