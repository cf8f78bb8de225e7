// Block encoder that keeps the candidate level placement with the least error.
module rfc_encoder
  import rfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [BLOCK_BITS-1:0] in_pixels,
  input  logic [9:0]            in_row,
  input  logic [9:0]            in_column,
  input  logic                  in_frame,
  output logic                  out_valid,
  output logic [CODE_BITS-1:0]  out_code,
  output logic [9:0]            out_row,
  output logic [9:0]            out_column,
  output logic                  out_frame
);

  localparam int STAGES = ENCODER_LATENCY;

  // STAGE VALIDS
  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];

  // STAGE CLOCK GATES
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {stage_valid[STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // MIN AND MAX
  // Every pixel pair is compared once, in parallel. Ties pick the lowest index for the
  // minimum and the highest for the maximum, so each select is one-hot.
  logic [9:0]  pixel [BLOCK_PIXELS];
  logic [15:0] not_above [BLOCK_PIXELS];   // [i][j], i < j: pixel i <= pixel j
  logic [15:0] is_min;
  logic [15:0] is_max;
  logic [9:0]  block_min;
  logic [9:0]  block_max;

  for (genvar index = 0; index < BLOCK_PIXELS; index++) begin : g_pixel
    assign pixel[index] = in_pixels[PIXEL_BITS*index +: PIXEL_BITS];
  end

  always_comb begin
    for (int i = 0; i < BLOCK_PIXELS; i++) begin
      not_above[i] = '0;
      for (int j = i + 1; j < BLOCK_PIXELS; j++) begin
        not_above[i][j] = pixel[i] <= pixel[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BLOCK_PIXELS; i++) begin
      is_min[i] = 1'b1;
      is_max[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        is_min[i] = is_min[i] & !not_above[j][i];
        is_max[i] = is_max[i] & not_above[j][i];
      end
      for (int j = i + 1; j < BLOCK_PIXELS; j++) begin
        is_min[i] = is_min[i] & not_above[i][j];
        is_max[i] = is_max[i] & !not_above[i][j];
      end
    end
  end

  always_comb begin
    block_min = '0;
    block_max = '0;
    for (int i = 0; i < BLOCK_PIXELS; i++) begin
      block_min = block_min | (pixel[i] & {PIXEL_BITS{is_min[i]}});
      block_max = block_max | (pixel[i] & {PIXEL_BITS{is_max[i]}});
    end
  end

  // BLOCK TAG PIPELINE
  // The tag carries {frame, column, row, max, min} to the code register.
  logic [40:0] tag [STAGES:0];

  assign tag[0] = {in_frame, in_column, in_row, block_max, block_min};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_tag
    logic [40:0] stored;

    always_ff @(posedge stage_clk[stage]) begin
      stored <= tag[stage-1];
    end

    assign tag[stage] = stored;
  end

  // STAGE 1: PIXEL REGISTER
  logic [BLOCK_BITS-1:0] pixels_1;

  always_ff @(posedge stage_clk[1]) begin
    pixels_1 <= in_pixels;
  end

  // STAGE 2: OFFSET AND RANGE REGISTER
  logic [9:0]            min_1;
  logic [9:0]            max_1;
  logic [BLOCK_BITS-1:0] offset_2;
  logic [9:0]            range_2;

  assign min_1 = tag[1][9:0];
  assign max_1 = tag[1][19:10];

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < BLOCK_PIXELS; i++) begin
      offset_2[PIXEL_BITS*i +: PIXEL_BITS] <= pixels_1[PIXEL_BITS*i +: PIXEL_BITS] - min_1;
    end
    range_2 <= max_1 - min_1;
  end

  // STAGE 3: OFFSET REGISTER
  logic [BLOCK_BITS-1:0] offset_low;
  logic [9:0]            range_3;

  always_ff @(posedge stage_clk[3]) begin
    offset_low <= offset_2;
    range_3 <= range_2;
  end

  // offsets from max
  logic [BLOCK_BITS-1:0] offset_high;

  always_comb begin
    for (int i = 0; i < BLOCK_PIXELS; i++) begin
      offset_high[PIXEL_BITS*i +: PIXEL_BITS] = range_3 - offset_low[PIXEL_BITS*i +: PIXEL_BITS];
    end
  end

  // CANDIDATES, STAGES 3 TO 5
  logic [12:0] error_top [CANDIDATES];
  logic [12:0] error_bottom [CANDIDATES];
  logic [31:0] indices [CANDIDATES];

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    rfc_encoder_candidate #(
      .MODE (2'(candidate))
    ) u_candidate (
      .level_clk    (stage_clk[3]),
      .error_clk    (stage_clk[4]),
      .sum_clk      (stage_clk[5]),
      .range_value  (range_2),
      .offset_low   (offset_low),
      .offset_high  (offset_high),
      .error_top    (error_top[candidate]),
      .error_bottom (error_bottom[candidate]),
      .indices      (indices[candidate])
    );
  end

  // MODE CHOICE
  // The halves are added inside the compare: b has less error than a when
  // top_b + bottom_b + ~top_a + ~bottom_a + 2 is negative.
  function automatic logic less_error(input logic [12:0] top_a, input logic [12:0] bottom_a,
                                      input logic [12:0] top_b, input logic [12:0] bottom_b);
    logic [14:0] total;
    total = {2'b00, top_b} + {2'b00, bottom_b} + ~{2'b00, top_a} + ~{2'b00, bottom_a} + 15'd2;
    return total[14];
  endfunction

  // not_worse[a][b], a < b: a has no more error than b. The least error wins and the
  // lowest mode wins a tie.
  logic [3:0]  not_worse [CANDIDATES];
  logic [3:0]  chosen;
  logic [1:0]  chosen_mode;
  logic [31:0] chosen_indices;

  always_comb begin
    for (int a = 0; a < CANDIDATES; a++) begin
      not_worse[a] = '0;
      for (int b = a + 1; b < CANDIDATES; b++) begin
        not_worse[a][b] = !less_error(error_top[a], error_bottom[a], error_top[b], error_bottom[b]);
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      chosen[a] = 1'b1;
      for (int b = 0; b < a; b++) begin
        chosen[a] = chosen[a] & !not_worse[b][a];
      end
      for (int b = a + 1; b < CANDIDATES; b++) begin
        chosen[a] = chosen[a] & not_worse[a][b];
      end
    end
  end

  always_comb begin
    chosen_mode = '0;
    chosen_indices = '0;
    for (int a = 0; a < CANDIDATES; a++) begin
      chosen_mode = chosen_mode | (2'(a) & {2{chosen[a]}});
      chosen_indices = chosen_indices | (indices[a] & {32{chosen[a]}});
    end
  end

  // STAGE 6: CODE REGISTER
  logic [1:0]  code_mode;
  logic [31:0] code_indices;

  always_ff @(posedge stage_clk[STAGES]) begin
    code_mode <= chosen_mode;
    code_indices <= chosen_indices;
  end

  assign out_code = {10'd0, code_indices, code_mode, tag[STAGES][19:0]};
  assign {out_frame, out_column, out_row} = tag[STAGES][40:20];

endmodule
