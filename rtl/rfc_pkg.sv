// Shared sizes, credit counts and the level function of the block code.
package rfc_pkg;

  // SIZING
  localparam int CANDIDATES = 4;        // candidate level placements per encoder, 1 to 4
  localparam int ENCODER_LATENCY = 6;

  // FORMAT
  localparam int PIXEL_BITS = 10;
  localparam int BLOCK_PIXELS = 16;
  localparam int BLOCK_BITS = PIXEL_BITS * BLOCK_PIXELS;
  localparam int CODE_BITS = 64;
  localparam int WORD_BITS = 2 * CODE_BITS;
  localparam int RETURN_BITS = 2 * BLOCK_BITS;

  // GEOMETRY
  localparam int BANKS = 8;
  localparam int FETCH_PORTS = 8;
  localparam int WB_PORTS = 4;
  localparam int SLOTS = 17;
  localparam int LOCAL_COLUMNS = 60;
  localparam int WORD_COLUMNS = 480;
  localparam int BLOCK_COLUMNS = 960;
  localparam int MACROS = 4;
  localparam int BEATS_PER_ROW = 240;

  // CREDITS AND BUFFERS
  localparam int FILL_CREDITS = 4;
  localparam int WB_CREDITS = 24;
  localparam int DRAIN_CREDITS = 4;
  localparam int DRAIN_BUFFER_WORDS = 8;
  localparam int SCAN_CHAINS = 5;

  // LEVEL FUNCTION
  // The two inner levels sit at fixed fractions of max - min, in 1/256 steps, so that
  // the multiply is a short shift-and-add and the level is one adder behind it.
  function automatic logic [7:0] level_fraction(input logic [1:0] mode, input logic upper);
    logic [7:0] fraction;
    case (mode)
      2'd0: fraction = upper ? 8'd171 : 8'd85;
      2'd1: fraction = upper ? 8'd128 : 8'd64;
      2'd2: fraction = upper ? 8'd192 : 8'd128;
      default: fraction = upper ? 8'd160 : 8'd96;
    endcase
    return fraction;
  endfunction

  function automatic logic [9:0] rfc_level(input logic [9:0] min_value, input logic [9:0] max_value,
                                           input logic [1:0] mode, input logic [1:0] index);
    logic [9:0] range_value;
    logic [17:0] product;
    logic [9:0] level;
    range_value = max_value - min_value;
    product = range_value * level_fraction(mode, index[1]) + 18'd128;
    case (index)
      2'd0: level = min_value;
      2'd3: level = max_value;
      default: level = min_value + product[17:8];
    endcase
    return level;
  endfunction

endpackage
