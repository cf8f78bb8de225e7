// Memory side of the top: band control, fill, writeback crossbar, drain merge and the AXI manager.
module rfc_memory_hub
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    wb_valid,
  output logic [3:0]    wb_ready,
  input  logic [703:0]  wb_data,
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
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  output logic [7:0]    fill_valid,
  output logic [39:0]   fill_slot,
  output logic [47:0]   fill_column,
  output logic [1023:0] fill_word,
  input  logic [7:0]    fill_credit,
  output logic [7:0]    wb_bank_valid,
  output logic [1279:0] wb_bank_pixels,
  output logic [79:0]   wb_bank_row,
  output logic [79:0]   wb_bank_column,
  output logic [7:0]    wb_bank_frame,
  input  logic [15:0]   wb_credit,
  input  logic [7:0]    drain_valid,
  input  logic [1023:0] drain_word,
  input  logic [15:0]   drain_halves,
  input  logic [79:0]   drain_row,
  input  logic [71:0]   drain_column,
  input  logic [7:0]    drain_frame,
  output logic [7:0]    drain_credit,
  output logic [9:0]    band_top,
  output logic [10:0]   loaded_rows,
  input  logic          frame_start,
  input  logic          band_advance,
  input  logic [30:0]   fill_base,
  input  logic [15:0]   row_pitch,
  input  logic [9:0]    frame_rows,
  input  logic [30:0]   drain_base0,
  input  logic [30:0]   drain_base1,
  input  logic [9:0]    drain_window,
  input  logic          drain_frame_select,
  input  logic [7:0]    flush_timeout,
  output logic          advance_pending,
  output logic          fill_busy,
  output logic [2:0]    wb_drop_count,
  output logic          read_error,
  output logic          write_error,
  output logic [1:0]    last_bresp,
  output logic [11:0]   inflight_frame0,
  output logic [11:0]   inflight_frame1
);

  logic [2:0] accept_frame0;
  logic [2:0] accept_frame1;
  logic beat_space;
  logic beat_taking;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [3:0] beat_blocks;
  logic [9:0] beat_row;
  logic [7:0] beat_column;
  logic beat_frame;

  // FILL AND BAND CONTROL
  // Read bursts return in order and each row counts its own beats, so rlast is not needed.
  rfc_fill_engine u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .band_advance    (band_advance),
    .fill_base       (fill_base),
    .row_pitch       (row_pitch),
    .frame_rows      (frame_rows),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_column     (fill_column),
    .fill_word       (fill_word),
    .fill_credit     (fill_credit),
    .band_top        (band_top),
    .loaded_rows     (loaded_rows),
    .advance_pending (advance_pending),
    .fill_busy       (fill_busy),
    .read_error      (read_error)
  );

  // WRITEBACK CROSSBAR
  rfc_wb_crossbar u_writeback (
    .clk                (clk),
    .rst_n              (rst_n),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_data            (wb_data),
    .drain_window       (drain_window),
    .drain_frame_select (drain_frame_select),
    .bank_valid         (wb_bank_valid),
    .bank_pixels        (wb_bank_pixels),
    .bank_row           (wb_bank_row),
    .bank_column        (wb_bank_column),
    .bank_frame         (wb_bank_frame),
    .bank_credit        (wb_credit),
    .drop_count         (wb_drop_count),
    .accept_frame0      (accept_frame0),
    .accept_frame1      (accept_frame1)
  );

  // DRAIN MERGE
  rfc_drain_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_valid   (drain_valid),
    .drain_word    (drain_word),
    .drain_halves  (drain_halves),
    .drain_row     (drain_row),
    .drain_column  (drain_column),
    .drain_frame   (drain_frame),
    .drain_credit  (drain_credit),
    .flush_timeout (flush_timeout),
    .beat_space    (beat_space),
    .beat_taking   (beat_taking),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_blocks   (beat_blocks),
    .beat_row      (beat_row),
    .beat_column   (beat_column),
    .beat_frame    (beat_frame)
  );

  // AXI WRITE
  rfc_axi_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_taking     (beat_taking),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_blocks     (beat_blocks),
    .beat_row        (beat_row),
    .beat_column     (beat_column),
    .beat_frame      (beat_frame),
    .beat_space      (beat_space),
    .row_pitch       (row_pitch),
    .drain_base0     (drain_base0),
    .drain_base1     (drain_base1),
    .accept_frame0   (accept_frame0),
    .accept_frame1   (accept_frame1),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .write_error     (write_error),
    .last_bresp      (last_bresp),
    .inflight_frame0 (inflight_frame0),
    .inflight_frame1 (inflight_frame1)
  );

endmodule
