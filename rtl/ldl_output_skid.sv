// Output register and skid entry in front of the detector port
module ldl_output_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [8:0]   in_tone,
  input  logic [1:0]   in_perm,
  input  logic         in_last,

  output logic         fac_valid,
  input  logic         fac_ready,
  output logic [255:0] fac_data,
  output logic [8:0]   fac_tone,
  output logic [1:0]   fac_perm,

  output logic         set_taken,
  output logic         tone_sent
);

  localparam int WIDTH = 268;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] main_entry;
  logic [WIDTH-1:0] spare_entry;
  logic             main_valid;
  logic             spare_valid;
  logic             main_last;
  logic             pop;
  logic             load_main;
  logic             load_spare;
  logic             main_clk;
  logic             spare_clk;

  // The sender counts what it has in flight, so in_valid never finds both entries full.
  assign pop = main_valid && fac_ready;
  assign load_main = (!main_valid || pop) && (spare_valid || in_valid);
  assign load_spare = in_valid && (spare_valid || (main_valid && !pop));

  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !(spare_valid && main_valid && !pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      tone_sent <= 1'b0;
    end else begin
      main_valid <= spare_valid || in_valid || (main_valid && !pop);
      spare_valid <= spare_valid ? (!load_main || in_valid) : load_spare;
      tone_sent <= pop && main_last;
    end
  end

  assign incoming = {in_last, in_perm, in_tone, in_data};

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

  // A set is not offered on the edge where a reset arrives.
  assign fac_valid = main_valid && port_rst_n;
  assign {main_last, fac_perm, fac_tone, fac_data} = main_entry;
  assign set_taken = pop;

endmodule
