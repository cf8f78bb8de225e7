// AXI write channels for drain beats, write responses and the drain status.
module rfc_axi_writer
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          beat_taking,     // the merge loads its beat register this cycle
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic [3:0]    beat_blocks,
  input  logic [9:0]    beat_row,
  input  logic [7:0]    beat_column,
  input  logic          beat_frame,
  output logic          beat_space,
  input  logic [15:0]   row_pitch,
  input  logic [30:0]   drain_base0,
  input  logic [30:0]   drain_base1,
  input  logic [2:0]    accept_frame0,
  input  logic [2:0]    accept_frame1,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          write_error,
  output logic [1:0]    last_bresp,
  output logic [11:0]   inflight_frame0,
  output logic [11:0]   inflight_frame1
);

  localparam int DATA_DEPTH = 3;        // the W slice holds two more
  localparam int ADDRESS_DEPTH = 7;     // four pipeline stages and a beat a cycle
  localparam int OUTSTANDING = 32;

  logic [1:0] data_count;
  logic [2:0] address_count;
  logic [5:0] response_count;
  logic data_head_valid;
  logic data_slice_ready;               // W slice can take the head
  logic [287:0] data_head;
  logic address_head_valid;
  logic address_slice_ready;            // AW slice can take the head
  logic [34:0] address_head;
  logic [34:0] address_out;
  logic response_valid;
  logic response_frame;
  logic [3:0] response_head;

  logic digit_valid;
  logic product_valid;
  logic [17:0] pitch_triple;
  logic [17:0] multiple [5];            // pitch times each two-bit row digit
  logic [17:0] digit_multiple [5];
  logic [30:0] digit_base;              // base + column div 16
  logic [3:0] digit_column_low;
  logic [19:0] product_low;             // row[3:0] * pitch
  logic [19:0] product_middle;          // row[7:4] * pitch
  logic [17:0] product_high;            // row[9:8] * pitch
  logic [30:0] product_base;
  logic [3:0] product_column_low;
  logic row_valid;
  logic [25:0] row_product;             // row * pitch
  logic [30:0] row_base;
  logic [3:0] row_column_low;
  logic address_valid;
  logic [30:0] address_sum;
  logic [3:0] address_column_low;

  logic response_seen;
  logic [1:0] response_code;
  logic response_pop;
  logic [2:0] retire_frame0;
  logic [2:0] retire_frame1;
  logic [3:0] change_frame0;             // signed
  logic [3:0] change_frame1;
  logic data_pop;
  logic address_pop;
  logic [3:0] data_before;
  logic [3:0] address_before;
  logic [6:0] response_after;
  logic data_idle;
  logic data_taking;
  logic address_idle;
  logic address_taking;
  logic response_idle;
  logic response_taking;
  logic space_if_taking;
  logic space_if_idle;
  logic [2:0] head_blocks;

  // SPACE
  // Counts include the beat in the merge register and those in the address
  // pipeline, because none of them can wait. The flag is registered from the counts
  // of the next cycle. Both pops and the merge decision of this cycle are late, so
  // each limit is prepared for both cases and they only select. The queues pop
  // into the register slices on the slices' own registered ready, so the AXI
  // ready inputs stop at the slices.
  assign data_pop = data_head_valid && data_slice_ready;
  assign address_pop = address_head_valid && address_slice_ready;
  assign data_before = 4'(data_count) + 4'(beat_valid);
  assign address_before = {1'b0, address_count} + 4'(beat_valid) + 4'(digit_valid) + 4'(product_valid)
                          + 4'(row_valid) + 4'(address_valid);
  assign response_after = {1'b0, response_count} + 7'(beat_valid) - 7'(response_pop);

  assign data_idle = data_pop ? (data_before < 4'(DATA_DEPTH + 1)) : (data_before < 4'(DATA_DEPTH));
  assign data_taking = data_pop ? (data_before < 4'(DATA_DEPTH)) : (data_before < 4'(DATA_DEPTH - 1));
  assign address_idle = address_pop ? (address_before < 4'(ADDRESS_DEPTH + 1)) : (address_before < 4'(ADDRESS_DEPTH));
  assign address_taking = address_pop ? (address_before < 4'(ADDRESS_DEPTH)) : (address_before < 4'(ADDRESS_DEPTH - 1));
  assign response_idle = response_after < 7'(OUTSTANDING);
  assign response_taking = response_after < 7'(OUTSTANDING - 1);
  assign space_if_idle = data_idle && address_idle && response_idle;
  assign space_if_taking = data_taking && address_taking && response_taking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_space <= 1'b0;
    end else begin
      beat_space <= beat_taking ? space_if_taking : space_if_idle;
    end
  end

  // WRITE DATA QUEUE
  rfc_queue #(
    .WIDTH (288),
    .DEPTH (DATA_DEPTH)
  ) u_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_valid),
    .push_data  ({{8{beat_blocks[3]}}, {8{beat_blocks[2]}}, {8{beat_blocks[1]}}, {8{beat_blocks[0]}}, beat_data}),
    .pop        (data_pop),
    .head_valid (data_head_valid),
    .head_data  (data_head),
    .count      (data_count)
  );

  // W register slice
  rfc_axi_slice #(
    .WIDTH (288)
  ) u_data_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (data_head_valid),
    .in_ready  (data_slice_ready),
    .in_data   (data_head),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wstrb, axi_wdata})
  );

  // ADDRESS PIPELINE
  // Address in 512-byte units: base + row * pitch + column div 16. The row is
  // taken in two-bit digits, each selecting 0, 1, 2 or 3 times the pitch. The
  // second stage adds the digits in pairs, the third sums the pairs into the row
  // product and the fourth adds the base. The low four column bits give address
  // bits [8:5].
  always_ff @(posedge clk) begin
    pitch_triple <= {2'd0, row_pitch} + {1'b0, row_pitch, 1'b0};
  end

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      case (beat_row[2*digit +: 2])
        2'd0: multiple[digit] = '0;
        2'd1: multiple[digit] = {2'd0, row_pitch};
        2'd2: multiple[digit] = {1'b0, row_pitch, 1'b0};
        default: multiple[digit] = pitch_triple;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digit_valid <= 1'b0;
      product_valid <= 1'b0;
      row_valid <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      digit_valid <= beat_valid;
      product_valid <= digit_valid;
      row_valid <= product_valid;
      address_valid <= row_valid;
    end
  end

  // Digits
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      digit_multiple <= multiple;
      digit_base <= (beat_frame ? drain_base1 : drain_base0) + {27'd0, beat_column[7:4]};
      digit_column_low <= beat_column[3:0];
    end
  end

  // Pairs
  always_ff @(posedge clk) begin
    if (digit_valid) begin
      product_low <= {2'd0, digit_multiple[0]} + {digit_multiple[1], 2'd0};
      product_middle <= {2'd0, digit_multiple[2]} + {digit_multiple[3], 2'd0};
      product_high <= digit_multiple[4];
      product_base <= digit_base;
      product_column_low <= digit_column_low;
    end
  end

  // Row product
  always_ff @(posedge clk) begin
    if (product_valid) begin
      row_product <= {6'd0, product_low} + {2'd0, product_middle, 4'd0} + {product_high, 8'd0};
      row_base <= product_base;
      row_column_low <= product_column_low;
    end
  end

  // Base
  always_ff @(posedge clk) begin
    if (row_valid) begin
      address_sum <= row_base + {5'd0, row_product};
      address_column_low <= row_column_low;
    end
  end

  rfc_queue #(
    .WIDTH (35),
    .DEPTH (ADDRESS_DEPTH)
  ) u_address (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (address_valid),
    .push_data  ({address_sum, address_column_low}),
    .pop        (address_pop),
    .head_valid (address_head_valid),
    .head_data  (address_head),
    .count      (address_count)
  );

  // AW register slice
  rfc_axi_slice #(
    .WIDTH (35)
  ) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (address_head_valid),
    .in_ready  (address_slice_ready),
    .in_data   (address_head),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (address_out)
  );

  assign axi_awaddr = {address_out, 5'd0};

  // RESPONSES
  // One entry per beat holds its frame and block count until its response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_seen <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_bresp;
  end

  assign head_blocks = 3'(response_head[0]) + 3'(response_head[1]) + 3'(response_head[2]) + 3'(response_head[3]);

  rfc_queue #(
    .WIDTH (5),
    .DEPTH (OUTSTANDING)
  ) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_valid),
    .push_data  ({beat_frame, beat_blocks}),
    .pop        (response_pop),
    .head_valid (response_valid),
    .head_data  ({response_frame, response_head}),
    .count      (response_count)
  );

  assign response_pop = response_seen && response_valid;
  assign write_error = response_seen && (response_code != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bresp <= 2'b00;
    end else if (response_seen) begin
      last_bresp <= response_code;
    end
  end

  // BLOCKS IN FLIGHT
  assign retire_frame0 = (response_pop && !response_frame) ? head_blocks : 3'd0;
  assign retire_frame1 = (response_pop && response_frame) ? head_blocks : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_frame0 <= '0;
      change_frame1 <= '0;
      inflight_frame0 <= '0;
      inflight_frame1 <= '0;
    end else begin
      change_frame0 <= {1'b0, accept_frame0} - {1'b0, retire_frame0};
      change_frame1 <= {1'b0, accept_frame1} - {1'b0, retire_frame1};
      inflight_frame0 <= inflight_frame0 + {{8{change_frame0[3]}}, change_frame0};
      inflight_frame1 <= inflight_frame1 + {{8{change_frame1[3]}}, change_frame1};
    end
  end

endmodule
