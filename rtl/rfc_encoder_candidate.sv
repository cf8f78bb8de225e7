// One candidate level placement of the encoder, from its levels to the error of the block.
module rfc_encoder_candidate
  import rfc_pkg::*;
#(
  parameter logic [1:0] MODE = 2'd0
) (
  input  logic                  level_clk,      // gated clocks of stages 3 to 5
  input  logic                  error_clk,
  input  logic                  sum_clk,
  input  logic [9:0]            range_value,    // max - min, stage 2 register
  input  logic [BLOCK_BITS-1:0] offset_low,     // pixel - min, stage 3 register
  input  logic [BLOCK_BITS-1:0] offset_high,    // max - pixel, from the stage 3 register
  output logic [12:0]           error_top,      // stage 5 register, pixel rows 0 and 1
  output logic [12:0]           error_bottom,   // stage 5 register, pixel rows 2 and 3
  output logic [31:0]           indices         // stage 5 register
);

  // LEVEL PRODUCTS
  // Levels are kept relative to min: q1 = L1 - min, q2 = L2 - min, d = max - min, and a
  // pixel's offset is r = pixel - min. The sum q2 + d is taken as one product with the
  // fraction A2 + 256, which is exact because d is whole.
  function automatic logic [18:0] fraction_product(input logic [9:0] value, input logic upper);
    logic [18:0] span;
    logic [18:0] product;
    span = {9'd0, value};
    case (MODE)
      2'd0: product = upper ? (span << 7) + (span << 5) + (span << 3) + (span << 1) + span
                            : (span << 6) + (span << 4) + (span << 2) + span;
      2'd1: product = upper ? (span << 7) : (span << 6);
      2'd2: product = upper ? (span << 7) + (span << 6) : (span << 7);
      default: product = upper ? (span << 7) + (span << 5) : (span << 6) + (span << 5);
    endcase
    return product;
  endfunction

  logic [18:0] lower_product;
  logic [18:0] upper_product;
  logic [18:0] midpoint_product;

  always_comb begin
    lower_product = fraction_product(range_value, 1'b0) + 19'd128;
    upper_product = fraction_product(range_value, 1'b1) + 19'd128;
    midpoint_product = fraction_product(range_value, 1'b1) + {1'b0, range_value, 8'd128};
  end

  // STAGE 3: LEVEL REGISTER
  logic [9:0]  lower_level;      // q1 = L1 - min
  logic [9:0]  upper_level;      // q2 = L2 - min
  logic [10:0] upper_midpoint;   // q2 + d = L2 + L3 - 2*min

  always_ff @(posedge level_clk) begin
    lower_level <= lower_product[17:8];
    upper_level <= upper_product[17:8];
    upper_midpoint <= midpoint_product[18:8];
  end

  // NEAREST LEVEL AND ERROR
  // The index is the count of level midpoints below the pixel (2r > q1, q1 + q2, q2 + d).
  // Where two levels are equal a strict count could pass the lower one, but for these four
  // fraction pairs no range and offset does so (checked over all of them), so the count is
  // the lowest nearest index. A negative difference to an inner level is kept inverted and
  // its missing one is added in the half sum, which saves a second subtractor.
  logic [1:0] pixel_index [BLOCK_PIXELS];
  logic [9:0] pixel_error [BLOCK_PIXELS];
  logic       pixel_error_one [BLOCK_PIXELS];

  for (genvar pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin : g_pixel
    logic [9:0]  low;
    logic [9:0]  high;
    logic [11:0] doubled;
    logic [11:0] lower_complement;
    logic [11:0] upper_complement;
    logic [11:0] row_sum;
    logic [10:0] row_majority;
    logic [11:0] balance;
    logic        past_lower;
    logic        past_middle;
    logic        past_upper;
    logic [10:0] lower_difference;
    logic [10:0] upper_difference;

    assign low = offset_low[PIXEL_BITS*pixel +: PIXEL_BITS];
    assign high = offset_high[PIXEL_BITS*pixel +: PIXEL_BITS];

    // 2r > q1 + q2 as the sign of 2r + ~q1 + ~q2 + 1, one carry-save row then one adder
    always_comb begin
      doubled = {1'b0, low, 1'b0};
      lower_complement = ~{2'b00, lower_level};
      upper_complement = ~{2'b00, upper_level};
      row_sum = doubled ^ lower_complement ^ upper_complement;
      row_majority = (doubled[10:0] & lower_complement[10:0]) | (doubled[10:0] & upper_complement[10:0]) | (lower_complement[10:0] & upper_complement[10:0]);
      balance = row_sum + {row_majority, 1'b0} + 12'd1;
    end

    always_comb begin
      past_lower = doubled[10:0] > {1'b0, lower_level};
      past_middle = !balance[11];
      past_upper = doubled[10:0] > upper_midpoint;
    end

    always_comb begin
      lower_difference = {1'b0, low} - {1'b0, lower_level};
      upper_difference = {1'b0, low} - {1'b0, upper_level};
    end

    // index select
    always_comb begin
      pixel_error_one[pixel] = 1'b0;
      if (past_upper) begin
        pixel_index[pixel] = 2'd3;
        pixel_error[pixel] = high;
      end else if (past_middle) begin
        pixel_index[pixel] = 2'd2;
        pixel_error[pixel] = upper_difference[9:0] ^ {PIXEL_BITS{upper_difference[10]}};
        pixel_error_one[pixel] = upper_difference[10];
      end else if (past_lower) begin
        pixel_index[pixel] = 2'd1;
        pixel_error[pixel] = lower_difference[9:0] ^ {PIXEL_BITS{lower_difference[10]}};
        pixel_error_one[pixel] = lower_difference[10];
      end else begin
        pixel_index[pixel] = 2'd0;
        pixel_error[pixel] = low;
      end
    end
  end

  // STAGE 4: ERROR REGISTER
  logic [9:0]  error_stored [BLOCK_PIXELS];
  logic [15:0] error_one;
  logic [31:0] error_indices;

  always_ff @(posedge error_clk) begin
    for (int pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin
      error_stored[pixel] <= pixel_error[pixel];
      error_one[pixel] <= pixel_error_one[pixel];
      error_indices[2*pixel +: 2] <= pixel_index[pixel];
    end
  end

  // STAGE 5: HALF SUMS
  // The top and bottom pixel rows are summed apart, and the mode choice adds the halves
  // inside its compare.
  logic [12:0] half [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      half[part] = '0;
      for (int pixel = 8*part; pixel < 8*part + 8; pixel++) begin
        half[part] = half[part] + {3'd0, error_stored[pixel]} + 13'(error_one[pixel]);
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    error_top <= half[0];
    error_bottom <= half[1];
    indices <= error_indices;
  end

endmodule
