// Drain receive queues and the merge of partner words into AXI beats.
module rfc_drain_merge
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    drain_valid,
  input  logic [1023:0] drain_word,
  input  logic [15:0]   drain_halves,
  input  logic [79:0]   drain_row,
  input  logic [71:0]   drain_column,
  input  logic [7:0]    drain_frame,
  output logic [7:0]    drain_credit,
  input  logic [7:0]    flush_timeout,
  input  logic          beat_space,
  output logic          beat_taking,
  output logic          beat_valid,
  output logic [255:0]  beat_data,
  output logic [3:0]    beat_blocks,    // valid 8-byte blocks, lowest address first
  output logic [9:0]    beat_row,
  output logic [7:0]    beat_column,    // word column of the even word, halved
  output logic          beat_frame
);

  localparam int COLUMNS = BANKS / 2;
  localparam int ENTRY_BITS = 147;      // frame, word column div 8, row, halves, word

  logic [BANKS-1:0] head_valid;
  logic [ENTRY_BITS-1:0] head_data [BANKS];
  logic [$clog2(DRAIN_CREDITS+1)-1:0] queue_count [BANKS];
  logic [BANKS-1:0] take;
  logic [7:0] age [BANKS];
  logic [7:0] age_step [BANKS];
  logic [BANKS-1:0] expired;

  logic [127:0] head_word [BANKS];
  logic [1:0] head_halves [BANKS];
  logic [9:0] head_row [BANKS];
  logic [5:0] head_group [BANKS];
  logic head_frame [BANKS];

  logic [COLUMNS-1:0] partner;
  logic [COLUMNS-1:0] column_ready;
  logic [COLUMNS-1:0] take_even;
  logic [COLUMNS-1:0] take_odd;
  logic [COLUMNS-1:0] odd_turn;
  logic [COLUMNS-1:0] column_grant;

  logic [3:0] column_blocks [COLUMNS];
  logic [9:0] column_row [COLUMNS];
  logic [5:0] column_group [COLUMNS];
  logic [COLUMNS-1:0] column_frame;
  logic [255:0] merged_data;
  logic [3:0] merged_blocks;
  logic [9:0] merged_row;
  logic [7:0] merged_column;
  logic merged_frame;

  // RECEIVE QUEUES
  // Bits [2:0] of a word column equal the bank number, so only bits [8:3] are kept.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rfc_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (DRAIN_CREDITS)
    ) u_receive (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (drain_valid[bank]),
      .push_data  ({drain_frame[bank], drain_column[9*bank+3 +: 6], drain_row[10*bank +: 10],
                    drain_halves[2*bank +: 2], drain_word[128*bank +: 128]}),
      .pop        (take[bank]),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank]),
      .count      (queue_count[bank])
    );

    assign head_word[bank] = head_data[bank][127:0];
    assign head_halves[bank] = head_data[bank][129:128];
    assign head_row[bank] = head_data[bank][139:130];
    assign head_group[bank] = head_data[bank][145:140];
    assign head_frame[bank] = head_data[bank][146];

    // AGE AT THE HEAD
    // The timeout compare is registered, with the outcome for a fresh head
    // chosen late, so that it stays off the grant path.
    assign age_step[bank] = (age[bank] == 8'hff) ? age[bank] : age[bank] + 8'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[bank] <= '0;
        expired[bank] <= 1'b0;
      end else if (!head_valid[bank] || take[bank]) begin
        age[bank] <= '0;
        expired[bank] <= (flush_timeout == '0);
      end else begin
        age[bank] <= age_step[bank];
        expired[bank] <= (age_step[bank] >= flush_timeout);
      end
    end
  end

  // PAIRING PER PARTITION COLUMN
  // Two heads that are not partners leave one at a time, taking turns, so that
  // banks holding words in a different row order cannot block each other.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      partner[column] = head_valid[2*column] && head_valid[2*column+1]
                        && (head_frame[2*column] == head_frame[2*column+1])
                        && (head_row[2*column] == head_row[2*column+1])
                        && (head_group[2*column] == head_group[2*column+1]);
      column_ready[column] = (head_valid[2*column] && head_valid[2*column+1])
                             || (head_valid[2*column] && expired[2*column])
                             || (head_valid[2*column+1] && expired[2*column+1]);
      take_even[column] = partner[column]
                          || (head_valid[2*column] && head_valid[2*column+1] && !odd_turn[column])
                          || (head_valid[2*column] && !head_valid[2*column+1]);
      take_odd[column] = partner[column]
                         || (head_valid[2*column] && head_valid[2*column+1] && odd_turn[column])
                         || (!head_valid[2*column] && head_valid[2*column+1]);
    end
  end

  rfc_round_robin u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (column_ready),
    .enable  (beat_space),
    .grant   (column_grant)
  );

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      take[2*column] = column_grant[column] && take_even[column];
      take[2*column+1] = column_grant[column] && take_odd[column];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_turn <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (column_grant[column] && head_valid[2*column] && head_valid[2*column+1] && !partner[column]) begin
          odd_turn[column] <= !odd_turn[column];
        end
      end
    end
  end

  // BEAT SELECT
  // Each column prepares its beat before arbitration, so the grant only drives
  // an AND-OR.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_blocks[column] = {{2{take_odd[column]}} & head_halves[2*column+1],
                               {2{take_even[column]}} & head_halves[2*column]};
      if (take_even[column]) begin
        column_row[column] = head_row[2*column];
        column_group[column] = head_group[2*column];
        column_frame[column] = head_frame[2*column];
      end else begin
        column_row[column] = head_row[2*column+1];
        column_group[column] = head_group[2*column+1];
        column_frame[column] = head_frame[2*column+1];
      end
    end
  end

  always_comb begin
    merged_data = '0;
    merged_blocks = '0;
    merged_row = '0;
    merged_column = '0;
    merged_frame = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      merged_data = merged_data | ({256{column_grant[column]}} & {head_word[2*column+1], head_word[2*column]});
      merged_blocks = merged_blocks | ({4{column_grant[column]}} & column_blocks[column]);
      merged_row = merged_row | ({10{column_grant[column]}} & column_row[column]);
      merged_column = merged_column | ({8{column_grant[column]}} & {column_group[column], 2'(column)});
      merged_frame = merged_frame | (column_grant[column] && column_frame[column]);
    end
  end

  // BEAT REGISTER
  assign beat_taking = |column_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      drain_credit <= '0;
    end else begin
      beat_valid <= |column_grant;
      drain_credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (|column_grant) begin
      beat_data <= merged_data;
      beat_blocks <= merged_blocks;
      beat_row <= merged_row;
      beat_column <= merged_column;
      beat_frame <= merged_frame;
    end
  end

endmodule
