// AHB-Lite register file of the fabric domain, with zero wait states.
// A write lands at the end of its data phase. A read loads ahb_hrdata at the
// end of its address phase with the value that the register takes at that
// same edge, so it sees the write of the transfer just before it. After a
// fabric reset, ahb_hreadyout holds an early access until the registers run.
module ldl_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        config_enable,
  output logic        queue_push,
  output logic [26:0] queue_data,
  input  logic [1:0]  queue_level_next,
  input  logic        config_pulled,
  input  logic        push_lost,

  input  logic        waiting_config,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic        pivot_event,
  input  logic        sequence_event,
  input  logic [31:0] packets_next,
  input  logic [31:0] tones_next
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CONTROL = 3'd1;
  localparam logic [2:0] ADDR_QUEUE = 3'd2;
  localparam logic [2:0] ADDR_STATUS = 3'd3;
  localparam logic [2:0] ADDR_INT_STATUS = 3'd4;
  localparam logic [2:0] ADDR_INT_ENABLE = 3'd5;
  localparam logic [2:0] ADDR_PACKETS = 3'd6;
  localparam logic [2:0] ADDR_TONES = 3'd7;

  // Address phase decode
  logic       address_valid;
  logic       address_read;
  logic       address_write;
  logic       address_mapped;
  logic       address_word;
  logic [2:0] address_index;

  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_read = address_valid & ~ahb_hwrite;
  assign address_write = address_valid & ahb_hwrite;
  assign address_mapped = (ahb_haddr[11:5] == 7'd0);
  assign address_word = (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2);
  assign address_index = ahb_haddr[4:2];

  // Write address capture
  // The select flops have no reset because write_pending qualifies them.
  logic       write_pending;
  logic [3:0] write_select;
  logic [3:0] write_select_next;
  logic       capture_clk;

  assign write_select_next[0] = address_mapped & address_word & (address_index == ADDR_CONTROL);
  assign write_select_next[1] = address_mapped & address_word & (address_index == ADDR_QUEUE);
  assign write_select_next[2] = address_mapped & address_word & (address_index == ADDR_INT_STATUS);
  assign write_select_next[3] = address_mapped & address_word & (address_index == ADDR_INT_ENABLE);

  ldl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (address_write),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_select <= write_select_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= address_write;
    end
  end

  // Data phase writes
  logic write_control;
  logic write_int_status;
  logic write_int_enable;

  assign write_control = write_pending & write_select[0];
  assign queue_push = write_pending & write_select[1];
  assign write_int_status = write_pending & write_select[2];
  assign write_int_enable = write_pending & write_select[3];
  assign queue_data = ahb_hwdata[26:0];

  // Control and interrupt enable
  logic       control_enable;
  logic [3:0] int_enable;
  logic       control_enable_next;
  logic [3:0] int_enable_next;
  logic       setup_clk;

  assign control_enable_next = write_control ? ahb_hwdata[0] : control_enable;
  assign int_enable_next = write_int_enable ? ahb_hwdata[3:0] : int_enable;

  ldl_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (write_control | write_int_enable | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      int_enable <= 4'd0;
    end else begin
      control_enable <= control_enable_next;
      int_enable <= int_enable_next;
    end
  end

  assign config_enable = control_enable;

  // Interrupt status
  // A hardware event wins over a write-one-to-clear of the same bit.
  logic [3:0] int_status;
  logic [3:0] int_status_next;
  logic [3:0] int_events;
  logic [3:0] int_clear;
  logic       int_status_clk;

  assign int_events = {sequence_event, pivot_event, push_lost, config_pulled};
  assign int_clear = write_int_status ? ahb_hwdata[3:0] : 4'd0;
  assign int_status_next = (int_status & ~int_clear) | int_events;

  ldl_clock_gate u_int_status_gate (
    .clk         (clk),
    .enable      (write_int_status | (|int_events) | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (int_status_clk)
  );

  always_ff @(posedge int_status_clk) begin
    if (!rst_n) begin
      int_status <= 4'd0;
    end else begin
      int_status <= int_status_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(int_status_next & int_enable_next);
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        read_clk;

  assign status_word = {27'd0, core_in_reset, core_busy, waiting_config, queue_level_next};

  always_comb begin
    read_word = 32'd0;
    if (address_mapped) begin
      case (address_index)
        ADDR_ID: read_word = ID_VALUE;
        ADDR_CONTROL: read_word = {31'd0, control_enable_next};
        ADDR_QUEUE: read_word = 32'd0;
        ADDR_STATUS: read_word = status_word;
        ADDR_INT_STATUS: read_word = {28'd0, int_status_next};
        ADDR_INT_ENABLE: read_word = {28'd0, int_enable_next};
        ADDR_PACKETS: read_word = packets_next;
        ADDR_TONES: read_word = tones_next;
      endcase
    end
  end

  ldl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (address_read | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_word;
    end
  end

  // Ready and response
  // ahb_hreadyout is high while the raw reset is low, as the bus expects, and
  // rises again with the synchronized release, which is a flop output in
  // functional mode. The registers take an address phase from that edge on.
  assign ahb_hreadyout = rst_n | ~raw_rst_n;
  assign ahb_hresp = 1'b0;

endmodule
