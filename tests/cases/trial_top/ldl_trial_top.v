// Trial top: the block at the origin and one channel-estimate RAM in its notch
module ldl_trial_top (
  input        est_valid,
  output       est_ready,
  input  [3:0] est_low
);

  wire [95:0]  est_data;
  wire [255:0] ram_data;

  // Channel estimates across the horizontal edge of the notch (M5)
  assign est_data[0]  = est_low[0];
  assign est_data[12] = est_low[1];
  assign est_data[24] = est_low[2];
  assign est_data[36] = est_low[3];

  // Channel estimates from the RAM across the vertical edge of the notch (M4)
  assign est_data[48] = ram_data[0];
  assign est_data[64] = ram_data[1];
  assign est_data[80] = ram_data[2];
  assign est_data[95] = ram_data[3];

  ldl_preprocessor u_block (
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_data  (est_data)
  );

  fakeram7_64x256 u_ram (
    .rd_out (ram_data)
  );

endmodule
