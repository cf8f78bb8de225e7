// Reset synchronizers and the equal-depth reset tree for the top and the partitions.
module rfc_reset_tree (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       top_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       top_ring_rst_n,
  output logic [7:0] bank_ring_rst_n
);

  // CORE RESET
  logic       core_sync_rst_n;
  logic       top_core_stage;
  logic [3:0] column_core_stage;    // one per partition column

  rfc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    top_core_stage <= core_sync_rst_n;
    column_core_stage <= {4{core_sync_rst_n}};
  end

  always_ff @(posedge clk) begin
    top_rst_n <= top_core_stage;
    for (int bank = 0; bank < 8; bank++) begin
      bank_rst_n[bank] <= column_core_stage[bank / 2];
    end
  end

  // RING RESET
  logic       ring_sync_rst_n;
  logic       top_ring_stage;
  logic [3:0] column_ring_stage;

  rfc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    top_ring_stage <= ring_sync_rst_n;
    column_ring_stage <= {4{ring_sync_rst_n}};
  end

  always_ff @(posedge ring_clk) begin
    top_ring_rst_n <= top_ring_stage;
    for (int bank = 0; bank < 8; bank++) begin
      bank_ring_rst_n[bank] <= column_ring_stage[bank / 2];
    end
  end

endmodule
