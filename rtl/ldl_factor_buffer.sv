// Factor buffer of eight two-port macros in two banks of 256-bit rows, where a
// set goes to bank index[0], row {tone[5:0], index[1]}, with a valid flag per
// row and a complete flag per tone slot. The reader sends tones in order,
// and each tone's written sets in index order once the engine has finished
// the tone; the stream that is last follows from how many sets come after.
// A room counter holds the engine to 64 tones admitted and not fully sent.
module ldl_factor_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tone_admit,
  output logic         factor_room,

  input  logic         set_valid,
  input  logic [8:0]   set_tone,
  input  logic [1:0]   set_index,
  input  logic [255:0] set_data,
  input  logic         tone_done,

  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [8:0]   read_tone,
  output logic [1:0]   read_perm,
  output logic         read_last,
  input  logic         set_taken,
  input  logic         tone_sent,

  output logic         holding
);

  localparam int SLOTS = 64;

  // Room for admitted tones
  logic [6:0] admitted;
  logic [6:0] admitted_next;

  assign admitted_next = admitted + 7'(tone_admit) - 7'(tone_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= '0;
      factor_room <= 1'b1;
      holding <= 1'b0;
    end else begin
      admitted <= admitted_next;
      factor_room <= admitted_next < 7'd64;
      holding <= admitted_next != 7'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) tone_admit |-> factor_room);

  // Write registers beside the macros
  logic [1:0]   write_enable;
  logic [6:0]   write_row;
  logic [255:0] write_word;
  logic         write_clk;

  ldl_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (set_valid),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= set_valid && !set_index[0];
      write_enable[1] <= set_valid && set_index[0];
    end
  end

  always_ff @(posedge write_clk) begin
    write_row <= {set_tone[5:0], set_index[1]};
    write_word <= set_data;
  end

  // Reader state
  logic [8:0] send_tone;
  logic [5:0] send_slot;
  logic [3:0] pending;
  logic       complete;
  logic [1:0] outstanding;
  logic       issue;
  logic [1:0] issue_index;
  logic [3:0] higher;
  logic [1:0] issue_perm;
  logic       issue_last;

  // Row and tone flags, one clock gate per tone slot
  wire  [3:0] row_valid [SLOTS];
  wire        tone_complete [SLOTS];

  assign send_slot = send_tone[5:0];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       write_here;
    logic       clear_here;
    logic       slot_clk;
    logic [3:0] rows;
    logic       finished;

    assign write_here = set_valid && set_tone[5:0] == s;
    assign clear_here = issue && send_slot == s;

    // The gate also opens in reset, so the synchronous clear reaches the flags.
    ldl_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_here || clear_here || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        rows <= '0;
        finished <= 1'b0;
      end else begin
        if (write_here) begin
          rows[set_index] <= 1'b1;
        end
        if (write_here && tone_done) begin
          finished <= 1'b1;
        end
        if (clear_here) begin
          rows[issue_index] <= 1'b0;
        end
        if (clear_here && issue_last) begin
          finished <= 1'b0;
        end
      end
    end

    assign row_valid[s] = rows;
    assign tone_complete[s] = finished;
  end

  assert property (@(posedge clk) disable iff (!rst_n) tone_done |-> set_valid);
  assert property (@(posedge clk) disable iff (!rst_n) set_valid |-> 9'(set_tone - send_tone) < 9'd64);
  assert property (@(posedge clk) disable iff (!rst_n) set_valid |-> !tone_complete[set_tone[5:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) set_valid |-> !row_valid[set_tone[5:0]][set_index]);

  // Pick the lowest pending row of the tone being sent
  assign pending = row_valid[send_slot];
  assign complete = tone_complete[send_slot];
  assign issue = complete && pending != 4'd0 && outstanding != 2'd2;

  always_comb begin
    issue_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (pending[i]) begin
        issue_index = 2'(i);
      end
    end
  end

  assign higher = pending & ~((4'b0010 << issue_index) - 4'd1);
  assign issue_perm = 2'(higher[1]) + 2'(higher[2]) + 2'(higher[3]);
  assign issue_last = higher == 4'd0;

  // A set is outstanding from its read until it leaves the output skid, and
  // the skid holds two, so the reader never has to be stopped mid-read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_tone <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(issue) - 2'(set_taken);
      if (issue && issue_last) begin
        send_tone <= send_tone + 9'd1;
      end
    end
  end

  // Read registers beside the macros, then the set's details alongside
  logic [1:0]   read_enable;
  logic [6:0]   read_row;
  logic         issued_valid;
  logic         issued_bank;
  logic [8:0]   issued_tone;
  logic [1:0]   issued_perm;
  logic         issued_last;
  logic         returned_bank;
  logic         read_clk;
  logic         return_clk;
  logic [255:0] bank_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_enable[0] <= issue && !issue_index[0];
      read_enable[1] <= issue && issue_index[0];
      issued_valid <= issue;
      read_valid <= issued_valid;
    end
  end

  ldl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= {send_slot, issue_index[1]};
    issued_bank <= issue_index[0];
    issued_tone <= send_tone;
    issued_perm <= issue_perm;
    issued_last <= issue_last;
  end

  ldl_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .scan_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    returned_bank <= issued_bank;
    read_tone <= issued_tone;
    read_perm <= issued_perm;
    read_last <= issued_last;
  end

  assign read_data = bank_data[returned_bank];

  // Macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_slice
      ldl_factor_ram u_ram (
        .clk           (clk),
        .scan_enable   (scan_en),
        .write_enable  (write_enable[b]),
        .write_address (write_row),
        .write_data    (write_word[64*k +: 64]),
        .read_enable   (read_enable[b]),
        .read_address  (read_row),
        .read_data     (bank_data[b][64*k +: 64])
      );
    end

    // Rows are read only after the tone is complete, and rewritten only
    // after the tone has left, so a row is never written and read at one edge.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_enable[b] && read_enable[b] && write_row == read_row));
  end

endmodule
