// Gram buffer. Two single-port banks of 64 tones are used in turn: bank
// tone[6] holds tone tone[5:0]. The accumulator owns a bank until it has
// written the bank's last tone, and the engine side owns it from then until
// that tone has been read. The read side fetches the next tone ahead into a
// register, so the engine gets it in the cycle after its read pulse.
module ldl_gram_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic [1:0]   bank_writable,
  input  logic         write_valid,
  input  logic [8:0]   write_tone,
  input  logic [2:0]   write_streams,
  input  logic [255:0] write_data,

  output logic         gram_ready,
  input  logic         gram_read,
  output logic [255:0] gram_data,
  output logic [8:0]   gram_tone,
  output logic [2:0]   gram_streams,

  output logic         holding
);

  // Bank ownership, 1 while the accumulator owns the bank
  logic [1:0] writer_owns;

  // Read side
  logic       read_bank;
  logic [5:0] read_address;
  logic       fetch;
  logic       fetch_issued;
  logic       fetch_returned;
  logic       word_present;
  logic       release_bank;

  assign fetch = !word_present
              && !fetch_issued
              && !fetch_returned
              && !writer_owns[read_bank];

  assign release_bank = gram_read && read_address == 6'd63;

  // RAM inputs, all from flops beside the macros
  logic [255:0] ram_write_data;
  wire  [255:0] ram_read_data [2];
  wire  [2:0]   bank_block [2];
  wire  [2:0]   bank_streams [2];
  logic         write_data_clk;

  ldl_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .scan_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= write_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       bank_clk;
    logic       ram_enable;
    logic       ram_write;
    logic [5:0] ram_address;
    logic [2:0] block;
    logic [2:0] streams;

    assign write_here = write_valid && write_tone[6] == b;
    assign read_here = fetch && read_bank == b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writer_owns[b] <= 1'b1;
        ram_enable <= 1'b0;
      end else begin
        ram_enable <= write_here || read_here;
        if (write_here && write_tone[5:0] == 6'd63) begin
          writer_owns[b] <= 1'b0;
        end else if (release_bank && read_bank == b) begin
          writer_owns[b] <= 1'b1;
        end
      end
    end

    ldl_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_here || read_here),
      .scan_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      ram_write <= write_here;
      ram_address <= write_here ? write_tone[5:0] : read_address;
      if (write_here) begin
        block <= write_tone[8:6];
        streams <= write_streams;
      end
    end

    assign bank_block[b] = block;
    assign bank_streams[b] = streams;

    ldl_gram_ram u_ram (
      .clk          (clk),
      .scan_enable  (scan_en),
      .enable       (ram_enable),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (ram_write_data),
      .read_data    (ram_read_data[b])
    );

    // Each bank has one owner, so a bank is never read and written in one cycle.
    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
    assert property (@(posedge clk) disable iff (!rst_n) write_here |-> writer_owns[b]);
  end

  assign bank_writable = writer_owns;

  // Fetch ahead and hand over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_address <= '0;
      fetch_issued <= 1'b0;
      fetch_returned <= 1'b0;
      word_present <= 1'b0;
      holding <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      fetch_returned <= fetch_issued;
      if (fetch_returned) begin
        word_present <= 1'b1;
      end else if (gram_read) begin
        word_present <= 1'b0;
      end
      if (gram_read) begin
        read_address <= read_address + 6'd1;
      end
      if (release_bank) begin
        read_bank <= !read_bank;
      end
      holding <= writer_owns != 2'b11;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) gram_read |-> word_present);

  logic word_clk;

  ldl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_returned),
    .scan_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    gram_data <= ram_read_data[read_bank];
    gram_tone <= {bank_block[read_bank], read_address};
    gram_streams <= bank_streams[read_bank];
  end

  assign gram_ready = word_present;

endmodule
