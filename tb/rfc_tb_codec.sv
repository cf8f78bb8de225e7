// Reference codec and memory content of the testbench.
package rfc_tb_codec;

  // Every function here is kept out of line, because inlining them into the bench's loops
  // multiplies the generated code many times over and the build takes minutes.

  // LEVEL FUNCTION
  function automatic int unsigned tb_fraction(input int unsigned mode, input int unsigned index);
    /* verilator no_inline_task */
    case (mode)
      0: return (index == 1) ? 85 : 171;
      1: return (index == 1) ? 64 : 128;
      2: return (index == 1) ? 128 : 192;
      default: return (index == 1) ? 96 : 160;
    endcase
  endfunction

  function automatic int unsigned tb_level(input int unsigned minimum, input int unsigned maximum,
                                           input int unsigned mode, input int unsigned index);
    /* verilator no_inline_task */
    int unsigned span;
    if (index == 0) return minimum;
    if (index == 3) return maximum;
    span = (maximum - minimum) & 1023;
    return (minimum + ((span * tb_fraction(mode, index) + 128) >> 8)) & 1023;
  endfunction

  // ENCODER
  function automatic logic [63:0] tb_encode(input logic [159:0] pixels, input int candidates);
    /* verilator no_inline_task */
    int unsigned value [16];
    int unsigned minimum;
    int unsigned maximum;
    int unsigned levels [4];
    int unsigned best_error;
    int unsigned best_mode;
    logic [31:0] best_indices;
    logic [31:0] indices;
    int unsigned total;
    int unsigned error;
    int unsigned pixel_error;
    int unsigned index;
    minimum = 1023;
    maximum = 0;
    for (int i = 0; i < 16; i++) begin
      value[i] = pixels[10*i +: 10];
      if (value[i] < minimum) minimum = value[i];
      if (value[i] > maximum) maximum = value[i];
    end
    best_error = 32'hFFFF_FFFF;
    best_mode = 0;
    best_indices = '0;
    for (int mode = 0; mode < candidates; mode++) begin
      for (int k = 0; k < 4; k++) levels[k] = tb_level(minimum, maximum, mode, k);
      total = 0;
      indices = '0;
      for (int i = 0; i < 16; i++) begin
        index = 0;
        error = (value[i] > levels[0]) ? value[i] - levels[0] : levels[0] - value[i];
        for (int k = 1; k < 4; k++) begin
          pixel_error = (value[i] > levels[k]) ? value[i] - levels[k] : levels[k] - value[i];
          if (pixel_error < error) begin
            error = pixel_error;
            index = k;
          end
        end
        indices[2*i +: 2] = index[1:0];
        total += error;
      end
      if (total < best_error) begin
        best_error = total;
        best_mode = mode;
        best_indices = indices;
      end
    end
    return {10'd0, best_indices, best_mode[1:0], maximum[9:0], minimum[9:0]};
  endfunction

  // DECODER
  function automatic logic [159:0] tb_decode(input logic [63:0] code);
    /* verilator no_inline_task */
    logic [159:0] pixels;
    int unsigned level;
    for (int i = 0; i < 16; i++) begin
      level = tb_level(code[9:0], code[19:10], code[21:20], code[22 + 2*i +: 2]);
      pixels[10*i +: 10] = level[9:0];
    end
    return pixels;
  endfunction

  function automatic logic [319:0] tb_word_pixels(input logic [127:0] word);
    /* verilator no_inline_task */
    logic [159:0] even;
    logic [159:0] odd;
    logic [319:0] region;
    even = tb_decode(word[63:0]);
    odd = tb_decode(word[127:64]);
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) begin
        if (x < 4) region[10*(8*y + x) +: 10] = even[10*(4*y + x) +: 10];
        else region[10*(8*y + x) +: 10] = odd[10*(4*y + x - 4) +: 10];
      end
    end
    return region;
  endfunction

  function automatic int unsigned tb_block_error(input logic [159:0] pixels, input logic [63:0] code);
    /* verilator no_inline_task */
    logic [159:0] decoded;
    int unsigned total;
    int unsigned a;
    int unsigned b;
    decoded = tb_decode(code);
    total = 0;
    for (int i = 0; i < 16; i++) begin
      a = pixels[10*i +: 10];
      b = decoded[10*i +: 10];
      total += (a > b) ? a - b : b - a;
    end
    return total;
  endfunction

  // MEMORY CONTENT
  // Same SplitMix64 hash as the Python model; min >= 1 and max >= min, so data never decodes to zero.
  function automatic logic [63:0] tb_mix(input logic [63:0] seed);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = seed + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] tb_reference_block(input logic [39:0] address);
    /* verilator no_inline_task */
    logic [63:0] hashed;
    int unsigned minimum;
    int unsigned span;
    int unsigned limit;
    int unsigned maximum;
    hashed = tb_mix({27'd0, address[39:3]});
    minimum = 1 + (int'(hashed[9:0]) % 1023);
    case (hashed[12:10])
      3'd0: span = 0;
      3'd1: begin
        span = int'(hashed[19:13]) % 8;
        limit = 1023 - minimum;
        if (span > limit) span = limit;
      end
      default: span = int'(hashed[29:20]) % (1024 - minimum);
    endcase
    maximum = minimum + span;
    return {10'd0, hashed[63:32], hashed[31:30], maximum[9:0], minimum[9:0]};
  endfunction

  function automatic logic [127:0] tb_reference_word(input logic [39:0] address);
    /* verilator no_inline_task */
    return {tb_reference_block(address + 40'd8), tb_reference_block(address)};
  endfunction

  // BENCH TRAFFIC
  function automatic logic [39:0] tb_make_request(input int row, input int column);
    /* verilator no_inline_task */
    return {21'd0, column[8:0], row[9:0]};
  endfunction

  function automatic logic [159:0] tb_make_pixels(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [159:0] pixels;
    int base;
    int slope_x;
    int slope_y;
    int value;
    base = tb_below(state, 1024);
    slope_x = int'(tb_below(state, 17)) - 8;
    slope_y = int'(tb_below(state, 17)) - 8;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        value = base + slope_x * x + slope_y * y + int'(tb_below(state, 9)) - 4;
        if (tb_chance(state, 3)) value = tb_below(state, 1024);
        if (value < 0) value = 0;
        if (value > 1023) value = 1023;
        pixels[10*(4*y + x) +: 10] = value[9:0];
      end
    end
    return pixels;
  endfunction

  function automatic logic [175:0] tb_make_block(input int row6, input int column, input logic [159:0] pixels);
    /* verilator no_inline_task */
    return {row6[5:0], column[9:0], pixels};
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same sequence.
  function automatic logic [63:0] tb_next(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int unsigned tb_below(inout logic [63:0] state, input int unsigned limit);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = tb_next(state);
    if (limit == 0) return 0;
    return int'(value[62:31] % limit);
  endfunction

  function automatic bit tb_chance(inout logic [63:0] state, input int unsigned percent);
    /* verilator no_inline_task */
    return tb_below(state, 100) < percent;
  endfunction

endpackage
