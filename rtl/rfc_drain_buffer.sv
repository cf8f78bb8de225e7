// Eight-word drain queue that sends packed words to the top against its drain credits.
module rfc_drain_buffer
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic [1:0]           in_halves,
  input  logic [9:0]           in_row,
  input  logic [8:0]           in_column,
  input  logic                 in_frame,
  input  logic                 drain_credit,
  output logic                 drain_out_valid,
  output logic [WORD_BITS-1:0] drain_out_word,
  output logic [1:0]           drain_out_halves,
  output logic [9:0]           drain_out_row,
  output logic [8:0]           drain_out_column,
  output logic                 drain_out_frame,
  output logic [3:0]           word_count
);

  localparam int DEPTH = DRAIN_BUFFER_WORDS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = WORD_BITS + 2 + 10 + 9 + 1;

  // PARTITION INPUT REGISTER
  logic credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= drain_credit;
    end
  end

  // SEND CONDITION
  logic [3:0] credits;
  logic       send;

  assign send = (word_count != 4'd0) & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(DRAIN_CREDITS);
    end else begin
      credits <= credits + {3'b000, credit_return} - {3'b000, send};
    end
  end

  // QUEUE POINTERS
  // The packer launches a word only when this queue has room for it.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      word_count <= word_count + {3'b000, in_valid} - {3'b000, send};
    end
  end

  // ENTRIES
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic gated_clk;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {in_frame, in_column, in_row, in_halves, in_word};
    end

    assign entry[index] = stored;
  end

  // PARTITION OUTPUT REGISTER
  // Reset holds the gate open so that the word fields are zero, not unknown, after reset.
  logic output_clk;

  rfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= send;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      {drain_out_frame, drain_out_column, drain_out_row, drain_out_halves, drain_out_word} <= '0;
    end else begin
      {drain_out_frame, drain_out_column, drain_out_row, drain_out_halves, drain_out_word} <= entry[read_pointer];
    end
  end

endmodule
