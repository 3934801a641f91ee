// Control units wired as in the top, without the data path
module control_harness (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        core_rst_sync_n,
  output logic        core_enable,
  input  logic        cfg_request,
  output logic        cfg_valid,
  output logic [23:0] cfg_noise,
  output logic [2:0]  cfg_shift,
  input  logic        waiting_config,
  input  logic        core_busy,
  input  logic        pivot_nonpositive,
  input  logic        sequence_error,
  input  logic        tone_sent
);

  logic fabric_rst_sync_n;
  logic core_reset_fabric_n;

  ldl_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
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

  logic        waiting_config_sync;
  logic        core_busy_sync;
  logic        pivot_event;
  logic        sequence_event;
  logic [31:0] packets_next;
  logic [31:0] tones_next;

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

endmodule
