// First-in first-out queue whose head is held in a register.
module rfc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,          // only with head_valid
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;

  logic [WIDTH-1:0] entry [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;        // entries behind the head
  (* keep *) logic head_load;
  (* keep *) logic head_enable;         // head_load, for the data register alone
  logic take;
  logic [COUNT_BITS-1:0] stored_load;
  logic [COUNT_BITS-1:0] stored_hold;
  logic [WIDTH-1:0] store_head;
  (* keep *) logic [WIDTH-1:0] head_next;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // RING
  // Every push is written at the write pointer, also one that goes straight to
  // the head, so the ring write never depends on the pop. The read pointer then
  // steps past every entry the head takes.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // The ring need not be a power of two long, so the read is an AND-OR
  // over the entries that exist.
  always_comb begin
    store_head = '0;
    for (int index = 0; index < STORE; index++) begin
      store_head = store_head | ({WIDTH{read_pointer == POINTER_BITS'(index)}} & entry[index]);
    end
  end

  // HEAD
  // The pop is often a late input, so it only enables the head register and
  // selects among counts prepared for both cases. The next head is chosen by
  // the registered count alone. The enable, its copy for the control and the
  // next head are kept nets, so that synthesis neither folds the pop into the
  // data select nor hangs the pointers on the buffers of the wide enable.
  assign head_load = !head_valid || pop;
  assign head_enable = !head_valid || pop;
  assign take = head_load && ((stored != '0) || push);
  assign head_next = (stored != '0) ? store_head : push_data;

  always_ff @(posedge clk) begin
    if (head_enable) begin
      head_data <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (stored != '0) || push;
    end
  end

  // POINTERS
  always_comb begin
    stored_hold = stored + COUNT_BITS'(push);
    if (stored != '0) begin
      stored_load = stored + COUNT_BITS'(push) - 1'b1;
    end else begin
      stored_load = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (take) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= head_load ? stored_load : stored_hold;
    end
  end

  assign count = stored + COUNT_BITS'(head_valid);

endmodule
