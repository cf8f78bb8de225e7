// Two-entry register slice for one AXI valid-ready channel.
module rfc_axi_slice #(
  parameter int WIDTH = 8,
  parameter int GROUP = 32              // output bits under each copy of the read slot
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic push;
  logic second;                         // both entries full
  logic pending;                        // a beat for the head after a pop
  logic write_slot;
  logic read_slot;
  logic [WIDTH-1:0] entry [2];

  localparam int COPIES = (WIDTH + GROUP - 1) / GROUP;

  (* keep *) logic [COPIES-1:0] read_copy;   // read slot, one copy for each group of output bits
  (* keep *) logic [COPIES-1:0] copy_popped; // next copies if the head leaves
  (* keep *) logic [COPIES-1:0] copy_held;   // next copies if it stays

  assign push = in_valid && in_ready;
  assign second = out_valid && !in_ready;
  assign pending = second || push;
  assign write_slot = read_slot ^ out_valid;

  // ENTRIES
  // Entries stay in place and the read slot selects the head, so the ready
  // input moves only the control registers below and never reaches a data
  // enable. A push always finds the write slot empty, because in_ready is
  // low while both entries are full.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= in_data;
    end
  end

  // The read slot is copied for each group of output bits, so that no select
  // net spans the whole port. Synthesis must keep the copies apart.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] = entry[read_copy[bit_index / GROUP]][bit_index];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      out_valid <= pending || (out_valid && !out_ready);
      in_ready <= out_ready || !(out_valid && pending);
      read_slot <= read_slot ^ (out_valid && out_ready);
    end
  end

  // The copies' next values are formed from registers alone, reset included, so that the ready
  // input meets them only at the last select. The nets are kept so that synthesis does not fold
  // the ready back into the toggle and the reset.
  assign copy_popped = rst_n ? (read_copy ^ {COPIES{out_valid}}) : '0;
  assign copy_held = rst_n ? read_copy : '0;

  always_ff @(posedge clk) begin
    read_copy <= out_ready ? copy_popped : copy_held;
  end

endmodule
