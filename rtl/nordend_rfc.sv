// Nordend-RFC reference frame compressor and banked line buffer.
module nordend_rfc
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [4:0]    scan_in,
  output logic [4:0]    scan_out,
  input  logic [7:0]    fetch_valid,
  output logic [7:0]    fetch_ready,
  input  logic [319:0]  fetch_req,
  output logic [7:0]    fetch_rvalid,
  output logic [2559:0] fetch_rdata,
  input  logic [3:0]    wb_valid,
  output logic [3:0]    wb_ready,
  input  logic [703:0]  wb_data,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  // RESETS
  logic                         core_rst_n;
  logic                         top_ring_rst_n;
  logic [BANKS-1:0]             bank_rst_n;
  logic [BANKS-1:0]             bank_ring_rst_n;

  rfc_reset_tree u_reset_tree (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .top_rst_n       (core_rst_n),
    .bank_rst_n      (bank_rst_n),
    .top_ring_rst_n  (top_ring_rst_n),
    .bank_ring_rst_n (bank_ring_rst_n)
  );

  // FIXED AXI FIELDS
  // Single-beat 32-byte writes, 16-beat 32-byte reads, all INCR, normal non-cacheable bufferable.
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // TOP REGISTERS
  logic                         reg_access;
  logic                         reg_write;
  logic [7:0]                   reg_address;
  logic [31:0]                  reg_wdata;
  logic [31:0]                  reg_rdata;
  logic                         frame_start;
  logic                         band_advance;
  logic [30:0]                  fill_base;
  logic [15:0]                  row_pitch;
  logic [9:0]                   frame_rows;
  logic [30:0]                  drain_base0;
  logic [30:0]                  drain_base1;
  logic [9:0]                   drain_window;
  logic                         drain_frame_select;
  logic [7:0]                   flush_timeout;
  logic [9:0]                   band_top;
  logic [10:0]                  loaded_rows;
  logic                         advance_pending;
  logic                         fill_busy;
  logic [3:0]                   error_count;
  logic [2:0]                   wb_drop_count;
  logic                         read_error;
  logic                         write_error;
  logic [1:0]                   last_bresp;
  logic [11:0]                  inflight_frame0;
  logic [11:0]                  inflight_frame1;

  // REGISTER RING
  logic [BANKS-1:0]             ring_link_valid;    // input of each bank's node
  logic [BANKS*8-1:0]           ring_link_data;

  rfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_link_valid[0]),
    .ring_out_data  (ring_link_data[7:0]),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  rfc_top_regs u_top_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .frame_start        (frame_start),
    .band_advance       (band_advance),
    .fill_base          (fill_base),
    .row_pitch          (row_pitch),
    .frame_rows         (frame_rows),
    .drain_base0        (drain_base0),
    .drain_base1        (drain_base1),
    .drain_window       (drain_window),
    .drain_frame_select (drain_frame_select),
    .flush_timeout      (flush_timeout),
    .band_top           (band_top),
    .loaded_rows        (loaded_rows),
    .advance_pending    (advance_pending),
    .fill_busy          (fill_busy),
    .error_count        (error_count),
    .wb_drop_count      (wb_drop_count),
    .read_error         (read_error),
    .write_error        (write_error),
    .last_bresp         (last_bresp),
    .inflight_frame0    (inflight_frame0),
    .inflight_frame1    (inflight_frame1)
  );

  // FETCH HUB
  logic [BANKS-1:0]             fetch_bank_valid;
  logic [BANKS*5-1:0]           fetch_bank_slot;
  logic [BANKS*6-1:0]           fetch_bank_column;
  logic [BANKS*RETURN_BITS-1:0] return_pixels;

  rfc_fetch_hub u_fetch_hub (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .fetch_req    (fetch_req),
    .fetch_rvalid (fetch_rvalid),
    .fetch_rdata  (fetch_rdata),
    .band_top     (band_top),
    .loaded_rows  (loaded_rows),
    .bank_valid   (fetch_bank_valid),
    .bank_slot    (fetch_bank_slot),
    .bank_column  (fetch_bank_column),
    .bank_pixels  (return_pixels),
    .error_count  (error_count)
  );

  // MEMORY HUB
  logic [BANKS-1:0]             fill_valid;
  logic [BANKS*5-1:0]           fill_slot;
  logic [BANKS*6-1:0]           fill_column;
  logic [BANKS*WORD_BITS-1:0]   fill_word;
  logic [BANKS-1:0]             fill_credit;
  logic [BANKS-1:0]             wb_bank_valid;
  logic [BANKS*BLOCK_BITS-1:0]  wb_bank_pixels;
  logic [BANKS*10-1:0]          wb_bank_row;
  logic [BANKS*10-1:0]          wb_bank_column;
  logic [BANKS-1:0]             wb_bank_frame;
  logic [BANKS*2-1:0]           wb_credit;
  logic [BANKS-1:0]             drain_valid;
  logic [BANKS*WORD_BITS-1:0]   drain_word;
  logic [BANKS*2-1:0]           drain_halves;
  logic [BANKS*10-1:0]          drain_row;
  logic [BANKS*9-1:0]           drain_column;
  logic [BANKS-1:0]             drain_frame;
  logic [BANKS-1:0]             drain_credit;

  rfc_memory_hub u_memory_hub (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_data            (wb_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_column        (fill_column),
    .fill_word          (fill_word),
    .fill_credit        (fill_credit),
    .wb_bank_valid      (wb_bank_valid),
    .wb_bank_pixels     (wb_bank_pixels),
    .wb_bank_row        (wb_bank_row),
    .wb_bank_column     (wb_bank_column),
    .wb_bank_frame      (wb_bank_frame),
    .wb_credit          (wb_credit),
    .drain_valid        (drain_valid),
    .drain_word         (drain_word),
    .drain_halves       (drain_halves),
    .drain_row          (drain_row),
    .drain_column       (drain_column),
    .drain_frame        (drain_frame),
    .drain_credit       (drain_credit),
    .band_top           (band_top),
    .loaded_rows        (loaded_rows),
    .frame_start        (frame_start),
    .band_advance       (band_advance),
    .fill_base          (fill_base),
    .row_pitch          (row_pitch),
    .frame_rows         (frame_rows),
    .drain_base0        (drain_base0),
    .drain_base1        (drain_base1),
    .drain_window       (drain_window),
    .drain_frame_select (drain_frame_select),
    .flush_timeout      (flush_timeout),
    .advance_pending    (advance_pending),
    .fill_busy          (fill_busy),
    .wb_drop_count      (wb_drop_count),
    .read_error         (read_error),
    .write_error        (write_error),
    .last_bresp         (last_bresp),
    .inflight_frame0    (inflight_frame0),
    .inflight_frame1    (inflight_frame1)
  );

  // BAND REGISTERS
  logic [BANKS-1:0]             fetch_in_valid;
  logic [BANKS*5-1:0]           fetch_in_slot;
  logic [BANKS*6-1:0]           fetch_in_column;
  logic [BANKS*RETURN_BITS-1:0] fetch_out_pixels;
  logic [BANKS*RETURN_BITS-1:0] return_pixels_near;   // first return stage, next to the bank
  logic [BANKS-1:0]             fill_in_valid;
  logic [BANKS*5-1:0]           fill_in_slot;
  logic [BANKS*6-1:0]           fill_in_column;
  logic [BANKS*WORD_BITS-1:0]   fill_in_word;
  logic [BANKS-1:0]             bank_fill_credit;
  logic [BANKS-1:0]             wb_in_valid;
  logic [BANKS*BLOCK_BITS-1:0]  wb_in_pixels;
  logic [BANKS*10-1:0]          wb_in_row;
  logic [BANKS*10-1:0]          wb_in_column;
  logic [BANKS-1:0]             wb_in_frame;
  logic [BANKS*2-1:0]           bank_wb_credit;
  logic [BANKS-1:0]             drain_out_valid;
  logic [BANKS*WORD_BITS-1:0]   drain_out_word;
  logic [BANKS*2-1:0]           drain_out_halves;
  logic [BANKS*10-1:0]          drain_out_row;
  logic [BANKS*9-1:0]           drain_out_column;
  logic [BANKS-1:0]             drain_out_frame;
  logic [BANKS-1:0]             bank_drain_credit;
  logic [BANKS*8-1:0]           bank_flush_timeout;
  logic [BANKS*2-1:0]           return_spare;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_band

    // request side
    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(11)) u_fetch_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (fetch_bank_valid[bank]),
      .data_in     ({fetch_bank_slot[bank*5 +: 5], fetch_bank_column[bank*6 +: 6]}),
      .control_out (fetch_in_valid[bank]),
      .data_out    ({fetch_in_slot[bank*5 +: 5], fetch_in_column[bank*6 +: 6]})
    );

    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(5 + 6 + WORD_BITS)) u_fill_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (fill_valid[bank]),
      .data_in     ({fill_slot[bank*5 +: 5], fill_column[bank*6 +: 6], fill_word[bank*WORD_BITS +: WORD_BITS]}),
      .control_out (fill_in_valid[bank]),
      .data_out    ({fill_in_slot[bank*5 +: 5], fill_in_column[bank*6 +: 6], fill_in_word[bank*WORD_BITS +: WORD_BITS]})
    );

    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(BLOCK_BITS + 10 + 10 + 1)) u_writeback_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (wb_bank_valid[bank]),
      .data_in     ({wb_bank_pixels[bank*BLOCK_BITS +: BLOCK_BITS], wb_bank_row[bank*10 +: 10],
                     wb_bank_column[bank*10 +: 10], wb_bank_frame[bank]}),
      .control_out (wb_in_valid[bank]),
      .data_out    ({wb_in_pixels[bank*BLOCK_BITS +: BLOCK_BITS], wb_in_row[bank*10 +: 10],
                     wb_in_column[bank*10 +: 10], wb_in_frame[bank]})
    );

    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(8)) u_credit_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (drain_credit[bank]),
      .data_in     (flush_timeout),
      .control_out (bank_drain_credit[bank]),
      .data_out    (bank_flush_timeout[bank*8 +: 8])
    );

    // return side
    // The pixels are already zero for an empty slot, so the return stages carry no valid and
    // their control bit is tied off.
    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(RETURN_BITS)) u_return_stage_near (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (1'b0),
      .data_in     (fetch_out_pixels[bank*RETURN_BITS +: RETURN_BITS]),
      .control_out (return_spare[bank*2]),
      .data_out    (return_pixels_near[bank*RETURN_BITS +: RETURN_BITS])
    );

    rfc_band_stage #(.CONTROL_BITS(1), .DATA_BITS(RETURN_BITS)) u_return_stage_far (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  (1'b0),
      .data_in     (return_pixels_near[bank*RETURN_BITS +: RETURN_BITS]),
      .control_out (return_spare[bank*2 + 1]),
      .data_out    (return_pixels[bank*RETURN_BITS +: RETURN_BITS])
    );

    rfc_band_stage #(.CONTROL_BITS(4), .DATA_BITS(WORD_BITS + 2 + 10 + 9 + 1)) u_drain_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .control_in  ({drain_out_valid[bank], bank_fill_credit[bank], bank_wb_credit[bank*2 +: 2]}),
      .data_in     ({drain_out_word[bank*WORD_BITS +: WORD_BITS], drain_out_halves[bank*2 +: 2],
                     drain_out_row[bank*10 +: 10], drain_out_column[bank*9 +: 9], drain_out_frame[bank]}),
      .control_out ({drain_valid[bank], fill_credit[bank], wb_credit[bank*2 +: 2]}),
      .data_out    ({drain_word[bank*WORD_BITS +: WORD_BITS], drain_halves[bank*2 +: 2],
                     drain_row[bank*10 +: 10], drain_column[bank*9 +: 9], drain_frame[bank]})
    );

  end

  // PARTITIONS
  // The scan chains run through the partitions in order and are stitched in the layout.
  logic [BANKS*SCAN_CHAINS-1:0] scan_link;    // scan input of each bank

  assign scan_link[4:0] = scan_in;

  rfc_bank u_bank0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[0]),
    .ring_rst_n       (bank_ring_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[4:0]),
    .scan_out         (scan_link[9:5]),
    .fetch_in_valid   (fetch_in_valid[0]),
    .fetch_in_slot    (fetch_in_slot[4:0]),
    .fetch_in_column  (fetch_in_column[5:0]),
    .fetch_out_pixels (fetch_out_pixels[319:0]),
    .fill_in_valid    (fill_in_valid[0]),
    .fill_in_slot     (fill_in_slot[4:0]),
    .fill_in_column   (fill_in_column[5:0]),
    .fill_in_word     (fill_in_word[127:0]),
    .fill_credit      (bank_fill_credit[0]),
    .wb_in_valid      (wb_in_valid[0]),
    .wb_in_pixels     (wb_in_pixels[159:0]),
    .wb_in_row        (wb_in_row[9:0]),
    .wb_in_column     (wb_in_column[9:0]),
    .wb_in_frame      (wb_in_frame[0]),
    .wb_credit        (bank_wb_credit[1:0]),
    .drain_out_valid  (drain_out_valid[0]),
    .drain_out_word   (drain_out_word[127:0]),
    .drain_out_halves (drain_out_halves[1:0]),
    .drain_out_row    (drain_out_row[9:0]),
    .drain_out_column (drain_out_column[8:0]),
    .drain_out_frame  (drain_out_frame[0]),
    .drain_credit     (bank_drain_credit[0]),
    .flush_timeout    (bank_flush_timeout[7:0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_in_data     (ring_link_data[7:0]),
    .ring_out_valid   (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[15:8])
  );

  rfc_bank u_bank1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[1]),
    .ring_rst_n       (bank_ring_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[9:5]),
    .scan_out         (scan_link[14:10]),
    .fetch_in_valid   (fetch_in_valid[1]),
    .fetch_in_slot    (fetch_in_slot[9:5]),
    .fetch_in_column  (fetch_in_column[11:6]),
    .fetch_out_pixels (fetch_out_pixels[639:320]),
    .fill_in_valid    (fill_in_valid[1]),
    .fill_in_slot     (fill_in_slot[9:5]),
    .fill_in_column   (fill_in_column[11:6]),
    .fill_in_word     (fill_in_word[255:128]),
    .fill_credit      (bank_fill_credit[1]),
    .wb_in_valid      (wb_in_valid[1]),
    .wb_in_pixels     (wb_in_pixels[319:160]),
    .wb_in_row        (wb_in_row[19:10]),
    .wb_in_column     (wb_in_column[19:10]),
    .wb_in_frame      (wb_in_frame[1]),
    .wb_credit        (bank_wb_credit[3:2]),
    .drain_out_valid  (drain_out_valid[1]),
    .drain_out_word   (drain_out_word[255:128]),
    .drain_out_halves (drain_out_halves[3:2]),
    .drain_out_row    (drain_out_row[19:10]),
    .drain_out_column (drain_out_column[17:9]),
    .drain_out_frame  (drain_out_frame[1]),
    .drain_credit     (bank_drain_credit[1]),
    .flush_timeout    (bank_flush_timeout[15:8]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_in_data     (ring_link_data[15:8]),
    .ring_out_valid   (ring_link_valid[2]),
    .ring_out_data    (ring_link_data[23:16])
  );

  rfc_bank u_bank2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[2]),
    .ring_rst_n       (bank_ring_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[14:10]),
    .scan_out         (scan_link[19:15]),
    .fetch_in_valid   (fetch_in_valid[2]),
    .fetch_in_slot    (fetch_in_slot[14:10]),
    .fetch_in_column  (fetch_in_column[17:12]),
    .fetch_out_pixels (fetch_out_pixels[959:640]),
    .fill_in_valid    (fill_in_valid[2]),
    .fill_in_slot     (fill_in_slot[14:10]),
    .fill_in_column   (fill_in_column[17:12]),
    .fill_in_word     (fill_in_word[383:256]),
    .fill_credit      (bank_fill_credit[2]),
    .wb_in_valid      (wb_in_valid[2]),
    .wb_in_pixels     (wb_in_pixels[479:320]),
    .wb_in_row        (wb_in_row[29:20]),
    .wb_in_column     (wb_in_column[29:20]),
    .wb_in_frame      (wb_in_frame[2]),
    .wb_credit        (bank_wb_credit[5:4]),
    .drain_out_valid  (drain_out_valid[2]),
    .drain_out_word   (drain_out_word[383:256]),
    .drain_out_halves (drain_out_halves[5:4]),
    .drain_out_row    (drain_out_row[29:20]),
    .drain_out_column (drain_out_column[26:18]),
    .drain_out_frame  (drain_out_frame[2]),
    .drain_credit     (bank_drain_credit[2]),
    .flush_timeout    (bank_flush_timeout[23:16]),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_in_data     (ring_link_data[23:16]),
    .ring_out_valid   (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[31:24])
  );

  rfc_bank u_bank3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[3]),
    .ring_rst_n       (bank_ring_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[19:15]),
    .scan_out         (scan_link[24:20]),
    .fetch_in_valid   (fetch_in_valid[3]),
    .fetch_in_slot    (fetch_in_slot[19:15]),
    .fetch_in_column  (fetch_in_column[23:18]),
    .fetch_out_pixels (fetch_out_pixels[1279:960]),
    .fill_in_valid    (fill_in_valid[3]),
    .fill_in_slot     (fill_in_slot[19:15]),
    .fill_in_column   (fill_in_column[23:18]),
    .fill_in_word     (fill_in_word[511:384]),
    .fill_credit      (bank_fill_credit[3]),
    .wb_in_valid      (wb_in_valid[3]),
    .wb_in_pixels     (wb_in_pixels[639:480]),
    .wb_in_row        (wb_in_row[39:30]),
    .wb_in_column     (wb_in_column[39:30]),
    .wb_in_frame      (wb_in_frame[3]),
    .wb_credit        (bank_wb_credit[7:6]),
    .drain_out_valid  (drain_out_valid[3]),
    .drain_out_word   (drain_out_word[511:384]),
    .drain_out_halves (drain_out_halves[7:6]),
    .drain_out_row    (drain_out_row[39:30]),
    .drain_out_column (drain_out_column[35:27]),
    .drain_out_frame  (drain_out_frame[3]),
    .drain_credit     (bank_drain_credit[3]),
    .flush_timeout    (bank_flush_timeout[31:24]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_in_data     (ring_link_data[31:24]),
    .ring_out_valid   (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[39:32])
  );

  rfc_bank u_bank4 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[4]),
    .ring_rst_n       (bank_ring_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[24:20]),
    .scan_out         (scan_link[29:25]),
    .fetch_in_valid   (fetch_in_valid[4]),
    .fetch_in_slot    (fetch_in_slot[24:20]),
    .fetch_in_column  (fetch_in_column[29:24]),
    .fetch_out_pixels (fetch_out_pixels[1599:1280]),
    .fill_in_valid    (fill_in_valid[4]),
    .fill_in_slot     (fill_in_slot[24:20]),
    .fill_in_column   (fill_in_column[29:24]),
    .fill_in_word     (fill_in_word[639:512]),
    .fill_credit      (bank_fill_credit[4]),
    .wb_in_valid      (wb_in_valid[4]),
    .wb_in_pixels     (wb_in_pixels[799:640]),
    .wb_in_row        (wb_in_row[49:40]),
    .wb_in_column     (wb_in_column[49:40]),
    .wb_in_frame      (wb_in_frame[4]),
    .wb_credit        (bank_wb_credit[9:8]),
    .drain_out_valid  (drain_out_valid[4]),
    .drain_out_word   (drain_out_word[639:512]),
    .drain_out_halves (drain_out_halves[9:8]),
    .drain_out_row    (drain_out_row[49:40]),
    .drain_out_column (drain_out_column[44:36]),
    .drain_out_frame  (drain_out_frame[4]),
    .drain_credit     (bank_drain_credit[4]),
    .flush_timeout    (bank_flush_timeout[39:32]),
    .ring_in_valid    (ring_link_valid[4]),
    .ring_in_data     (ring_link_data[39:32]),
    .ring_out_valid   (ring_link_valid[5]),
    .ring_out_data    (ring_link_data[47:40])
  );

  rfc_bank u_bank5 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[5]),
    .ring_rst_n       (bank_ring_rst_n[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[29:25]),
    .scan_out         (scan_link[34:30]),
    .fetch_in_valid   (fetch_in_valid[5]),
    .fetch_in_slot    (fetch_in_slot[29:25]),
    .fetch_in_column  (fetch_in_column[35:30]),
    .fetch_out_pixels (fetch_out_pixels[1919:1600]),
    .fill_in_valid    (fill_in_valid[5]),
    .fill_in_slot     (fill_in_slot[29:25]),
    .fill_in_column   (fill_in_column[35:30]),
    .fill_in_word     (fill_in_word[767:640]),
    .fill_credit      (bank_fill_credit[5]),
    .wb_in_valid      (wb_in_valid[5]),
    .wb_in_pixels     (wb_in_pixels[959:800]),
    .wb_in_row        (wb_in_row[59:50]),
    .wb_in_column     (wb_in_column[59:50]),
    .wb_in_frame      (wb_in_frame[5]),
    .wb_credit        (bank_wb_credit[11:10]),
    .drain_out_valid  (drain_out_valid[5]),
    .drain_out_word   (drain_out_word[767:640]),
    .drain_out_halves (drain_out_halves[11:10]),
    .drain_out_row    (drain_out_row[59:50]),
    .drain_out_column (drain_out_column[53:45]),
    .drain_out_frame  (drain_out_frame[5]),
    .drain_credit     (bank_drain_credit[5]),
    .flush_timeout    (bank_flush_timeout[47:40]),
    .ring_in_valid    (ring_link_valid[5]),
    .ring_in_data     (ring_link_data[47:40]),
    .ring_out_valid   (ring_link_valid[6]),
    .ring_out_data    (ring_link_data[55:48])
  );

  rfc_bank u_bank6 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[6]),
    .ring_rst_n       (bank_ring_rst_n[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[34:30]),
    .scan_out         (scan_link[39:35]),
    .fetch_in_valid   (fetch_in_valid[6]),
    .fetch_in_slot    (fetch_in_slot[34:30]),
    .fetch_in_column  (fetch_in_column[41:36]),
    .fetch_out_pixels (fetch_out_pixels[2239:1920]),
    .fill_in_valid    (fill_in_valid[6]),
    .fill_in_slot     (fill_in_slot[34:30]),
    .fill_in_column   (fill_in_column[41:36]),
    .fill_in_word     (fill_in_word[895:768]),
    .fill_credit      (bank_fill_credit[6]),
    .wb_in_valid      (wb_in_valid[6]),
    .wb_in_pixels     (wb_in_pixels[1119:960]),
    .wb_in_row        (wb_in_row[69:60]),
    .wb_in_column     (wb_in_column[69:60]),
    .wb_in_frame      (wb_in_frame[6]),
    .wb_credit        (bank_wb_credit[13:12]),
    .drain_out_valid  (drain_out_valid[6]),
    .drain_out_word   (drain_out_word[895:768]),
    .drain_out_halves (drain_out_halves[13:12]),
    .drain_out_row    (drain_out_row[69:60]),
    .drain_out_column (drain_out_column[62:54]),
    .drain_out_frame  (drain_out_frame[6]),
    .drain_credit     (bank_drain_credit[6]),
    .flush_timeout    (bank_flush_timeout[55:48]),
    .ring_in_valid    (ring_link_valid[6]),
    .ring_in_data     (ring_link_data[55:48]),
    .ring_out_valid   (ring_link_valid[7]),
    .ring_out_data    (ring_link_data[63:56])
  );

  rfc_bank u_bank7 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (bank_rst_n[7]),
    .ring_rst_n       (bank_ring_rst_n[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[39:35]),
    .scan_out         (scan_out),
    .fetch_in_valid   (fetch_in_valid[7]),
    .fetch_in_slot    (fetch_in_slot[39:35]),
    .fetch_in_column  (fetch_in_column[47:42]),
    .fetch_out_pixels (fetch_out_pixels[2559:2240]),
    .fill_in_valid    (fill_in_valid[7]),
    .fill_in_slot     (fill_in_slot[39:35]),
    .fill_in_column   (fill_in_column[47:42]),
    .fill_in_word     (fill_in_word[1023:896]),
    .fill_credit      (bank_fill_credit[7]),
    .wb_in_valid      (wb_in_valid[7]),
    .wb_in_pixels     (wb_in_pixels[1279:1120]),
    .wb_in_row        (wb_in_row[79:70]),
    .wb_in_column     (wb_in_column[79:70]),
    .wb_in_frame      (wb_in_frame[7]),
    .wb_credit        (bank_wb_credit[15:14]),
    .drain_out_valid  (drain_out_valid[7]),
    .drain_out_word   (drain_out_word[1023:896]),
    .drain_out_halves (drain_out_halves[15:14]),
    .drain_out_row    (drain_out_row[79:70]),
    .drain_out_column (drain_out_column[71:63]),
    .drain_out_frame  (drain_out_frame[7]),
    .drain_credit     (bank_drain_credit[7]),
    .flush_timeout    (bank_flush_timeout[63:56]),
    .ring_in_valid    (ring_link_valid[7]),
    .ring_in_data     (ring_link_data[63:56]),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

endmodule
