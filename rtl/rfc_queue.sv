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
  logic [COUNT_BITS-1:0] stored;
  logic head_load;
  logic from_store;
  logic bypass;
  logic store_write;
  logic [COUNT_BITS-1:0] stored_load;
  logic [COUNT_BITS-1:0] stored_hold;
  logic [COUNT_BITS-1:0] stored_next;
  logic [WIDTH-1:0] store_head;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // HEAD CONTROL
  // The head reloads when it is empty or popped, from the ring if it holds
  // anything, otherwise straight from the push. The pop is often a late input,
  // so every next value is prepared for both cases and the pop selects.
  assign head_load = !head_valid || pop;
  assign from_store = head_load && (stored != '0);
  assign bypass = head_load && (stored == '0) && push;
  assign store_write = push && !bypass;

  always_comb begin
    if (stored != '0) begin
      stored_load = stored + COUNT_BITS'(push) - 1'b1;
    end else begin
      stored_load = '0;
    end
    stored_hold = stored + COUNT_BITS'(push);
    stored_next = head_load ? stored_load : stored_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (stored != '0) || push;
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

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= (stored != '0) ? store_head : push_data;
    end
  end

  // RING
  always_ff @(posedge clk) begin
    if (store_write) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_store) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored_next;
    end
  end

  assign count = stored + COUNT_BITS'(head_valid);

endmodule
