// Decoder of the two blocks of a fetched word into the 8x4 pixel region.
module rfc_decoder
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_word,
  output logic [RETURN_BITS-1:0] out_pixels
);

  // LEVEL PRODUCTS
  function automatic logic [17:0] fraction_product(input logic [9:0] value, input logic [1:0] mode, input logic upper);
    logic [17:0] span;
    logic [17:0] product;
    span = {8'd0, value};
    case (mode)
      2'd0: product = upper ? (span << 7) + (span << 5) + (span << 3) + (span << 1) + span
                            : (span << 6) + (span << 4) + (span << 2) + span;
      2'd1: product = upper ? (span << 7) : (span << 6);
      2'd2: product = upper ? (span << 7) + (span << 6) : (span << 7);
      default: product = upper ? (span << 7) + (span << 5) : (span << 6) + (span << 5);
    endcase
    return product;
  endfunction

  // LEVEL GENERATION
  // Each mode's levels are formed in parallel and the code's mode picks one pair, which
  // keeps the mode select off the adders. The range wraps modulo 1024 for any code.
  logic [9:0]  block_min [2];
  logic [9:0]  block_max [2];
  logic [1:0]  block_mode [2];
  logic [31:0] block_indices [2];
  logic [9:0]  lower_level [2];
  logic [9:0]  upper_level [2];

  for (genvar block = 0; block < 2; block++) begin : g_block
    logic [CODE_BITS-1:0] code;
    logic [9:0]           range_value;
    logic [17:0]          lower_sum [4];
    logic [17:0]          upper_sum [4];

    assign code = in_word[CODE_BITS*block +: CODE_BITS];
    assign block_min[block] = code[9:0];
    assign block_max[block] = code[19:10];
    assign block_mode[block] = code[21:20];
    assign block_indices[block] = code[53:22];
    assign range_value = block_max[block] - block_min[block];

    always_comb begin
      for (int mode = 0; mode < 4; mode++) begin
        lower_sum[mode] = {block_min[block], 8'd128} + fraction_product(range_value, 2'(mode), 1'b0);
        upper_sum[mode] = {block_min[block], 8'd128} + fraction_product(range_value, 2'(mode), 1'b1);
      end
    end

    assign lower_level[block] = lower_sum[block_mode[block]][17:8];
    assign upper_level[block] = upper_sum[block_mode[block]][17:8];
  end

  // STAGE 1: LEVEL REGISTER
  logic level_clk;

  rfc_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  logic        level_valid;
  logic [9:0]  level [2][4];
  logic [31:0] level_indices [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= in_valid;
    end
  end

  always_ff @(posedge level_clk) begin
    for (int block = 0; block < 2; block++) begin
      level[block][0] <= block_min[block];
      level[block][1] <= lower_level[block];
      level[block][2] <= upper_level[block];
      level[block][3] <= block_max[block];
      level_indices[block] <= block_indices[block];
    end
  end

  // STAGE 2: OUTPUT REGISTER
  // The register loads while a word is in the level register and once more after it, to
  // return to zero. Reset holds the gate open so that the idle value is zero from the start.
  logic pixels_valid;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixels_valid <= 1'b0;
    end else begin
      pixels_valid <= level_valid;
    end
  end

  rfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (level_valid | pixels_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [RETURN_BITS-1:0] next_pixels;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) begin
        next_pixels[PIXEL_BITS*(8*y+x) +: PIXEL_BITS] = level[x/4][level_indices[x/4][2*(4*y+x%4) +: 2]] & {PIXEL_BITS{level_valid}};
      end
    end
  end

  always_ff @(posedge output_clk) begin
    out_pixels <= next_pixels;
  end

endmodule
