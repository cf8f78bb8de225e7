// Two-entry register slice for one AXI valid-ready channel.
module rfc_axi_slice #(
  parameter int WIDTH = 8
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
  logic pending;                        // a beat for the output register
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  (* keep *) logic data_load;           // output data register empty or leaving

  assign push = in_valid && in_ready;
  assign pending = skid_valid || push;

  // OUTPUT REGISTER
  // The ready input reaches each control register through one gate, and the
  // data register only as its enable. The enable is a kept net so that
  // synthesis does not fold the ready into the data select.
  assign data_load = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pending || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID REGISTER
  // in_ready is low whenever the skid register is full, so a push always finds
  // it empty and may write it whether or not the output register moves.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= out_valid && !out_ready && pending;
      in_ready <= out_ready || !(out_valid && pending);
    end
  end

endmodule
