// LDL preprocessor for one 40 MHz eighth: Gram matrix, LDL factor and pivot swaps
module ldl_preprocessor #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic [8:0]   est_tone,
  input  logic [1:0]   est_antenna,
  input  logic [2:0]   est_streams,

  output logic         fac_valid,
  input  logic         fac_ready,
  output logic [255:0] fac_data,
  output logic [8:0]   fac_tone,
  output logic [1:0]   fac_perm,

  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  // The third synchronizer brings the raw core reset into the fabric domain,
  // so the queue sees every core reset, however short.
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_reset_fabric_n;

  ldl_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // A copy of the core reset for the two port gates alone keeps the load on
  // the ports' paths to two gates, so the reset tree stays off them.
  logic core_port_rst_n;

  ldl_reset_sync u_core_port_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_port_rst_n)
  );

  ldl_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .raw_rst_n (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_sync_n)
  );

  ldl_reset_sync u_core_reset_fabric (
    .clk       (fabric_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_fabric_n)
  );

  // Input skid
  logic        beat_valid;
  logic        beat_ready;
  logic [95:0] beat_data;
  logic [8:0]  beat_tone;
  logic [1:0]  beat_antenna;
  logic [2:0]  beat_streams;

  ldl_input_skid u_input_skid (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_data     (est_data),
    .est_tone     (est_tone),
    .est_antenna  (est_antenna),
    .est_streams  (est_streams),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_tone    (beat_tone),
    .beat_antenna (beat_antenna),
    .beat_streams (beat_streams)
  );

  // Gram accumulator
  logic         core_enable;
  logic         cfg_request;
  logic         cfg_valid;
  logic [23:0]  cfg_noise;
  logic [2:0]   cfg_shift;
  logic [1:0]   bank_writable;
  logic         gram_write;
  logic [8:0]   gram_write_tone;
  logic [2:0]   gram_write_streams;
  logic [255:0] gram_write_data;
  logic         waiting_config;
  logic         packet_active;
  logic         sequence_error;

  ldl_gram_accumulator u_gram_accumulator (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .enable             (core_enable),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_tone          (beat_tone),
    .beat_antenna       (beat_antenna),
    .beat_streams       (beat_streams),
    .cfg_request        (cfg_request),
    .cfg_valid          (cfg_valid),
    .cfg_noise          (cfg_noise),
    .cfg_shift          (cfg_shift),
    .bank_writable      (bank_writable),
    .gram_write         (gram_write),
    .gram_write_tone    (gram_write_tone),
    .gram_write_streams (gram_write_streams),
    .gram_write_data    (gram_write_data),
    .waiting_config     (waiting_config),
    .packet_active      (packet_active),
    .sequence_error     (sequence_error)
  );

  // Gram buffer
  logic         gram_ready;
  logic         gram_read;
  logic [255:0] gram_data;
  logic [8:0]   gram_tone;
  logic [2:0]   gram_streams;
  logic         gram_holding;

  ldl_gram_buffer u_gram_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .bank_writable (bank_writable),
    .write_valid   (gram_write),
    .write_tone    (gram_write_tone),
    .write_streams (gram_write_streams),
    .write_data    (gram_write_data),
    .gram_ready    (gram_ready),
    .gram_read     (gram_read),
    .gram_data     (gram_data),
    .gram_tone     (gram_tone),
    .gram_streams  (gram_streams),
    .holding       (gram_holding)
  );

  // Update engine
  logic         factor_room;
  logic         set_valid;
  logic [8:0]   set_tone;
  logic [1:0]   set_index;
  logic [1:0]   set_perm;
  logic         set_last;
  logic [255:0] set_data;
  logic         tone_done;
  logic         pivot_nonpositive;
  logic         engine_busy;

  ldl_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .gram_ready        (gram_ready),
    .factor_room       (factor_room),
    .gram_read         (gram_read),
    .gram_data         (gram_data),
    .gram_tone         (gram_tone),
    .gram_streams      (gram_streams),
    .set_valid         (set_valid),
    .set_tone          (set_tone),
    .set_index         (set_index),
    .set_perm          (set_perm),
    .set_last          (set_last),
    .set_data          (set_data),
    .tone_done         (tone_done),
    .pivot_nonpositive (pivot_nonpositive),
    .busy              (engine_busy)
  );

  // Factor buffer
  logic         read_valid;
  logic [255:0] read_data;
  logic [8:0]   read_tone;
  logic [1:0]   read_perm;
  logic         read_last;
  logic         set_taken;
  logic         tone_sent;
  logic         factor_holding;

  ldl_factor_buffer u_factor_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .tone_admit  (gram_read),
    .factor_room (factor_room),
    .set_valid   (set_valid),
    .set_tone    (set_tone),
    .set_index   (set_index),
    .set_data    (set_data),
    .tone_done   (tone_done),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_tone   (read_tone),
    .read_perm   (read_perm),
    .read_last   (read_last),
    .set_taken   (set_taken),
    .tone_sent   (tone_sent),
    .holding     (factor_holding)
  );

  // Output skid
  ldl_output_skid u_output_skid (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (read_valid),
    .in_data    (read_data),
    .in_tone    (read_tone),
    .in_perm    (read_perm),
    .in_last    (read_last),
    .fac_valid  (fac_valid),
    .fac_ready  (fac_ready),
    .fac_data   (fac_data),
    .fac_tone   (fac_tone),
    .fac_perm   (fac_perm),
    .set_taken  (set_taken),
    .tone_sent  (tone_sent)
  );

  // Configuration handshake
  logic        config_enable;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_ready;
  logic [26:0] config_held;

  ldl_config_port u_config_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_request   (cfg_request),
    .cfg_valid     (cfg_valid),
    .cfg_noise     (cfg_noise),
    .cfg_shift     (cfg_shift),
    .config_enable (config_enable),
    .core_enable   (core_enable),
    .request       (config_request),
    .acknowledge   (config_acknowledge),
    .ready         (config_ready),
    .held_data     (config_held)
  );

  logic        queue_push;
  logic [26:0] queue_data;
  logic [1:0]  queue_level_next;
  logic        config_pulled;
  logic        push_lost;
  logic        core_in_reset;

  ldl_config_queue u_config_queue (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_sync_n),
    .scan_en       (scan_en),
    .push          (queue_push),
    .push_data     (queue_data),
    .enable        (config_enable),
    .core_in_reset (core_in_reset),
    .level_next    (queue_level_next),
    .pulled        (config_pulled),
    .push_lost     (push_lost),
    .request       (config_request),
    .acknowledge   (config_acknowledge),
    .ready         (config_ready),
    .held_data     (config_held)
  );

  // Status crossing
  logic        core_busy;
  logic        waiting_config_sync;
  logic        core_busy_sync;
  logic        pivot_event;
  logic        sequence_event;
  logic [31:0] packets_next;
  logic [31:0] tones_next;

  assign core_busy = packet_active | gram_holding | engine_busy | factor_holding;

  ldl_status_cdc u_status_cdc (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .core_busy           (core_busy),
    .waiting_config      (waiting_config),
    .pivot_nonpositive   (pivot_nonpositive),
    .sequence_error      (sequence_error),
    .tone_sent           (tone_sent),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .scan_en             (scan_en),
    .core_reset_fabric_n (core_reset_fabric_n),
    .config_pulled       (config_pulled),
    .waiting_config_sync (waiting_config_sync),
    .core_busy_sync      (core_busy_sync),
    .core_in_reset       (core_in_reset),
    .pivot_event         (pivot_event),
    .sequence_event      (sequence_event),
    .packets_next        (packets_next),
    .tones_next          (tones_next)
  );

  // Registers
  ldl_ahb_regs u_ahb_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_sync_n),
    .raw_rst_n        (fabric_rst_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .config_enable    (config_enable),
    .queue_push       (queue_push),
    .queue_data       (queue_data),
    .queue_level_next (queue_level_next),
    .config_pulled    (config_pulled),
    .push_lost        (push_lost),
    .waiting_config   (waiting_config_sync),
    .core_busy        (core_busy_sync),
    .core_in_reset    (core_in_reset),
    .pivot_event      (pivot_event),
    .sequence_event   (sequence_event),
    .packets_next     (packets_next),
    .tones_next       (tones_next)
  );

  // Scan chains are stitched in the layout database.
  assign scan_out = 16'd0;

endmodule
