// Two-entry writeback skid buffer that extends the block row of each entry.
module rfc_wb_skid
  import rfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [175:0] wb_data,
  input  logic [9:0]   drain_window,
  input  logic         drain_frame_select,
  input  logic         pop,              // only with head_valid
  output logic         head_valid,
  output logic         head_drop,        // block column above 959
  output logic [7:0]   head_bank,        // one-hot
  output logic [159:0] head_pixels,
  output logic [9:0]   head_row,
  output logic [9:0]   head_column,
  output logic         head_frame
);

  // Entries stay in place and a read pointer selects the head, so that a pop
  // only moves a few control bits. Each entry holds the block as received with
  // the window and frame bit in force at its handshake. The head's valid, bank
  // and drop flags are kept in registers of their own for the arbiters.
  logic [175:0] entry_data [2];
  logic [9:0] entry_window [2];
  logic entry_frame [2];
  logic [9:0] entry_row [2];
  logic [7:0] entry_bank [2];
  logic [1:0] entry_drop;
  logic [7:0] push_bank;
  logic push_drop;
  logic [1:0] full;
  logic [1:0] full_next;
  logic write_slot;
  logic read_slot;
  logic read_next;
  logic push;
  logic [1:0] count;
  logic [1:0] count_next;

  assign push = wb_valid && wb_ready;

  // STORAGE
  // The write slot is empty whenever wb_ready is high, so it loads in every such
  // cycle and a push only moves the pointer past it. This keeps wb_valid off
  // the entries' enables.
  always_ff @(posedge clk) begin
    if (wb_ready) begin
      entry_data[write_slot] <= wb_data;
      entry_window[write_slot] <= drain_window;
      entry_frame[write_slot] <= drain_frame_select;
    end
  end

  // BANK AND DROP FLAGS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      push_bank[bank] = (wb_data[163:161] == 3'(bank));
    end
  end

  assign push_drop = (wb_data[169:166] == 4'hf);

  always_ff @(posedge clk) begin
    if (wb_ready) begin
      entry_bank[write_slot] <= push_bank;
      entry_drop[write_slot] <= push_drop;
    end
  end

  // ROW EXTENSION
  // Full row = W + ((row6 - W) mod 64), on 10 bits, worked out on each entry
  // before the head select.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_row[slot] = entry_window[slot] + {4'd0, entry_data[slot][175:170] - entry_window[slot][5:0]};
    end
  end

  assign head_pixels = entry_data[read_slot][159:0];
  assign head_row = entry_row[read_slot];
  assign head_column = entry_data[read_slot][169:160];
  assign head_frame = entry_frame[read_slot];

  // POINTERS
  always_comb begin
    full_next = full;
    if (push) begin
      full_next[write_slot] = 1'b1;
    end
    if (pop) begin
      full_next[read_slot] = 1'b0;
    end
  end

  assign read_next = read_slot ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      full <= full_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_next;
      head_valid <= full_next[read_next];
    end
  end

  // HEAD FLAGS
  // Without a push the write slot stays empty, so a head taken from it is not
  // valid and its flags are free.
  always_ff @(posedge clk) begin
    if (wb_ready && (write_slot == read_next)) begin
      head_bank <= push_bank;
      head_drop <= push_drop;
    end else begin
      head_bank <= entry_bank[read_next];
      head_drop <= entry_drop[read_next];
    end
  end

  // READY
  assign count = 2'(full[0]) + 2'(full[1]);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready <= 1'b0;
    end else begin
      wb_ready <= (count_next != 2'd2);
    end
  end

endmodule
