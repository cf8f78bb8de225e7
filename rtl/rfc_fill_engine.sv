// Band control and the fill engine that loads block rows over the AXI read channel.
module rfc_fill_engine
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          frame_start,
  input  logic          band_advance,
  input  logic [30:0]   fill_base,
  input  logic [15:0]   row_pitch,
  input  logic [9:0]    frame_rows,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  output logic [7:0]    fill_valid,
  output logic [39:0]   fill_slot,
  output logic [47:0]   fill_column,
  output logic [1023:0] fill_word,
  input  logic [7:0]    fill_credit,
  output logic [9:0]    band_top,
  output logic [10:0]   loaded_rows,
  output logic          advance_pending,
  output logic          fill_busy,
  output logic          read_error
);

  localparam int BURSTS_PER_ROW = 15;
  localparam int ADVANCE_HOLD = 12;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_LOAD,
    FILL_DISCARD
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;

  logic [3:0] hold_count;
  logic [25:0] row_offset;            // row * pitch, 512-byte units
  logic [4:0] slot;
  logic [3:0] burst_count;
  logic address_taken;               // an AR handshake in the last cycle
  logic [7:0] beat_count;            // beats captured so far in this row
  logic [3:0] capture_column;        // one-hot, column of the next captured beat
  logic capture_valid;
  logic [255:0] capture_data;
  logic [1:0] capture_response;
  logic [30:0] read_address;
  logic [2:0] credit [BANKS];
  logic [2:0] credit_next [BANKS];
  logic [BANKS-1:0] credit_free;
  logic [BANKS-1:0] debit;
  logic [3:0] pair_free;
  logic [255:0] fill_beat;
  logic [4:0] beat_slot;
  logic [5:0] beat_column;

  logic distribute;
  logic row_end;
  logic row_wanted;
  logic start_row;
  logic credits_full;
  logic row_done;
  logic discard_done;
  logic advance_now;
  logic [3:0] column_now;
  logic [3:0] column_after;
  logic pair_now;
  logic pair_after;
  logic ready_load;

  // BAND CONTROL
  assign advance_now = advance_pending
                       && ((loaded_rows >= {1'b0, band_top} + 11'd17) || (loaded_rows >= {1'b0, frame_rows}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_top <= '0;
      advance_pending <= 1'b0;
    end else if (frame_start) begin
      band_top <= '0;
      advance_pending <= band_advance;
    end else if (advance_now) begin
      band_top <= band_top + 10'd1;
      advance_pending <= band_advance;
    end else if (band_advance) begin
      advance_pending <= 1'b1;
    end
  end

  // Fetches granted before an advance may still read the retired slot, so the
  // next burst waits until they have passed their macro read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (advance_now && !frame_start) begin
      hold_count <= 4'(ADVANCE_HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // ROW SEQUENCE
  assign row_wanted = (loaded_rows < {1'b0, frame_rows})
                      && (loaded_rows <= {1'b0, band_top} + 11'd16)
                      && (hold_count == '0);

  always_comb begin
    credits_full = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (credit[bank] != 3'(FILL_CREDITS)) begin
        credits_full = 1'b0;
      end
    end
  end

  assign row_done = (state == FILL_LOAD) && (beat_count == 8'(BEATS_PER_ROW)) && credits_full;
  assign discard_done = (state == FILL_DISCARD) && !axi_arvalid && !address_taken && (beat_count == {burst_count, 4'd0});
  assign start_row = (state == FILL_IDLE) && row_wanted && !frame_start;

  always_comb begin
    state_next = state;
    if (frame_start) begin
      state_next = FILL_DISCARD;
    end else begin
      case (state)
        FILL_IDLE: begin
          if (row_wanted) begin
            state_next = FILL_LOAD;
          end
        end
        FILL_LOAD: begin
          if (row_done) begin
            state_next = FILL_IDLE;
          end
        end
        default: begin
          if (discard_done) begin
            state_next = FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_rows <= '0;
      row_offset <= '0;
      slot <= '0;
    end else if (frame_start) begin
      loaded_rows <= '0;
      row_offset <= '0;
      slot <= '0;
    end else if (row_done) begin
      loaded_rows <= loaded_rows + 11'd1;
      row_offset <= row_offset + {10'd0, row_pitch};
      slot <= (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
    end
  end

  assign fill_busy = (state != FILL_IDLE);

  // READ ADDRESS CHANNEL
  // The ready input only clears the valid and sets a flag. The count and the
  // address step a cycle later, so the bursts of a row go out every other cycle at most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      address_taken <= 1'b0;
    end else begin
      address_taken <= axi_arvalid && axi_arready;
      if (start_row) begin
        axi_arvalid <= 1'b1;
      end else if (address_taken) begin
        axi_arvalid <= (burst_count != 4'(BURSTS_PER_ROW - 1)) && (state == FILL_LOAD) && !frame_start;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else if (start_row) begin
      burst_count <= '0;
    end else if (address_taken) begin
      burst_count <= burst_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      read_address <= fill_base + {5'd0, row_offset};
    end else if (address_taken) begin
      read_address <= read_address + 31'd1;
    end
  end

  assign axi_araddr = {read_address, 9'd0};

  // READ DATA CAPTURE
  // Every R input lands in its own register, and the beat is handled in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= axi_rdata;
    capture_response <= axi_rresp;
  end

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      capture_column <= 4'b0001;
    end else if (start_row) begin
      beat_count <= '0;
      capture_column <= 4'b0001;
    end else if (capture_valid) begin
      beat_count <= beat_count + 8'd1;
      capture_column <= {capture_column[2:0], capture_column[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= capture_valid && (capture_response != 2'b00);
    end
  end

  // BEAT DISTRIBUTION
  // A beat captured after a frame start is counted but not written. The word
  // registers load every cycle, so the captured valid carries no enable load.
  assign distribute = capture_valid && (state == FILL_LOAD);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      debit[bank] = distribute && capture_column[bank / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= debit;
    end
  end

  always_ff @(posedge clk) begin
    fill_beat <= capture_data;
    beat_slot <= slot;
    beat_column <= beat_count[7:2];
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_word[128*bank +: 128] = (bank % 2 == 0) ? fill_beat[127:0] : fill_beat[255:128];
      fill_slot[5*bank +: 5] = beat_slot;
      fill_column[6*bank +: 6] = beat_column;
    end
  end

  // FILL CREDITS
  // A credit is taken when the captured beat is distributed, one cycle after the
  // beat was accepted and one before its word leaves in fill_valid.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_next[bank] = credit[bank] - 3'(debit[bank]) + 3'(fill_credit[bank]);
      credit_free[bank] = (credit[bank] > 3'd1)
                          || ((credit[bank] == 3'd1) && (!debit[bank] || fill_credit[bank]))
                          || fill_credit[bank];
    end
    for (int column = 0; column < 4; column++) begin
      pair_free[column] = credit_free[2*column] && credit_free[2*column+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        credit[bank] <= 3'(FILL_CREDITS);
      end else begin
        credit[bank] <= credit_next[bank];
      end
    end
  end

  // READY
  // The next credits count every captured beat, but not one accepted in this
  // cycle. While rready is high such a beat may arrive, so the column after it
  // must have credit as well.
  assign column_now = capture_valid ? {capture_column[2:0], capture_column[3]} : capture_column;
  assign column_after = {column_now[2:0], column_now[3]};
  assign row_end = capture_valid ? (beat_count == 8'(BEATS_PER_ROW - 1)) : (beat_count == 8'(BEATS_PER_ROW));
  assign pair_now = |(column_now & pair_free);
  assign pair_after = |(column_after & pair_free);
  assign ready_load = !row_end && pair_now && (!axi_rready || pair_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      case (state_next)
        FILL_DISCARD: axi_rready <= 1'b1;
        FILL_LOAD: axi_rready <= ready_load;
        default: axi_rready <= 1'b0;
      endcase
    end
  end

endmodule
