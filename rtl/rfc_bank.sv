// One bank partition: band storage, decode on fetch, encode and pack on writeback.
module rfc_bank
  import rfc_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         fetch_in_valid,
  input  logic [4:0]   fetch_in_slot,
  input  logic [5:0]   fetch_in_column,
  output logic [319:0] fetch_out_pixels,
  input  logic         fill_in_valid,
  input  logic [4:0]   fill_in_slot,
  input  logic [5:0]   fill_in_column,
  input  logic [127:0] fill_in_word,
  output logic         fill_credit,
  input  logic         wb_in_valid,
  input  logic [159:0] wb_in_pixels,
  input  logic [9:0]   wb_in_row,
  input  logic [9:0]   wb_in_column,
  input  logic         wb_in_frame,
  output logic [1:0]   wb_credit,
  output logic         drain_out_valid,
  output logic [127:0] drain_out_word,
  output logic [1:0]   drain_out_halves,
  output logic [9:0]   drain_out_row,
  output logic [8:0]   drain_out_column,
  output logic         drain_out_frame,
  input  logic         drain_credit,
  input  logic [7:0]   flush_timeout,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // FILL BUFFER
  logic                 fill_head_valid;
  logic [7:0]           fill_head_address;
  logic [1:0]           fill_head_macro;
  logic [WORD_BITS-1:0] fill_head_word;
  logic                 fill_write;
  logic [2:0]           fill_words;

  rfc_fill_buffer u_fill_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_slot   (fill_in_slot),
    .fill_in_column (fill_in_column),
    .fill_in_word   (fill_in_word),
    .head_valid     (fill_head_valid),
    .head_address   (fill_head_address),
    .head_macro     (fill_head_macro),
    .head_word      (fill_head_word),
    .head_written   (fill_write),
    .fill_credit    (fill_credit),
    .word_count     (fill_words)
  );

  // FETCH PIPELINE
  logic                 fetch_read;
  logic                 read_valid;
  logic [WORD_BITS-1:0] read_word;

  rfc_bank_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_in_valid  (fetch_in_valid),
    .fetch_in_slot   (fetch_in_slot),
    .fetch_in_column (fetch_in_column),
    .fill_valid      (fill_head_valid),
    .fill_address    (fill_head_address),
    .fill_macro      (fill_head_macro),
    .fill_word       (fill_head_word),
    .fill_write      (fill_write),
    .fetch_read      (fetch_read),
    .read_valid      (read_valid),
    .read_word       (read_word)
  );

  rfc_decoder u_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (read_valid),
    .in_word    (read_word),
    .out_pixels (fetch_out_pixels)
  );

  // WRITEBACK INPUT REGISTER
  logic                  block_valid;
  logic [BLOCK_BITS-1:0] block_pixels;
  logic [9:0]            block_row;
  logic [9:0]            block_column;
  logic                  block_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= wb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_pixels <= wb_in_pixels;
    block_row <= wb_in_row;
    block_column <= wb_in_column;
    block_frame <= wb_in_frame;
  end

  // ENCODER
  logic                 code_valid;
  logic [CODE_BITS-1:0] code;
  logic [9:0]           code_row;
  logic [9:0]           code_column;
  logic                 code_frame;

  rfc_encoder u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (block_valid),
    .in_pixels  (block_pixels),
    .in_row     (block_row),
    .in_column  (block_column),
    .in_frame   (block_frame),
    .out_valid  (code_valid),
    .out_code   (code),
    .out_row    (code_row),
    .out_column (code_column),
    .out_frame  (code_frame)
  );

  // WRITE PACKER
  logic                 packed_valid;
  logic [WORD_BITS-1:0] packed_word;
  logic [1:0]           packed_halves;
  logic [9:0]           packed_row;
  logic [8:0]           packed_column;
  logic                 packed_frame;
  logic                 flush_event;
  logic [4:0]           packer_entries;
  logic [3:0]           drain_words;

  rfc_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (code_valid),
    .in_code       (code),
    .in_row        (code_row),
    .in_column     (code_column),
    .in_frame      (code_frame),
    .flush_timeout (flush_timeout),
    .drain_count   (drain_words),
    .out_valid     (packed_valid),
    .out_word      (packed_word),
    .out_halves    (packed_halves),
    .out_row       (packed_row),
    .out_column    (packed_column),
    .out_frame     (packed_frame),
    .wb_credit     (wb_credit),
    .flush_event   (flush_event),
    .entry_count   (packer_entries)
  );

  // DRAIN BUFFER
  rfc_drain_buffer u_drain_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (packed_valid),
    .in_word          (packed_word),
    .in_halves        (packed_halves),
    .in_row           (packed_row),
    .in_column        (packed_column),
    .in_frame         (packed_frame),
    .drain_credit     (drain_credit),
    .drain_out_valid  (drain_out_valid),
    .drain_out_word   (drain_out_word),
    .drain_out_halves (drain_out_halves),
    .drain_out_row    (drain_out_row),
    .drain_out_column (drain_out_column),
    .drain_out_frame  (drain_out_frame),
    .word_count       (drain_words)
  );

  // REGISTER RING
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  rfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  rfc_bank_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .fetch_event    (fetch_read),
    .fill_event     (fill_write),
    .encode_event   (code_valid),
    .flush_event    (flush_event),
    .packer_entries (packer_entries),
    .drain_words    (drain_words),
    .fill_words     (fill_words)
  );

endmodule
