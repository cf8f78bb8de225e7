// Band register stage next to a partition's pins.
module rfc_band_stage #(
  parameter int CONTROL_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [DATA_BITS-1:0]    data_in,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [DATA_BITS-1:0]    data_out
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
