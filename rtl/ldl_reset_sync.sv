// Reset synchronizer: asynchronous assertion, release on the second edge
module ldl_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift drives every reset straight from the pin.
  // The bypass is built from kit cells because synthesis writes a plain
  // multiplexer with a consensus term, through which the raw reset would
  // still reach every register with test_mode at 0.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (raw_rst_n),
    .A2 (test_mode),
    .B1 (second_stage),
    .B2 (functional_mode),
    .Y  (rst_n)
  );

endmodule
