// Four-word fill queue in front of the macros, returning one credit per word written.
module rfc_fill_buffer
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 fill_in_valid,
  input  logic [4:0]           fill_in_slot,
  input  logic [5:0]           fill_in_column,
  input  logic [WORD_BITS-1:0] fill_in_word,
  output logic                 head_valid,
  output logic [7:0]           head_address,
  output logic [1:0]           head_macro,
  output logic [WORD_BITS-1:0] head_word,
  input  logic                 head_written,
  output logic                 fill_credit,
  output logic [2:0]           word_count
);

  // The head word sits in its own register, which drives the macro pins directly.
  // Up to three more words wait behind it, which makes FILL_CREDITS in all.
  localparam int DEPTH = FILL_CREDITS - 1;
  localparam int ENTRY_BITS = 8 + 2 + WORD_BITS;

  // PARTITION INPUT REGISTER
  logic                 input_valid;
  logic [4:0]           input_slot;
  logic [5:0]           input_column;
  logic [WORD_BITS-1:0] input_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_slot <= fill_in_slot;
    input_column <= fill_in_column;
    input_word <= fill_in_word;
  end

  // MACRO ADDRESS
  logic [8:0]            input_row;
  logic [ENTRY_BITS-1:0] input_entry;

  assign input_row = {input_slot, input_column[5:2]} - {4'b0000, input_slot};
  assign input_entry = {input_row[7:0], input_column[1:0], input_word};

  // QUEUE CONTROL
  // The top never has more than FILL_CREDITS words outstanding, so the queue cannot overflow.
  logic [1:0] queue_count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       head_open;
  logic       queue_pop;
  logic       queue_push;
  logic       head_load;

  assign head_open = !head_valid | head_written;
  assign queue_pop = head_open & (queue_count != 2'd0);
  assign queue_push = input_valid & !(head_open & (queue_count == 2'd0));
  assign head_load = queue_pop | (head_open & input_valid);

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  logic [1:0] queue_count_next;
  logic [1:0] read_pointer_next;

  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  assign read_pointer_next = queue_pop ? next_pointer(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
      word_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      read_pointer <= read_pointer_next;
      queue_count <= queue_count_next;
      head_valid <= head_load | (head_valid & !head_written);
      word_count <= word_count + {2'b00, input_valid} - {2'b00, head_written};
    end
  end

  // HEAD SOURCE
  // The source of the next head load is decided a cycle early and held one-hot, because
  // its selects fan out over the whole word.
  logic             source_input;
  logic [DEPTH-1:0] source_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_input <= 1'b1;
      source_entry <= '0;
    end else begin
      source_input <= (queue_count_next == 2'd0);
      for (int index = 0; index < DEPTH; index++) begin
        source_entry[index] <= (queue_count_next != 2'd0) & (read_pointer_next == 2'(index));
      end
    end
  end

  // QUEUE ENTRIES
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] stored;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= input_entry;
    end

    assign entry[index] = stored;
  end

  // HEAD REGISTER
  logic                  head_clk;
  logic [ENTRY_BITS-1:0] head_next;

  always_comb begin
    head_next = source_input ? input_entry : '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (source_entry[index]) begin
        head_next = head_next | entry[index];
      end
    end
  end

  // Reset holds the gate open and clears the head, so the macro pins are never unknown.
  rfc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      {head_address, head_macro, head_word} <= '0;
    end else begin
      {head_address, head_macro, head_word} <= head_next;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= head_written;
    end
  end

endmodule
