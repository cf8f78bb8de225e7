`timescale 1ns/1ps

// Self-checking testbench of nordend_rfc; the run is chosen with +test=NAME.
module nordend_rfc_tb;
  import rfc_tb_codec::*;

  // CONSTANTS
  localparam int HOPS = 9;
  localparam int HISTORY = 8192;
  localparam int LATENCY = 12;
  localparam int RING_OFFSETS = 18;      // ring cycles from a packet's first byte at which a reset is tried
  localparam int CORE_OFFSETS = 64;      // clk cycles from a packet's last byte at which a reset is tried

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_FILL_BASE = 8'h02;
  localparam logic [7:0] REG_ROW_PITCH = 8'h03;
  localparam logic [7:0] REG_FRAME_ROWS = 8'h04;
  localparam logic [7:0] REG_DRAIN_BASE0 = 8'h05;
  localparam logic [7:0] REG_DRAIN_BASE1 = 8'h06;
  localparam logic [7:0] REG_DRAIN_CONTROL = 8'h07;
  localparam logic [7:0] REG_FLUSH_TIMEOUT = 8'h08;
  localparam logic [7:0] REG_BAND_STATUS = 8'h09;
  localparam logic [7:0] REG_FETCH_ERRORS = 8'h0A;
  localparam logic [7:0] REG_WB_DROPS = 8'h0B;
  localparam logic [7:0] REG_AXI_ERRORS = 8'h0C;
  localparam logic [7:0] REG_DRAIN_STATUS = 8'h0D;
  localparam logic [7:0] REG_FETCH_COUNT = 8'h00;
  localparam logic [7:0] REG_FILL_COUNT = 8'h01;
  localparam logic [7:0] REG_ENCODE_COUNT = 8'h02;
  localparam logic [7:0] REG_FLUSH_COUNT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5246_4301;

  // Model counters, kept for every cycle so that a ring read can be bounded
  localparam int C_FETCH_ERRORS = 0;
  localparam int C_FETCH_GOOD = 1;       // 8, per bank
  localparam int C_WB_DROPS = 9;
  localparam int C_ACCEPTED = 10;        // 2, per frame
  localparam int C_WRITTEN = 12;         // 2, per frame, with their B response
  localparam int C_ENCODED = 14;         // 8, per bank
  localparam int C_W_BLOCKS = 22;        // 8, per bank
  localparam int C_W_HALVES = 30;        // 8, per bank
  localparam int C_FILL_WORDS = 38;      // 8, per bank
  localparam int C_R_ERRORS = 46;
  localparam int C_B_ERRORS = 47;
  localparam int COUNTERS = 48;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real period_ns = 0.6734;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #2.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic [7:0]   fetch_valid;
  logic [7:0]   fetch_ready;
  logic [319:0] fetch_req;
  logic [7:0]   fetch_rvalid;
  logic [2559:0] fetch_rdata;
  logic [3:0]   wb_valid;
  logic [3:0]   wb_ready;
  logic [703:0] wb_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  nordend_rfc dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_req      (fetch_req),
    .fetch_rvalid   (fetch_rvalid),
    .fetch_rdata    (fetch_rdata),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // MEMORY AND RING HOST
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned b_valid_percent = 100;
  int unsigned ar_ready_percent = 100;
  int unsigned r_valid_percent = 100;
  int unsigned r_error_percent = 0;
  int unsigned b_error_percent = 0;
  logic [63:0] seed = 64'd1;
  logic [39:0] memory_r_address;

  rfc_tb_axi_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .awvalid          (axi_awvalid),
    .awready          (axi_awready),
    .awaddr           (axi_awaddr),
    .wvalid           (axi_wvalid),
    .wready           (axi_wready),
    .wdata            (axi_wdata),
    .wstrb            (axi_wstrb),
    .bvalid           (axi_bvalid),
    .bready           (axi_bready),
    .bresp            (axi_bresp),
    .arvalid          (axi_arvalid),
    .arready          (axi_arready),
    .araddr           (axi_araddr),
    .rvalid           (axi_rvalid),
    .rready           (axi_rready),
    .rdata            (axi_rdata),
    .rresp            (axi_rresp),
    .rlast            (axi_rlast),
    .aw_ready_percent (aw_ready_percent),
    .w_ready_percent  (w_ready_percent),
    .b_valid_percent  (b_valid_percent),
    .ar_ready_percent (ar_ready_percent),
    .r_valid_percent  (r_valid_percent),
    .r_error_percent  (r_error_percent),
    .b_error_percent  (b_error_percent),
    .seed             (seed),
    .r_address        (memory_r_address)
  );

  rfc_tb_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // BENCH STATE
  typedef struct packed {
    logic [63:0]  due;
    logic [63:0]  grant;
    logic [63:0]  handshake;
    logic [39:0]  request;
    logic [319:0] pixels;
    logic         ambiguous;
    logic         error;
    logic [2:0]   bank;
  } fetch_expect_t;

  typedef struct packed {
    logic [15:0]  id;                    // nonzero while the drain control in force is not known
    logic [63:0]  taken;                 // handshake cycle
    logic         frame;
    logic [2:0]   bank;
    logic [63:0]  code;
  } block_expect_t;

  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  logic [63:0] drive_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] test_state = 64'h9E37_79B9_7F4A_7C15;

  // Register copies, as the bench has written them
  logic [30:0] fill_base;
  logic [15:0] row_pitch;
  logic [9:0]  frame_rows;
  logic [30:0] drain_base [2];
  logic [9:0]  drain_window;
  logic        drain_frame;
  logic [7:0]  flush_timeout;
  int          frame_rows_limit;         // largest frame_rows the fill engine may act on

  // Band state bounds: the unit's band_top and loaded_rows lie between these
  int band_top_lo;
  int band_top_hi;
  int loaded_lo;
  int loaded_hi;
  int row_beats [1024];
  bit fill_discard_possible;

  // Fill address sequence
  int  ar_row;
  int  ar_burst;
  bit  ar_resync;
  bit  frame_start_sent;

  // Reset phase
  int  since_fall = 0;
  int  since_rise = 1000000;
  bit  previous_rst_n = 1'b1;
  bit  reset_seen = 1'b0;
  bit  checking = 1'b0;
  longint last_core_reset_cycle = 0;
  longint rise_cycle = 0;
  longint first_fetch_handshake [8];
  longint first_wb_handshake [4];

  // Fetch ports
  logic [39:0] fetch_plan [8][$];
  bit  fetch_enable [8];
  int unsigned fetch_valid_percent = 100;
  bit  awaiting [8];
  logic [39:0] awaiting_request [8];
  fetch_expect_t fetch_due [8][$];
  int  arbiter_pointer [8];
  bit  arbiter_known [8];
  bit  latency_seen [8][8];
  bit  from_handshake = 1'b0;            // returns timed from the handshake instead of the grant
  longint awaiting_handshake [8];
  longint last_fetch_handshake [8];
  longint handshake_latency [8];         // of the port's latest return
  bit  latency_missed [8][8];
  longint latency_misses = 0;
  longint fetch_returns = 0;
  longint fetch_handshakes = 0;
  longint stall_cycles = 0;

  // Writeback ports
  logic [175:0] wb_plan [4][$];
  bit  wb_enable [4];
  int unsigned wb_valid_percent = 100;
  block_expect_t wb_pending [logic [39:0]][$];
  logic [63:0] expected_image [logic [39:0]];
  int  pending_blocks = 0;
  longint wb_stall_cycles = 0;
  longint coding_error_total = 0;
  longint coded_blocks = 0;
  bit  track_coding_error = 1'b0;

  // A DRAIN_CONTROL write takes effect at a cycle the bench cannot see, so a block handshaken
  // while it is on the ring may go either way. It is expected at both places, and once every
  // such block is written there must be one cycle that splits old from new.
  bit  control_moving = 1'b0;
  logic [9:0] window_new;
  logic frame_new;
  int  undecided_count = 0;
  logic [79:0] undecided_places [int];   // new place, old place
  longint undecided_cycle [int];
  bit  undecided_new [int];

  // AXI monitor
  logic [39:0]  aw_queue [$];
  logic [287:0] w_queue [$];
  logic [25:0]  b_expect [$];            // blocks of frame 1 [25:13], of frame 0 [12:0]
  int  writes_outstanding = 0;
  int  writes_outstanding_max = 0;
  int  aw_outstanding = 0;
  int  w_outstanding = 0;
  logic [1:0] last_bresp = 2'd0;
  longint w_blocks_total = 0;
  longint w_beats_total = 0;
  longint w_full_beats_total = 0;
  longint ar_handshakes = 0;
  logic [39:0] aw_hold_address;
  logic [255:0] w_hold_data;
  logic [31:0] w_hold_strobe;
  logic [39:0] ar_hold_address;
  bit  aw_was_waiting;
  bit  w_was_waiting;
  bit  ar_was_waiting;

  // Packer pairing, word by word
  bit  wb_log_enable = 1'b0;
  longint wb_log [logic [15:0]];         // handshake cycle by row6 and block column
  int  word_full [logic [39:0]];         // writes of a word with both halves
  int  word_lone [logic [39:0]];         // writes of a word with one half
  int  halves_model [8];                 // lone halves the pairing rule predicts, per bank
  longint wb_port_handshakes [4] = '{0, 0, 0, 0};
  longint wait_limit = 0;                // cycles from handshake to write, 0 when not checked
  longint wait_most = 0;

  // Counter history
  int unsigned count_now [COUNTERS];
  int unsigned history [HISTORY][COUNTERS];

  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  index;
    logic [31:0] value;
    logic [63:0] start;
    logic [63:0] finish;
  } deferred_t;
  deferred_t deferred [$];

  // REPORTING
  bit verbose = 1'b0;

  function automatic void step(input string name);
    $display("STEP %s at cycle %0d", name, cycle);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk);
    errors += u_ring.errors;
    if (u_ring.lost_packets != 0) $display("NOTE ring packets lost to resets: %0d", u_ring.lost_packets);
    $display("RUN %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // SUPPORT TASKS
  function automatic logic [39:0] pitch_bytes();
    return 40'(row_pitch) * 40'd512;
  endfunction

  function automatic logic [39:0] fill_word_address(input int row, input int column);
    return {fill_base, 9'd0} + 40'(row) * pitch_bytes() + 40'(16 * column);
  endfunction

  function automatic int extend_row(input int row6);
    return (drain_window + ((row6 - drain_window) & 63)) & 1023;
  endfunction

  function automatic void reset_model_state();
    fill_base = '0;
    row_pitch = '0;
    frame_rows = '0;
    frame_rows_limit = 0;
    drain_base[0] = '0;
    drain_base[1] = '0;
    drain_window = '0;
    drain_frame = 1'b0;
    flush_timeout = 8'd32;
    band_top_lo = 0;
    band_top_hi = 0;
    loaded_lo = 0;
    loaded_hi = 0;
    for (int row = 0; row < 1024; row++) row_beats[row] = 0;
    fill_discard_possible = 1'b0;
    ar_row = 0;
    ar_burst = 0;
    ar_resync = 1'b0;
    frame_start_sent = 1'b0;
    for (int port = 0; port < 8; port++) begin
      awaiting[port] = 1'b0;
      fetch_due[port].delete();
      arbiter_known[port] = 1'b0;
      arbiter_pointer[port] = 0;
    end
    wb_pending.delete();
    pending_blocks = 0;
    aw_queue.delete();
    w_queue.delete();
    b_expect.delete();
    writes_outstanding = 0;
    aw_outstanding = 0;
    w_outstanding = 0;
    last_bresp = 2'd0;
    aw_was_waiting = 1'b0;
    w_was_waiting = 1'b0;
    ar_was_waiting = 1'b0;
    for (int index = 0; index < COUNTERS; index++) count_now[index] = 0;
    deferred.delete();
  endfunction

  function automatic int unsigned history_at(input longint when, input int index);
    // The entry of the current cycle is written at its closing edge
    if (when > cycle - 1) when = cycle - 1;
    if (when < 0) when = 0;
    return history[int'(when % HISTORY)][index];
  endfunction

  function automatic void update_loaded_hi();
    int limit;
    limit = frame_rows_limit;
    while (loaded_hi < limit && loaded_hi < 1024 && row_beats[loaded_hi] >= 240) loaded_hi++;
  endfunction

  // FETCH MODEL
  function automatic fetch_expect_t fetch_expectation(input logic [39:0] request, input longint grant);
    fetch_expect_t expectation;
    int row;
    int column;
    bit readable;
    bit unreadable;
    row = int'(request[9:0]);
    column = int'(request[18:10]);
    expectation.due = 64'(grant + LATENCY);
    expectation.grant = 64'(grant);
    expectation.request = request;
    expectation.bank = column[2:0];
    expectation.ambiguous = 1'b0;
    expectation.error = 1'b0;
    expectation.pixels = '0;
    if (request[39:19] != 21'd0 || column > 479) begin
      expectation.error = 1'b1;
      return expectation;
    end
    readable = row >= band_top_hi && row <= band_top_lo + 15 && row < loaded_lo;
    unreadable = row < band_top_lo || row > band_top_hi + 15 || row >= loaded_hi;
    if (unreadable) begin
      expectation.error = 1'b1;
      return expectation;
    end
    expectation.pixels = tb_word_pixels(tb_reference_word(fill_word_address(row, column)));
    expectation.ambiguous = !readable;
    return expectation;
  endfunction

  function automatic void check_return(input int port, input fetch_expect_t expectation, input logic [319:0] data);
    int bank;
    bank = expectation.bank;
    if (expectation.ambiguous) begin
      if (data == '0) begin
        count_now[C_FETCH_ERRORS]++;
      end else if (data == expectation.pixels) begin
        count_now[C_FETCH_GOOD + bank]++;
      end else begin
        fail($sformatf("port %0d request %h (granted %0d, band boundary): neither zeros nor the row's pixels, got %h expected %h",
                       port, expectation.request, expectation.grant, data, expectation.pixels));
      end
    end else if (expectation.error) begin
      count_now[C_FETCH_ERRORS]++;
      if (data !== '0) fail($sformatf("port %0d error request %h (granted %0d) returned %h instead of zeros",
                                      port, expectation.request, expectation.grant, data));
    end else begin
      count_now[C_FETCH_GOOD + bank]++;
      if (data !== expectation.pixels) begin
        fail($sformatf("port %0d request %h (granted %0d): pixels %h expected %h", port, expectation.request,
                       expectation.grant, data, expectation.pixels));
      end
    end
    latency_seen[port][bank] = 1'b1;
  endfunction

  // Counted from the edge that ends the handshake cycle and loads the request register, so a request
  // granted in the next cycle measures 12, as it does from its grant. Every miss is shown.
  function automatic void time_from_handshake(input int port, input fetch_expect_t expectation);
    longint measured;
    measured = cycle - longint'(expectation.handshake) - 1;
    handshake_latency[port] = measured;
    if (measured == LATENCY) return;
    latency_missed[port][expectation.bank] = 1'b1;
    latency_misses++;
    errors++;
    $display("ERROR cycle %0d: port %0d bank %0d: request %h returned %0d cycles after its handshake in cycle %0d, %0d wanted",
             cycle, port, expectation.bank, expectation.request, measured, expectation.handshake, LATENCY);
  endfunction

  // WRITEBACK MODEL
  function automatic void accept_block(input logic [175:0] data);
    int column;
    int row;
    block_expect_t entry;
    block_expect_t new_entry;
    logic [39:0] address;
    logic [39:0] new_address;
    column = int'(data[169:160]);
    if (column > 959) begin
      count_now[C_WB_DROPS]++;
      return;
    end
    row = extend_row(int'(data[175:170]));
    address = {drain_base[drain_frame], 9'd0} + 40'(row) * pitch_bytes() + 40'(8 * column);
    entry.id = '0;
    entry.taken = 64'(cycle);
    entry.frame = drain_frame;
    entry.bank = 3'((column >> 1) & 7);
    entry.code = tb_encode(data[159:0], rfc_pkg::CANDIDATES);
    if (control_moving) begin
      row = (window_new + ((int'(data[175:170]) - window_new) & 63)) & 1023;
      new_address = {drain_base[frame_new], 9'd0} + 40'(row) * pitch_bytes() + 40'(8 * column);
      if (new_address != address || frame_new != drain_frame) begin
        undecided_count++;
        entry.id = 16'(undecided_count);
        undecided_places[undecided_count] = {new_address, address};
        undecided_cycle[undecided_count] = cycle;
        new_entry = entry;
        new_entry.frame = frame_new;
        wb_pending[new_address].push_back(new_entry);
      end
    end
    wb_pending[address].push_back(entry);
    pending_blocks++;
    if (entry.id == '0) count_now[C_ACCEPTED + drain_frame]++;
    count_now[C_ENCODED + entry.bank]++;
    if (track_coding_error) begin
      coding_error_total += tb_block_error(data[159:0], entry.code);
      coded_blocks++;
    end
  endfunction

  // The block went one way: drop its other place and count it in its frame
  function automatic void resolve_undecided(input block_expect_t entry, input logic [39:0] slot);
    logic [39:0] other;
    int id;
    id = int'(entry.id);
    undecided_new[id] = slot == undecided_places[id][79:40];
    other = undecided_new[id] ? undecided_places[id][39:0] : undecided_places[id][79:40];
    count_now[C_ACCEPTED + entry.frame]++;
    if (wb_pending.exists(other)) begin
      for (int index = 0; index < wb_pending[other].size(); index++) begin
        if (wb_pending[other][index].id == entry.id) begin
          wb_pending[other].delete(index);
          break;
        end
      end
      if (wb_pending[other].size() == 0) wb_pending.delete(other);
    end
  endfunction

  function automatic void written_beat(input logic [39:0] address, input logic [255:0] data, input logic [31:0] strobe);
    logic [39:0] slot;
    logic [63:0] code;
    int frame_blocks [2];
    bit lane_valid [4];
    bit found;
    int bank;
    longint waited;
    frame_blocks[0] = 0;
    frame_blocks[1] = 0;
    if (address[4:0] != 5'd0) fail($sformatf("AWADDR %h not aligned to 32 bytes", address));
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      if (strobe[8*lane +: 8] == 8'h00) continue;
      if (strobe[8*lane +: 8] != 8'hFF) begin
        fail($sformatf("write to %h: partial strobes %h in block lane %0d", address, strobe, lane));
        continue;
      end
      lane_valid[lane] = 1'b1;
      slot = address + 40'(8 * lane);
      code = data[64*lane +: 64];
      found = 1'b0;
      bank = 0;
      if (wb_pending.exists(slot)) begin
        for (int index = 0; index < wb_pending[slot].size(); index++) begin
          if (wb_pending[slot][index].code == code) begin
            frame_blocks[wb_pending[slot][index].frame]++;
            bank = wb_pending[slot][index].bank;
            waited = cycle - longint'(wb_pending[slot][index].taken);
            if (wb_pending[slot][index].id != '0) resolve_undecided(wb_pending[slot][index], slot);
            wb_pending[slot].delete(index);
            if (wb_pending[slot].size() == 0) wb_pending.delete(slot);
            pending_blocks--;
            found = 1'b1;
            break;
          end
        end
      end
      if (!found) begin
        fail($sformatf("write of block %h to %h matches no accepted block (%0d expected there)", code, slot,
                       wb_pending.exists(slot) ? wb_pending[slot].size() : 0));
      end else begin
        if (verbose) $display("cycle %0d: block %h written to %h", cycle, code, slot);
        if (waited > wait_most) wait_most = waited;
        if (wait_limit > 0 && waited > wait_limit) begin
          fail($sformatf("block %h written to %h %0d cycles after its handshake", code, slot, waited));
        end
        expected_image[slot] = code;
        count_now[C_W_BLOCKS + bank]++;
        w_blocks_total++;
      end
    end
    for (int word = 0; word < 2; word++) begin
      slot = address + 40'(16 * word);
      if (lane_valid[2*word] != lane_valid[2*word + 1]) begin
        // Bases and pitch are multiples of 512 bytes, so address bits [6:4] give the bank
        count_now[C_W_HALVES + int'(slot[6:4])]++;
        if (word_lone.exists(slot)) word_lone[slot]++;
        else word_lone[slot] = 1;
      end else if (lane_valid[2*word]) begin
        if (word_full.exists(slot)) word_full[slot]++;
        else word_full[slot] = 1;
      end
    end
    b_expect.push_back({13'(frame_blocks[1]), 13'(frame_blocks[0])});
  endfunction

  // FILL MODEL
  function automatic void fill_request(input logic [39:0] address);
    logic [39:0] expected;
    if (ar_resync) begin
      if (frame_start_sent && address == {fill_base, 9'd0}) begin
        ar_resync = 1'b0;
        ar_row = 0;
        ar_burst = 1;
      end
      return;
    end
    expected = fill_word_address(ar_row, 0) + 40'(512 * ar_burst);
    if (address != expected) begin
      fail($sformatf("fill AR address %h, expected %h (row %0d burst %0d)", address, expected, ar_row, ar_burst));
      ar_resync = 1'b1;
      return;
    end
    if (ar_burst == 0) begin
      if (ar_row >= frame_rows_limit) fail($sformatf("fill AR for row %0d with frame_rows %0d", ar_row, frame_rows_limit));
      if (ar_row > band_top_hi + 16) fail($sformatf("fill AR for row %0d with band_top at most %0d", ar_row, band_top_hi));
      if (ar_row > 0 && row_beats[ar_row - 1] < 240) begin
        fail($sformatf("fill AR for row %0d before row %0d had all its beats", ar_row, ar_row - 1));
      end
    end
    ar_burst++;
    if (ar_burst == 15) begin
      ar_burst = 0;
      ar_row++;
    end
  endfunction

  function automatic void fill_beat(input logic [39:0] address);
    logic [39:0] offset;
    logic [39:0] row_offset;
    int row;
    int beat;
    if (row_pitch == 16'd0 || address < {fill_base, 9'd0}) return;
    offset = address - {fill_base, 9'd0};
    row = int'(offset / pitch_bytes());
    row_offset = offset % pitch_bytes();
    if (row >= frame_rows_limit || row >= 1024 || row_offset >= 40'd7680) return;
    row_beats[row]++;
    beat = int'(row_offset) / 32;
    count_now[C_FILL_WORDS + 2 * (beat % 4)]++;
    count_now[C_FILL_WORDS + 2 * (beat % 4) + 1]++;
    update_loaded_hi();
  endfunction

  // DEFERRED COUNTER CHECKS
  localparam int K_FETCH_ERRORS = 0;
  localparam int K_FETCH_COUNT = 1;
  localparam int K_ENCODE_COUNT = 2;
  localparam int K_FLUSH_COUNT = 3;
  localparam int K_FILL_COUNT = 4;
  localparam int K_WB_DROPS = 5;
  localparam int K_DRAIN_STATUS = 6;
  localparam int K_AXI_ERRORS = 7;

  function automatic void defer_check(input int kind, input int index, input logic [31:0] value,
                                      input longint start, input longint finish);
    deferred_t entry;
    entry.kind = 8'(kind);
    entry.index = 8'(index);
    entry.value = value;
    entry.start = 64'(start);
    entry.finish = 64'(finish);
    deferred.push_back(entry);
  endfunction

  function automatic void bound(input string name, input longint value, input longint low, input longint high);
    if (value < low || value > high) begin
      fail($sformatf("%s read %0d under traffic, model allows %0d to %0d", name, value, low, high));
    end
  endfunction

  function automatic void run_deferred(input deferred_t entry);
    longint start;
    longint finish;
    int index;
    longint low;
    longint high;
    start = longint'(entry.start);
    finish = longint'(entry.finish);
    index = entry.index;
    if (last_core_reset_cycle >= start - 16) return;
    case (int'(entry.kind))
      K_FETCH_ERRORS: bound("FETCH_ERRORS", entry.value, history_at(start + LATENCY - 8, C_FETCH_ERRORS),
                            history_at(finish + LATENCY, C_FETCH_ERRORS));
      K_FETCH_COUNT: bound($sformatf("FETCH_COUNT of bank %0d", index), entry.value,
                           history_at(start + LATENCY - 8, C_FETCH_GOOD + index),
                           history_at(finish + LATENCY, C_FETCH_GOOD + index));
      K_ENCODE_COUNT: bound($sformatf("ENCODE_COUNT of bank %0d", index), entry.value,
                            history_at(start, C_W_BLOCKS + index), history_at(finish, C_ENCODED + index));
      K_FLUSH_COUNT: bound($sformatf("FLUSH_COUNT of bank %0d", index), entry.value,
                           history_at(start, C_W_HALVES + index), 64'hFFFF_FFFF);
      K_FILL_COUNT: bound($sformatf("FILL_COUNT of bank %0d", index), entry.value, 0,
                          history_at(finish, C_FILL_WORDS + index));
      K_WB_DROPS: bound("WB_DROPS", entry.value, history_at(start - 8, C_WB_DROPS), history_at(finish, C_WB_DROPS));
      K_AXI_ERRORS: begin
        bound("AXI_ERRORS[15:0]", entry.value[15:0], history_at(start - 8, C_R_ERRORS) & 16'hFFFF,
              history_at(finish, C_R_ERRORS) & 16'hFFFF);
        bound("AXI_ERRORS[31:16]", entry.value[31:16], history_at(start - 8, C_B_ERRORS) & 16'hFFFF,
              history_at(finish, C_B_ERRORS) & 16'hFFFF);
      end
      K_DRAIN_STATUS: begin
        for (int frame = 0; frame < 2; frame++) begin
          low = longint'(history_at(start - 8, C_ACCEPTED + frame)) - longint'(history_at(finish, C_WRITTEN + frame));
          high = longint'(history_at(finish, C_ACCEPTED + frame)) - longint'(history_at(start - 8, C_WRITTEN + frame));
          if (low < 0) low = 0;
          bound($sformatf("DRAIN_STATUS frame %0d", frame), frame ? entry.value[23:12] : entry.value[11:0], low, high);
        end
      end
      default: fail("unknown deferred check");
    endcase
  endfunction

  // CYCLE MONITOR
  // Samples every port at the rising edge: values are those of the cycle that ends there.
  always @(posedge clk) begin
    logic [319:0] data;
    logic [39:0] request;
    fetch_expect_t expectation;
    int predicted [8];
    int requesters [8];
    int granted_count [8];
    int granted_port [8];
    int bank;
    bit window;
    bit granted;
    logic [287:0] w_entry;
    logic [25:0] b_entry;
    bit returns_quiet;

    // Reset phase
    if (!rst_n) begin
      if (previous_rst_n) begin
        since_fall = 1;
        reset_model_state();
        reset_seen = 1'b1;
      end else begin
        since_fall++;
      end
      since_rise = 0;
      last_core_reset_cycle = cycle;
    end else begin
      if (!previous_rst_n) begin
        since_rise = 1;
        rise_cycle = cycle;
        for (int port = 0; port < 8; port++) first_fetch_handshake[port] = -1;
        for (int port = 0; port < 4; port++) first_wb_handshake[port] = -1;
      end else if (since_rise < 1000000) begin
        since_rise++;
      end
    end
    previous_rst_n = rst_n;
    window = (!rst_n && since_fall >= 4) || (rst_n && reset_seen && since_rise <= 4);
    checking = rst_n && reset_seen && since_rise >= 5;

    // Ports in reset
    if (window) begin
      if (fetch_ready !== 8'd0 || fetch_rvalid !== 8'd0 || wb_ready !== 4'd0 || axi_awvalid !== 1'b0 ||
          axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0) begin
        fail($sformatf("port handshake signal high in reset (%0d edges after %s): fetch_ready %b fetch_rvalid %b wb_ready %b aw %b w %b ar %b rready %b bready %b",
                       rst_n ? since_rise : since_fall, rst_n ? "release" : "assertion", fetch_ready, fetch_rvalid,
                       wb_ready, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready));
      end
    end

    if (!checking) begin
      for (int port = 0; port < 8; port++) begin
        if (fetch_valid[port] && fetch_ready[port] === 1'b1 && fetch_plan[port].size() > 0) void'(fetch_plan[port].pop_front());
      end
      for (int port = 0; port < 4; port++) begin
        if (wb_valid[port] && wb_ready[port] === 1'b1 && wb_plan[port].size() > 0) void'(wb_plan[port].pop_front());
      end
    end else begin

      // Fetch returns
      // Most cycles return nothing, so all ports are compared with zero at once and one by one only otherwise.
      returns_quiet = fetch_rvalid === 8'd0 && fetch_rdata === '0;
      for (int port = 0; port < 8; port++) begin
        if (from_handshake) begin
          if (fetch_rvalid[port] === 1'b1 && fetch_due[port].size() > 0) begin
            expectation = fetch_due[port].pop_front();
            check_return(port, expectation, fetch_rdata[320*port +: 320]);
            time_from_handshake(port, expectation);
            fetch_returns++;
            continue;
          end
          if (fetch_due[port].size() > 0 && fetch_due[port][0].due + 8 < 64'(cycle)) begin
            expectation = fetch_due[port].pop_front();
            fail($sformatf("port %0d: no return for request %h handshaken in cycle %0d", port, expectation.request,
                           expectation.handshake));
          end
          if (!returns_quiet) begin
            data = fetch_rdata[320*port +: 320];
            if (fetch_rvalid[port] !== 1'b0) fail($sformatf("port %0d: fetch_rvalid with no request waiting for its return", port));
            if (data !== '0) fail($sformatf("port %0d: fetch_rdata not zero while fetch_rvalid is low", port));
          end
        end else if (fetch_due[port].size() > 0 && fetch_due[port][0].due == 64'(cycle)) begin
          expectation = fetch_due[port].pop_front();
          if (fetch_rvalid[port] !== 1'b1) begin
            fail($sformatf("port %0d: no return for request %h granted in cycle %0d", port, expectation.request,
                           expectation.grant));
          end else begin
            check_return(port, expectation, fetch_rdata[320*port +: 320]);
            fetch_returns++;
          end
        end else if (!returns_quiet) begin
          data = fetch_rdata[320*port +: 320];
          if (fetch_rvalid[port] !== 1'b0) fail($sformatf("port %0d: fetch_rvalid with no request granted 12 cycles before", port));
          if (data !== '0) fail($sformatf("port %0d: fetch_rdata not zero while fetch_rvalid is low", port));
        end
      end

      // Arbitration and grants
      for (int index = 0; index < 8; index++) begin
        requesters[index] = 0;
        granted_count[index] = 0;
        granted_port[index] = -1;
        predicted[index] = -1;
      end
      for (int port = 0; port < 8; port++) begin
        if (awaiting[port]) requesters[awaiting_request[port][12:10]]++;
      end
      for (int index = 0; index < 8; index++) begin
        if (arbiter_known[index]) begin
          for (int step = 0; step < 8; step++) begin
            int port;
            port = (arbiter_pointer[index] + step) % 8;
            if (awaiting[port] && int'(awaiting_request[port][12:10]) == index) begin
              predicted[index] = port;
              break;
            end
          end
        end
      end
      for (int port = 0; port < 8; port++) begin
        granted = fetch_ready[port] === 1'b1;
        if (!awaiting[port]) begin
          if (!granted) fail($sformatf("port %0d: fetch_ready low with an empty request register", port));
          continue;
        end
        bank = int'(awaiting_request[port][12:10]);
        if (granted) begin
          granted_count[bank]++;
          granted_port[bank] = port;
        end else begin
          stall_cycles++;
        end
        if (arbiter_known[bank] && granted != (predicted[bank] == port)) begin
          fail($sformatf("bank %0d: round-robin grant to port %0d expected, port %0d %s", bank, predicted[bank], port,
                         granted ? "granted" : "not granted"));
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (requesters[index] > 0 && granted_count[index] != 1) begin
          fail($sformatf("bank %0d: %0d of %0d requesting ports granted", index, granted_count[index], requesters[index]));
        end
        if (granted_count[index] == 1) begin
          arbiter_pointer[index] = (granted_port[index] + 1) % 8;
          arbiter_known[index] = 1'b1;
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (awaiting[port] && fetch_ready[port] === 1'b1) begin
          expectation = fetch_expectation(awaiting_request[port], cycle);
          expectation.handshake = 64'(awaiting_handshake[port]);
          fetch_due[port].push_back(expectation);
          awaiting[port] = 1'b0;
        end
      end

      // Fetch handshakes
      for (int port = 0; port < 8; port++) begin
        if (fetch_valid[port] && fetch_ready[port] === 1'b1) begin
          request = fetch_req[40*port +: 40];
          if (fetch_plan[port].size() > 0) void'(fetch_plan[port].pop_front());
          awaiting[port] = 1'b1;
          awaiting_request[port] = request;
          awaiting_handshake[port] = cycle;
          last_fetch_handshake[port] = cycle;
          fetch_handshakes++;
          if (first_fetch_handshake[port] < 0) first_fetch_handshake[port] = cycle;
        end
      end

      // Writeback handshakes
      for (int port = 0; port < 4; port++) begin
        if (wb_valid[port] && wb_ready[port] === 1'b1) begin
          accept_block(wb_data[176*port +: 176]);
          if (wb_log_enable) wb_log[wb_data[176*port + 160 +: 16]] = cycle;
          wb_port_handshakes[port]++;
          if (wb_plan[port].size() > 0) void'(wb_plan[port].pop_front());
          if (first_wb_handshake[port] < 0) first_wb_handshake[port] = cycle;
        end else if (wb_valid[port]) begin
          wb_stall_cycles++;
        end
      end

      // AXI constants and held channels
      if (axi_awlen !== 8'd0 || axi_awsize !== 3'b101 || axi_awburst !== 2'b01 || axi_awcache !== 4'b0011 ||
          axi_awprot !== 3'b000 || axi_wlast !== 1'b1 || axi_arlen !== 8'd15 || axi_arsize !== 3'b101 ||
          axi_arburst !== 2'b01 || axi_arcache !== 4'b0011 || axi_arprot !== 3'b000) begin
        fail("AXI constant field has the wrong value");
      end
      if (since_rise >= 6 && axi_bready !== 1'b1) fail("axi_bready low with the core out of reset");
      if (aw_was_waiting && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_hold_address)) fail("AW changed before its handshake");
      if (w_was_waiting && (axi_wvalid !== 1'b1 || axi_wdata !== w_hold_data || axi_wstrb !== w_hold_strobe)) begin
        fail("W changed before its handshake");
      end
      if (ar_was_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== ar_hold_address)) fail("AR changed before its handshake");
      aw_was_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
      w_was_waiting = axi_wvalid === 1'b1 && axi_wready !== 1'b1;
      ar_was_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
      aw_hold_address = axi_awaddr;
      w_hold_data = axi_wdata;
      w_hold_strobe = axi_wstrb;
      ar_hold_address = axi_araddr;

      // Write channels
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
        aw_outstanding++;
      end
      if (axi_wvalid && axi_wready) begin
        w_queue.push_back({axi_wstrb, axi_wdata});
        w_outstanding++;
        w_beats_total++;
        if (axi_wstrb === '1) w_full_beats_total++;
      end
      if (aw_outstanding > 32 || w_outstanding > 32) begin
        fail($sformatf("more than 32 writes outstanding (AW %0d, W %0d)", aw_outstanding, w_outstanding));
      end
      if (aw_outstanding > writes_outstanding_max) writes_outstanding_max = aw_outstanding;
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        w_entry = w_queue.pop_front();
        written_beat(aw_queue.pop_front(), w_entry[255:0], w_entry[287:256]);
      end
      if (axi_bvalid && axi_bready) begin
        if (b_expect.size() == 0) begin
          fail("B response with no write sent");
        end else begin
          b_entry = b_expect.pop_front();
          count_now[C_WRITTEN] += b_entry[12:0];
          count_now[C_WRITTEN + 1] += b_entry[25:13];
        end
        if (axi_bresp != 2'b00) count_now[C_B_ERRORS]++;
        last_bresp = axi_bresp;
        aw_outstanding--;
        w_outstanding--;
      end

      // Read channels
      if (axi_arvalid && axi_arready) begin
        if (axi_araddr[8:0] != 9'd0) fail($sformatf("AR address %h not aligned to 512 bytes", axi_araddr));
        fill_request(axi_araddr);
        ar_handshakes++;
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'b00) count_now[C_R_ERRORS]++;
        fill_beat(memory_r_address);
      end
    end

    // Counter history and deferred checks
    for (int index = 0; index < COUNTERS; index++) history[int'(cycle % HISTORY)][index] = count_now[index];
    while (deferred.size() > 0 && cycle > longint'(deferred[0].finish) + LATENCY + 16) begin
      run_deferred(deferred.pop_front());
    end

    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in run %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    cycle <= cycle + 1;
  end

  // PORT DRIVERS
  // Inputs change at the falling edge, half a cycle away from the sampling edge.
  // A port's request and data are zero whenever its valid is low, so an idle port is left as it is.
  always @(negedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (fetch_plan[port].size() > 0 && fetch_enable[port] && tb_chance(drive_state, fetch_valid_percent)) begin
        fetch_valid[port] = 1'b1;
        fetch_req[40*port +: 40] = fetch_plan[port][0];
      end else if (fetch_valid[port]) begin
        fetch_valid[port] = 1'b0;
        fetch_req[40*port +: 40] = '0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (wb_plan[port].size() > 0 && wb_enable[port] && tb_chance(drive_state, wb_valid_percent)) begin
        wb_valid[port] = 1'b1;
        wb_data[176*port +: 176] = wb_plan[port][0];
      end else if (wb_valid[port]) begin
        wb_valid[port] = 1'b0;
        wb_data[176*port +: 176] = '0;
      end
    end
  end

  // RING ACCESS
  task automatic wait_ring_ready();
    while (!(rst_n && ring_rst_n)) @(posedge ring_clk);
    repeat (12) @(posedge ring_clk);
  endtask

  // One packet; a packet lost to a reset is sent again when retry is set. A single server process
  // sends every packet, so that callers stay small.
  bit ring_request = 1'b0;
  bit ring_lock = 1'b0;
  int server_hop;
  logic [7:0] server_address;
  bit server_write;
  logic [31:0] server_value;
  bit server_retry;
  logic [31:0] server_result;
  longint server_start;
  longint server_finish;
  bit server_received;
  bit server_compare;
  logic [31:0] server_expected;
  string server_name;

  initial begin
    logic [47:0] reply;
    logic [7:0] expected_header;
    forever begin
      wait (ring_request);
      server_result = '0;
      forever begin
        server_start = cycle;
        u_ring.transfer({2'b00, 1'b0, server_write, 4'(server_hop)}, server_address, server_value, reply, server_received);
        server_finish = cycle;
        if (server_received || !server_retry) break;
        wait_ring_ready();
      end
      if (server_received) begin
        expected_header = (server_hop <= 8) ? {2'b00, 1'b1, server_write, 4'd0} : {2'b00, 1'b0, server_write, 4'(server_hop - 9)};
        if (reply[7:0] !== expected_header) begin
          fail($sformatf("ring packet hop %0d address %h: header %h left the ring, expected %h", server_hop, server_address,
                         reply[7:0], expected_header));
        end
        if (reply[15:8] !== server_address) fail($sformatf("ring packet address %h came back as %h", server_address, reply[15:8]));
        if ((server_write || server_hop > 8) && reply[47:16] !== server_value) begin
          fail($sformatf("ring packet hop %0d address %h: data %h came back as %h", server_hop, server_address, server_value,
                         reply[47:16]));
        end
        server_result = reply[47:16];
        if (server_compare && server_result !== server_expected) begin
          fail($sformatf("%s read %h, model %h", server_name, server_result, server_expected));
        end
      end
      if (server_received && server_write && server_hop == 0) note_register(server_address, server_value);
      ring_request = 1'b0;
    end
  end

  task automatic ring_access(input int hop, input logic [7:0] address, input bit write, input logic [31:0] value,
                             input bit retry, output logic [31:0] result, output longint start,
                             output longint finish, output bit received);
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
    server_hop = hop;
    server_address = address;
    server_write = write;
    server_value = value;
    server_retry = retry;
    server_compare = 1'b0;
    ring_request = 1'b1;
    wait (!ring_request);
    result = server_result;
    start = server_start;
    finish = server_finish;
    received = server_received;
    ring_lock = 1'b0;
  endtask

  task automatic ring_read_timed(input int hop, input logic [7:0] address, output logic [31:0] value,
                                 output longint start, output longint finish);
    bit received;
    ring_access(hop, address, 1'b0, 32'h0, 1'b1, value, start, finish, received);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [31:0] value);
    longint start;
    longint finish;
    ring_read_timed(hop, address, value, start, finish);
  endtask

  function automatic void note_register(input logic [7:0] address, input logic [31:0] value);
    case (address)
      REG_FILL_BASE: fill_base = value[30:0];
      REG_ROW_PITCH: row_pitch = value[15:0];
      REG_FRAME_ROWS: begin
        frame_rows = value[9:0];
        frame_rows_limit = frame_rows;
      end
      REG_DRAIN_BASE0: drain_base[0] = value[30:0];
      REG_DRAIN_BASE1: drain_base[1] = value[30:0];
      REG_DRAIN_CONTROL: begin
        drain_window = value[9:0];
        drain_frame = value[16];
      end
      REG_FLUSH_TIMEOUT: flush_timeout = value[7:0];
      default: ;
    endcase
  endfunction

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] value);
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
    if (hop == 0 && address == REG_FRAME_ROWS && int'(value[9:0]) > frame_rows_limit) frame_rows_limit = int'(value[9:0]);
    server_hop = hop;
    server_address = address;
    server_write = 1'b1;
    server_value = value;
    server_retry = 1'b1;
    server_compare = 1'b0;
    ring_request = 1'b1;
    wait (!ring_request);
    ring_lock = 1'b0;
  endtask

  // BAND CONTROL
  task automatic read_band_status(output logic [31:0] value);
    longint start;
    longint finish;
    int top;
    int loaded;
    ring_read_timed(0, REG_BAND_STATUS, value, start, finish);
    if (last_core_reset_cycle >= start) return;
    top = int'(value[9:0]);
    loaded = int'(value[20:10]);
    if (top < band_top_lo || top > band_top_hi) fail($sformatf("band_top %0d outside %0d..%0d", top, band_top_lo, band_top_hi));
    if (loaded > loaded_hi) fail($sformatf("loaded_rows %0d with all beats in for only %0d rows", loaded, loaded_hi));
    if (loaded < loaded_lo) fail($sformatf("loaded_rows %0d went back from %0d", loaded, loaded_lo));
    if (loaded > top + 17) fail($sformatf("loaded_rows %0d beyond band_top %0d + 17", loaded, top));
    if (top > band_top_lo) band_top_lo = top;
    if (loaded > loaded_lo) loaded_lo = loaded;
  endtask

  task automatic wait_loaded(input int rows, input int limit_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    while (loaded_lo < rows) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("loaded_rows did not reach %0d (at least %0d seen)", rows, loaded_lo));
        return;
      end
      repeat (40) @(posedge clk);
      read_band_status(value);
    end
  endtask

  task automatic wait_band_top(input int top, input int limit_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    while (band_top_lo < top) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("band_top did not reach %0d (at least %0d seen)", top, band_top_lo));
        return;
      end
      repeat (40) @(posedge clk);
      read_band_status(value);
    end
  endtask

  task automatic wait_fill_idle(input int limit_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_band_status(value);
      if (!value[22]) break;
      if (cycle - start > limit_cycles) begin
        fail("fill engine still busy");
        break;
      end
      repeat (40) @(posedge clk);
    end
  endtask

  task automatic program_fill(input logic [30:0] base, input logic [15:0] pitch, input int rows);
    ring_write(0, REG_FILL_BASE, 32'(base));
    ring_write(0, REG_ROW_PITCH, 32'(pitch));
    ring_write(0, REG_FRAME_ROWS, 32'(rows));
  endtask

  task automatic program_drain(input logic [30:0] base0, input logic [30:0] base1, input int window, input bit frame);
    ring_write(0, REG_DRAIN_BASE0, 32'(base0));
    ring_write(0, REG_DRAIN_BASE1, 32'(base1));
    ring_write(0, REG_DRAIN_CONTROL, {15'd0, frame, 6'd0, 10'(window)});
  endtask

  task automatic drain_control_write(input int window, input bit frame);
    window_new = 10'(window);
    frame_new = frame;
    control_moving = 1'b1;
    ring_write(0, REG_DRAIN_CONTROL, {15'd0, frame, 6'd0, 10'(window)});
    control_moving = 1'b0;
  endtask

  // Once every undecided block is written, one cycle must split the old drain control from the new.
  // Returns the first cycle seen under the new one.
  task automatic check_control_split(output longint first_new);
    longint last_old;
    last_old = -1;
    first_new = -1;
    foreach (undecided_cycle[id]) begin
      if (!undecided_new.exists(id)) begin
        fail($sformatf("block %0d handshaken during a DRAIN_CONTROL write was never written", id));
      end else if (undecided_new[id]) begin
        if (first_new < 0 || undecided_cycle[id] < first_new) first_new = undecided_cycle[id];
      end else if (undecided_cycle[id] > last_old) begin
        last_old = undecided_cycle[id];
      end
    end
    if (first_new >= 0 && last_old >= first_new) begin
      fail($sformatf("block handshaken in cycle %0d went to the old drain control, one of cycle %0d to the new", last_old,
                     first_new));
    end
    $display("drain control: last block under the old value in cycle %0d, first under the new in cycle %0d", last_old, first_new);
    undecided_cycle.delete();
    undecided_new.delete();
    undecided_places.delete();
  endtask

  // Lone halves are sent just before a DRAIN_CONTROL write, their partners while it is on the ring,
  // with port 3 sending whole words every cycle to place the switch.
  task automatic control_switch_with_partners(input int window, input bit frame, input int row6);
    longint first_new;
    longint partner_cycle;
    for (int port = 0; port < 3; port++) plan_block(port, row6, 32 * port + 4);
    wait_wb_plans(200);
    fork
      drain_control_write(window, frame);
      begin
        for (int index = 0; index < 120; index++) begin
          plan_word(3, 30 + index % 8, 8 * (index / 8) + 6);
          plan_word(3, 30 + index % 8, 8 * (index / 8) + 7);
        end
        repeat (150) @(posedge clk);
        partner_cycle = cycle;
        for (int port = 0; port < 3; port++) plan_block(port, row6, 32 * port + 5);
      end
    join
    wb_plan[3].delete();
    wait_drained(20000);
    check_control_split(first_new);
    if (first_new < 0 || first_new > partner_cycle) begin
      fail("partners were not sent after the DRAIN_CONTROL write took effect, so the case was not exercised");
    end
  endtask

  // Frame start with the fetch ports quiet: the bench cannot place the command's cycle exactly.
  task automatic frame_start();
    wait_fetch_idle(2000);
    for (int row = 0; row < 1024; row++) row_beats[row] = 0;
    loaded_hi = 0;
    ar_resync = 1'b1;
    frame_start_sent = 1'b1;
    fill_discard_possible = 1'b1;
    ring_write(0, REG_COMMAND, 32'd1);
    band_top_lo = 0;
    band_top_hi = 0;
    loaded_lo = 0;
    update_loaded_hi();
  endtask

  task automatic band_advance();
    band_top_hi++;
    ring_write(0, REG_COMMAND, 32'd2);
  endtask

  // TRAFFIC
  task automatic wait_fetch_idle(input int limit_cycles);
    longint start;
    bit busy;
    start = cycle;
    forever begin
      busy = 1'b0;
      for (int port = 0; port < 8; port++) begin
        if (fetch_plan[port].size() > 0 || awaiting[port] || fetch_due[port].size() > 0) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle - start > limit_cycles) begin
        fail("fetch ports did not go idle");
        for (int port = 0; port < 8; port++) begin
          fetch_plan[port].delete();
        end
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_drained(input int limit_cycles);
    longint start;
    bit busy;
    start = cycle;
    forever begin
      busy = pending_blocks != 0 || aw_queue.size() != 0 || w_queue.size() != 0 || b_expect.size() != 0;
      for (int port = 0; port < 4; port++) if (wb_plan[port].size() > 0) busy = 1'b1;
      if (!busy) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("writeback did not drain: %0d blocks accepted and not written, %0d B responses missing",
                       pending_blocks, b_expect.size()));
        foreach (wb_pending[address]) begin
          $display("  waiting: block for %h, %0d entries", address, wb_pending[address].size());
          break;
        end
        for (int port = 0; port < 4; port++) wb_plan[port].delete();
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic set_fetch_enable(input bit value);
    @(posedge clk);
    for (int port = 0; port < 8; port++) fetch_enable[port] = value;
  endtask

  task automatic set_wb_enable(input bit value);
    @(posedge clk);
    for (int port = 0; port < 4; port++) wb_enable[port] = value;
  endtask

  task automatic plan_fetch(input int port, input int row, input int column);
    fetch_plan[port].push_back(tb_make_request(row, column));
  endtask

  // Requests of every port in lockstep over distinct banks: request k of port p goes to bank (p + k) mod 8.
  task automatic plan_rotation(input int count, input int row_low, input int row_high);
    int bank;
    int row;
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < count; index++) begin
        bank = (port + index) % 8;
        row = row_low + int'(tb_below(test_state, row_high - row_low + 1));
        plan_fetch(port, row, 8 * int'(tb_below(test_state, 60)) + bank);
      end
    end
  endtask

  task automatic plan_random_fetch(input int port, input int count, input int row_low, input int row_high);
    for (int index = 0; index < count; index++) begin
      plan_fetch(port, row_low + int'(tb_below(test_state, row_high - row_low + 1)), int'(tb_below(test_state, 480)));
    end
  endtask

  task automatic plan_block(input int port, input int row6, input int column);
    wb_plan[port].push_back(tb_make_block(row6, column, tb_make_pixels(test_state)));
  endtask

  // Both halves of word columns, four ports on four distinct banks
  task automatic plan_writeback_lockstep(input int rows, input int row_first);
    int column;
    for (int port = 0; port < 4; port++) begin
      for (int row = row_first; row < row_first + rows; row++) begin
        for (int group = 0; group < 120; group++) begin
          column = 4 * group + port;
          plan_block(port, row & 63, 2 * column);
          plan_block(port, row & 63, 2 * column + 1);
        end
      end
    end
  endtask

  task automatic plan_random_writeback(input int port, input int count, input int row_span, input int drop_percent);
    int column;
    for (int index = 0; index < count; index++) begin
      column = int'(tb_below(test_state, 960));
      if (tb_chance(test_state, drop_percent)) column = 960 + int'(tb_below(test_state, 64));
      plan_block(port, int'(tb_below(test_state, row_span)), column);
    end
  endtask

  // COUNTER CHECKS
  task automatic read_check(input int hop, input logic [7:0] address, input logic [31:0] expected, input string name);
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
    server_hop = hop;
    server_address = address;
    server_write = 1'b0;
    server_value = '0;
    server_retry = 1'b1;
    server_compare = 1'b1;
    server_expected = expected;
    server_name = name;
    ring_request = 1'b1;
    wait (!ring_request);
    ring_lock = 1'b0;
  endtask

  task automatic read_deferred(input int hop, input logic [7:0] address, input int kind, input int index);
    logic [31:0] value;
    longint start;
    longint finish;
    ring_read_timed(hop, address, value, start, finish);
    defer_check(kind, index, value, start, finish);
  endtask

  function automatic logic [31:0] drain_status_model();
    return {6'd0, last_bresp, 12'(count_now[C_ACCEPTED + 1] - count_now[C_WRITTEN + 1]),
            12'(count_now[C_ACCEPTED] - count_now[C_WRITTEN])};
  endfunction

  task automatic check_top_counters();
    read_check(0, REG_FETCH_ERRORS, count_now[C_FETCH_ERRORS], "FETCH_ERRORS");
    read_check(0, REG_WB_DROPS, count_now[C_WB_DROPS], "WB_DROPS");
    read_check(0, REG_AXI_ERRORS, {16'(count_now[C_B_ERRORS]), 16'(count_now[C_R_ERRORS])}, "AXI_ERRORS");
    read_check(0, REG_DRAIN_STATUS, drain_status_model(), "DRAIN_STATUS");
  endtask

  task automatic check_bank_counters(input int bank, input bit with_fill);
    string name;
    name = $sformatf("bank %0d ", bank);
    read_check(bank + 1, REG_FETCH_COUNT, count_now[C_FETCH_GOOD + bank], {name, "FETCH_COUNT"});
    read_check(bank + 1, REG_ENCODE_COUNT, count_now[C_ENCODED + bank], {name, "ENCODE_COUNT"});
    read_check(bank + 1, REG_FLUSH_COUNT, count_now[C_W_HALVES + bank], {name, "FLUSH_COUNT"});
    read_check(bank + 1, REG_STATUS, 32'd0, {name, "STATUS"});
    if (with_fill && !fill_discard_possible) begin
      read_check(bank + 1, REG_FILL_COUNT, count_now[C_FILL_WORDS + bank], {name, "FILL_COUNT"});
    end
  endtask

  task automatic settle_all(input int limit_cycles);
    wait_fetch_idle(limit_cycles);
    wait_drained(limit_cycles);
    repeat (LATENCY + 8) @(posedge clk);
  endtask

  // Memory image written by the drain, read back from the memory model
  task automatic check_memory_image();
    int checked;
    checked = 0;
    foreach (expected_image[address]) begin
      if (u_memory.read_slot(address) !== expected_image[address]) begin
        fail($sformatf("memory at %h holds %h, model %h", address, u_memory.read_slot(address), expected_image[address]));
      end
      checked++;
    end
    $display("memory image: %0d blocks checked", checked);
  endtask

  // REFERENCE CODEC CHECK
  logic [383:0] codec_vectors [0:1023];
  logic [63:0] level_vectors [0:1023];
  logic [511:0] fill_vectors [0:255];

  task automatic check_reference_vectors();
    string name;
    int count;
    logic [63:0] code;
    name = $sformatf("tests/cases/codec_c%0d.hex", rfc_pkg::CANDIDATES);
    for (int index = 0; index < 1024; index++) codec_vectors[index] = '1;
    for (int index = 0; index < 1024; index++) level_vectors[index] = '1;
    for (int index = 0; index < 256; index++) fill_vectors[index] = '1;
    $readmemh(name, codec_vectors);
    $readmemh("tests/cases/levels.hex", level_vectors);
    $readmemh("tests/cases/fill_words.hex", fill_vectors);
    count = 0;
    for (int index = 0; index < 1024; index++) begin
      if (codec_vectors[index] === '1) break;
      code = tb_encode(codec_vectors[index][159:0], rfc_pkg::CANDIDATES);
      if (code !== codec_vectors[index][223:160]) begin
        fail($sformatf("reference encoder: vector %0d code %h, file %h", index, code, codec_vectors[index][223:160]));
      end
      if (tb_decode(codec_vectors[index][223:160]) !== codec_vectors[index][383:224]) begin
        fail($sformatf("reference decoder: vector %0d differs from the file", index));
      end
      count++;
    end
    if (count < 100) fail($sformatf("only %0d codec vectors read from %s", count, name));
    count = 0;
    for (int index = 0; index < 1024; index++) begin
      if (level_vectors[index] === '1) break;
      for (int level = 1; level < 3; level++) begin
        if (tb_level(level_vectors[index][9:0], level_vectors[index][19:10], level_vectors[index][21:20], level) !==
            int'(level_vectors[index][22 + 10*(level-1) +: 10])) begin
          fail($sformatf("reference level function: vector %0d level %0d differs from the file", index, level));
        end
      end
      count++;
    end
    if (count < 100) fail($sformatf("only %0d level vectors read", count));
    count = 0;
    for (int index = 0; index < 256; index++) begin
      if (fill_vectors[index] === '1) break;
      if (tb_reference_word(fill_vectors[index][39:0]) !== fill_vectors[index][191:64]) begin
        fail($sformatf("reference memory content: vector %0d differs from the file", index));
      end
      if (tb_word_pixels(fill_vectors[index][191:64]) !== fill_vectors[index][511:192]) begin
        fail($sformatf("reference fetch pixels: vector %0d differs from the file", index));
      end
      count++;
    end
    if (count < 32) fail($sformatf("only %0d fill vectors read", count));
  endtask

  // START AND RESETS
  // Both resets fall after time zero, so that their assertion is an edge as in a real power-up
  task automatic start_unit();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring_ready();
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring side of the ring logic leaves reset four ring edges after ring_rst_n rises: send on the fifth.
  task automatic ring_access_after_ring_reset();
    logic [31:0] value;
    logic [47:0] reply;
    bit received;
    repeat (4) @(posedge ring_clk);
    u_ring.transfer({2'b00, 1'b0, 1'b0, 4'd0}, REG_ID, 32'd0, reply, received);
    if (!received) fail("ring packet sent in the first cycle after the ring reset was lost");
    else if (reply[47:16] !== ID_VALUE || reply[7:0] !== 8'h20) fail($sformatf("ID read after ring reset returned %h", reply));
  endtask

  // Both ports are driven through the reset, so the first handshake shows when each port opens.
  task automatic check_first_access();
    for (int port = 0; port < 8; port++) begin
      if (first_fetch_handshake[port] != rise_cycle + 4) begin
        fail($sformatf("port %0d: first fetch handshake %0d cycles after rst_n rose, expected 5", port,
                       first_fetch_handshake[port] - rise_cycle + 1));
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (first_wb_handshake[port] < 0 || first_wb_handshake[port] > rise_cycle + 6) begin
        fail($sformatf("writeback port %0d: no handshake within 7 cycles after rst_n rose (%0d)", port,
                       first_wb_handshake[port]));
      end
    end
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint returns_start;
    longint blocks_start;
    longint fetch_rate;
    longint block_rate;
    start_unit();
    program_drain(31'h2000, 31'h4000, 0, 1'b0);
    program_fill(31'h100, 16'd15, 4);
    wait_loaded(4, 4000);
    plan_rotation(2000, 0, 3);
    plan_writeback_lockstep(8, 0);
    track_coding_error = 1'b1;
    @(posedge clk);
    for (int port = 0; port < 8; port++) fetch_enable[port] = 1'b1;
    for (int port = 0; port < 4; port++) wb_enable[port] = 1'b1;
    fork
      begin
        for (int bank = 0; bank < 4; bank++) read_deferred(bank + 1, REG_FETCH_COUNT, K_FETCH_COUNT, bank);
        read_deferred(1, REG_ENCODE_COUNT, K_ENCODE_COUNT, 0);
        read_deferred(0, REG_DRAIN_STATUS, K_DRAIN_STATUS, 0);
      end
      begin
        repeat (300) @(posedge clk);
        window_start = cycle;
        returns_start = fetch_returns;
        blocks_start = w_blocks_total;
        repeat (1400) @(posedge clk);
        window_cycles = cycle - window_start;
        fetch_rate = (fetch_returns - returns_start) * 1000 / window_cycles;
        block_rate = (w_blocks_total - blocks_start) * 1000 / window_cycles;
        $display("FIGURE fetch_words_per_kcycle %0d", fetch_rate);
        $display("FIGURE encoded_blocks_per_kcycle %0d", block_rate);

        // Ports on distinct banks must see the full rate of 8 words and 4 blocks a cycle
        if (fetch_rate < 8000) fail($sformatf("fetch rate %0d words per 1000 cycles on distinct banks", fetch_rate));
        if (block_rate < 4000) fail($sformatf("encode rate %0d blocks per 1000 cycles on distinct banks", block_rate));
      end
    join
    settle_all(6000);
    track_coding_error = 1'b0;
    if (coded_blocks == 0) fail("no blocks encoded");
    else $display("FIGURE coding_error_per_block %0d", coding_error_total * 1000 / (16 * coded_blocks));
    check_memory_image();
    check_top_counters();
    check_bank_counters(0, 1'b1);
    for (int bank = 1; bank < 8; bank++) begin
      read_check(bank + 1, REG_FETCH_COUNT, count_now[C_FETCH_GOOD + bank], $sformatf("bank %0d FETCH_COUNT", bank));
      read_check(bank + 1, REG_ENCODE_COUNT, count_now[C_ENCODED + bank], $sformatf("bank %0d ENCODE_COUNT", bank));
    end
  endtask

  // RUN: LATENCY
  // No two ports ever wait for one bank here, so every return must come 12 cycles after its handshake
  task automatic test_latency();
    int missing;
    int kept;
    start_unit();
    from_handshake = 1'b1;
    program_fill(31'h300, 16'd16, 2);
    wait_loaded(2, 2000);
    set_fetch_enable(1'b1);
    for (int port = 0; port < 8; port++) begin
      for (int bank = 0; bank < 8; bank++) begin
        plan_fetch(port, int'(tb_below(test_state, 2)), 8 * int'(tb_below(test_state, 60)) + bank);
        wait_fetch_idle(100);
      end
    end
    plan_rotation(64, 0, 1);
    wait_fetch_idle(500);

    // Random gaps, each port on its own bank for a round
    fetch_valid_percent = 40;
    for (int shift = 0; shift < 8; shift++) begin
      for (int port = 0; port < 8; port++) begin
        for (int index = 0; index < 15; index++) begin
          plan_fetch(port, int'(tb_below(test_state, 2)), 8 * int'(tb_below(test_state, 60)) + (port + shift) % 8);
        end
      end
      wait_fetch_idle(1000);
    end
    fetch_valid_percent = 100;

    if (stall_cycles != 0) fail($sformatf("%0d request cycles waited for a bank in a run without conflicts", stall_cycles));
    missing = 0;
    kept = 0;
    for (int port = 0; port < 8; port++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (!latency_seen[port][bank]) missing++;
        else if (!latency_missed[port][bank]) kept++;
      end
    end
    if (missing != 0) fail($sformatf("%0d port-bank pairs never returned", missing));
    if (fetch_returns != fetch_handshakes) fail($sformatf("%0d returns for %0d handshakes", fetch_returns, fetch_handshakes));
    $display("latency: %0d port-bank pairs returned at handshake + %0d", kept, LATENCY);
    settle_all(1000);
    check_top_counters();
    check_bank_counters(7, 1'b1);
  endtask

  // RUN: CONFLICTS
  task automatic test_conflicts();
    start_unit();
    program_fill(31'h500, 16'd15, 2);
    wait_loaded(2, 2000);
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < 60; index++) plan_fetch(port, int'(tb_below(test_state, 2)), 8 * int'(tb_below(test_state, 60)) + 3);
    end
    set_fetch_enable(1'b1);
    wait_fetch_idle(2000);
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < 60; index++) begin
        plan_fetch(port, int'(tb_below(test_state, 2)), 8 * int'(tb_below(test_state, 60)) + ((port < 4) ? index % 2 : 6));
      end
    end
    wait_fetch_idle(2000);
    fetch_valid_percent = 70;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, 250, 0, 1);
    wait_fetch_idle(4000);
    fetch_valid_percent = 100;
    for (int port = 0; port < 3; port++) begin
      for (int index = 0; index < 40; index++) plan_fetch(port, 0, 8 * index + 5);
    end
    wait_fetch_idle(2000);
    if (stall_cycles == 0) fail("no request waited for its bank");
    $display("conflicts: %0d request cycles stalled at the request register", stall_cycles);
    settle_all(1000);
    check_top_counters();
    check_bank_counters(3, 1'b1);
    check_bank_counters(6, 1'b1);
  endtask

  // RUN: CONFLICT LATENCY
  // The ports in use present requests for one bank in one cycle with their registers empty, and
  // every return is timed from its own handshake.
  task automatic meet_on_bank(input int ports, input int rows [8], input int columns [8], input string name);
    string measured;
    bit together;
    wait_fetch_idle(200);
    @(posedge clk);
    for (int port = 0; port < 8; port++) last_fetch_handshake[port] = -1;
    for (int port = 0; port < ports; port++) plan_fetch(port, rows[port], columns[port]);
    wait_fetch_idle(200);
    together = 1'b1;
    for (int port = 1; port < ports; port++) begin
      if (last_fetch_handshake[port] != last_fetch_handshake[0] || last_fetch_handshake[port] < 0) together = 1'b0;
    end
    if (!together) fail($sformatf("%s: the requests were not handshaken in one cycle, so the case was not exercised", name));
    measured = "";
    for (int port = 0; port < ports; port++) measured = {measured, $sformatf(" %0d", handshake_latency[port])};
    $display("%s: returns at handshake +%s (ports 0 to %0d)", name, measured, ports - 1);
  endtask

  task automatic test_conflict_latency();
    int rows [8];
    int columns [8];
    int kept;
    start_unit();
    from_handshake = 1'b1;
    program_fill(31'h600, 16'd15, 20);
    frame_start();
    wait_loaded(16, 8000);
    set_fetch_enable(1'b1);

    step("two ports on bank 3 in one cycle");
    rows[0] = 2;
    columns[0] = 3;
    rows[1] = 5;
    columns[1] = 11;
    meet_on_bank(2, rows, columns, "ports 0 and 1 on bank 3");

    step("eight ports on one bank in one cycle, for every bank");
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 8; port++) begin
        rows[port] = int'(tb_below(test_state, 16));
        columns[port] = 8 * int'(tb_below(test_state, 60)) + bank;
      end
      meet_on_bank(8, rows, columns, $sformatf("eight ports on bank %0d", bank));
    end

    kept = 0;
    for (int port = 0; port < 8; port++) begin
      for (int bank = 0; bank < 8; bank++) if (latency_seen[port][bank] && !latency_missed[port][bank]) kept++;
    end
    if (fetch_returns != fetch_handshakes) fail($sformatf("%0d returns for %0d handshakes", fetch_returns, fetch_handshakes));
    $display("conflict_latency: %0d returns of %0d handshakes missed handshake + %0d, %0d port-bank pairs never missed",
             latency_misses, fetch_handshakes, LATENCY, kept);
    settle_all(1000);
    check_top_counters();
    check_bank_counters(3, 1'b1);
  endtask

  // RUN: BAND
  task automatic test_band();
    logic [31:0] value;
    int column;
    start_unit();
    r_valid_percent = 50;
    program_fill(31'h1000, 16'd15, 19);
    set_fetch_enable(1'b1);

    step("frame start with fill beats outstanding, onto another base");
    plan_fetch(0, 0, 0);
    plan_fetch(1, 0, 9);
    wait_fetch_idle(200);
    repeat (300) @(posedge clk);
    ar_resync = 1'b1;
    frame_start_sent = 1'b0;
    ring_write(0, REG_FILL_BASE, 32'h2000);
    frame_start();
    r_valid_percent = 100;

    step("rows are fetched while they load: zeros before, pixels after");
    fetch_valid_percent = 30;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, 1200, 0, 18);
    wait_loaded(17, 9000);
    wait_fetch_idle(6000);
    fetch_valid_percent = 100;
    wait_fill_idle(2000);
    read_band_status(value);
    if (value[9:0] != 10'd0 || value[20:10] != 11'd17) fail($sformatf("band status %h after loading, expected top 0 and 17 rows", value));

    step("out of band and malformed requests");
    plan_fetch(0, 15, 3);
    plan_fetch(0, 16, 4);
    plan_fetch(0, 17, 5);
    plan_fetch(0, 18, 6);
    plan_fetch(0, 1023, 7);
    for (int bit_index = 19; bit_index < 40; bit_index++) fetch_plan[1].push_back(tb_make_request(1, 1) | (40'd1 << bit_index));
    plan_fetch(2, 1, 480);
    plan_fetch(2, 1, 487);
    plan_fetch(2, 1, 500);
    plan_fetch(2, 1, 511);
    wait_fetch_idle(500);

    step("advance while every port reads macro 0 of its bank every cycle, so strip words wait in the fill buffers");
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < 4000; index++) begin
        plan_fetch(port, 2 + int'(tb_below(test_state, 14)), 32 * int'(tb_below(test_state, 15)) + port);
      end
    end
    repeat (20) @(posedge clk);
    band_advance();
    wait_band_top(1, 3000);
    band_advance();
    repeat (2) begin
      read_band_status(value);
      if (fetch_plan[0].size() == 0) fail("ports stopped before the pending advance was checked");
      if (value[9:0] != 10'd1 || value[21] != 1'b1 || value[20:10] != 11'd17) begin
        fail($sformatf("band status %h while strip words wait behind fetches: expected top 1, pending, 17 rows", value));
      end
    end

    // The ports turn at one edge to the retiring row, over all four macros of their banks
    step("advance with fetches of the retiring row in flight");
    @(posedge clk);
    for (int port = 0; port < 8; port++) begin
      fetch_plan[port].delete();
      if (port != 0) begin
        for (int index = 0; index < 700; index++) plan_fetch(port, 1, 8 * (index % 60) + port);
      end
    end
    wait_band_top(2, 4000);
    wait_fetch_idle(3000);
    wait_loaded(19, 3000);
    band_advance();
    wait_band_top(3, 2000);

    step("new rows in the reused slots");
    for (int port = 0; port < 8; port++) begin
      for (int local_column = 0; local_column < 60; local_column++) begin
        column = 8 * local_column + port;
        plan_fetch(port, 17, column);
        plan_fetch(port, 18, column);
      end
      plan_fetch(port, 2, port);
      plan_fetch(port, 3, port);
    end
    wait_fetch_idle(2000);

    step("frame start clears a pending advance");
    r_valid_percent = 5;
    ring_write(0, REG_FRAME_ROWS, 32'd3);
    frame_start();
    band_advance();
    read_band_status(value);
    if (value[21] != 1'b1 || value[9:0] != 10'd0) fail($sformatf("band status %h: expected an advance pending at top 0", value));
    frame_start();
    read_band_status(value);
    if (value[21] != 1'b0) fail($sformatf("band status %h: advance still pending after a frame start", value));
    r_valid_percent = 100;
    wait_loaded(3, 3000);
    wait_fill_idle(2000);
    read_band_status(value);
    if (value[9:0] != 10'd0 || value[21] != 1'b0) fail($sformatf("band status %h: a cleared advance took effect", value));
    for (int port = 0; port < 8; port++) begin
      plan_fetch(port, port % 4, 8 * port + port);
    end
    wait_fetch_idle(500);
    settle_all(1000);
    check_top_counters();
    check_bank_counters(0, 1'b0);
  endtask

  // RUN: WRITEBACK
  task automatic plan_word(input int port, input int row6, input int word_column);
    plan_block(port, row6, 2 * word_column);
    plan_block(port, row6, 2 * word_column + 1);
  endtask

  task automatic wait_wb_plans(input int limit_cycles);
    longint start;
    start = cycle;
    while (wb_plan[0].size() + wb_plan[1].size() + wb_plan[2].size() + wb_plan[3].size() != 0) begin
      if (cycle - start > limit_cycles) begin
        fail("writeback ports stalled");
        for (int port = 0; port < 4; port++) wb_plan[port].delete();
        break;
      end
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic test_writeback();
    logic [31:0] value;
    longint start;
    longint finish;
    longint poll_start;
    longint accepted_frame1;
    logic [159:0] pixels;
    int word;
    start_unit();
    program_fill(31'h100, 16'd16, 0);
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    set_wb_enable(1'b1);

    step("words of two rows in crossed order on the two banks of a partition column");
    for (int pair = 0; pair < 16; pair++) begin
      word = 2 * (pair % 4);
      plan_word(0, 2 * pair, word);
      plan_word(0, 2 * pair, word + 1);
      plan_word(1, 2 * pair + 1, word + 1);
      plan_word(1, 2 * pair + 1, word);
    end
    wait_drained(3000);

    step("packer full of unpaired halves");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd255);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 12; index++) plan_block(port, 10 + port, 16 * index);
    end
    repeat (30) @(posedge clk);
    ring_read(1, REG_STATUS, value);
    if (value[4:0] != 5'd24) fail($sformatf("bank 0 STATUS %h with the packer full, expected 24 entries", value));
    if (wb_stall_cycles == 0) fail("writeback ports never waited with the packer full");

    // A lone word also waits FLUSH_TIMEOUT at the drain merge, so shorten it to empty the packer
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd8);
    wait_drained(4000);

    step("a flushed half whose partner comes later");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd16);
    plan_block(0, 20, 100);
    repeat (200) @(posedge clk);
    if (!expected_image.exists({drain_base[0], 9'd0} + 40'd20 * pitch_bytes() + 40'd800)) begin
      fail("half word was not flushed alone after FLUSH_TIMEOUT");
    end
    plan_block(0, 20, 101);
    wait_drained(1000);

    step("same block twice, then its partner");
    pixels = tb_make_pixels(test_state);
    wb_plan[0].push_back(tb_make_block(21, 200, pixels));
    wb_plan[0].push_back(tb_make_block(21, 200, tb_make_pixels(test_state)));
    wb_plan[1].push_back(tb_make_block(21, 201, pixels));
    plan_word(2, 21, 100);
    plan_word(2, 21, 100);

    step("block columns past the row");
    plan_block(1, 3, 960);
    plan_block(1, 3, 1000);
    plan_block(2, 3, 1023);
    plan_block(3, 3, 975);
    wait_drained(2000);

    step("drain window moved with blocks in flight");
    aw_ready_percent = 0;
    w_ready_percent = 0;
    for (int port = 0; port < 4; port++) begin
      plan_block(port, 2, 32 * port);
      plan_word(port, 50, 16 * port + 1);
    end
    wait_wb_plans(500);
    drain_control_write(40, 1'b0);
    for (int port = 0; port < 4; port++) begin
      plan_block(port, 2, 32 * port + 1);
      plan_word(port, 50, 16 * port + 3);
    end
    wait_wb_plans(500);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    wait_drained(2000);

    step("partners of lone halves sent while the drain window moves");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd255);
    control_switch_with_partners(8, 1'b0, 10);

    step("partners of lone halves sent while the drain frame switches");
    control_switch_with_partners(8, 1'b1, 12);
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd16);

    step("drained status of a frame with its blocks in flight");
    aw_ready_percent = 0;
    w_ready_percent = 0;
    for (int port = 0; port < 4; port++) begin
      plan_word(port, 5, 8 * port + 2);
      plan_block(port, 5, 16 * port + 8);
    end
    wait_wb_plans(500);
    drain_control_write(8, 1'b0);
    for (int port = 0; port < 4; port++) begin
      plan_word(port, 5, 8 * port + 2);
      plan_block(port, 5, 16 * port + 9);
    end
    wait_wb_plans(500);
    read_deferred(0, REG_DRAIN_STATUS, K_DRAIN_STATUS, 0);
    aw_ready_percent = 100;
    w_ready_percent = 30;
    accepted_frame1 = count_now[C_ACCEPTED + 1];
    poll_start = cycle;
    forever begin
      ring_read_timed(0, REG_DRAIN_STATUS, value, start, finish);
      if (value[23:12] == 12'd0) begin
        if (history_at(finish, C_WRITTEN + 1) < accepted_frame1) begin
          fail($sformatf("DRAIN_STATUS shows frame 1 drained with %0d of %0d blocks written",
                         history_at(finish, C_WRITTEN + 1), accepted_frame1));
        end
        break;
      end
      if (cycle - poll_start > 20000) begin
        fail("DRAIN_STATUS never showed frame 1 drained");
        break;
      end
    end
    w_ready_percent = 100;
    wait_drained(2000);
    ring_write(0, REG_DRAIN_BASE1, 32'h3000);
    drain_control_write(8, 1'b1);
    for (int port = 0; port < 4; port++) plan_word(port, 5, 8 * port + 2);
    wait_drained(2000);

    step("random traffic with back-pressure and drops");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd24);
    aw_ready_percent = 60;
    w_ready_percent = 70;
    b_valid_percent = 60;
    wb_valid_percent = 70;
    for (int port = 0; port < 4; port++) plan_random_writeback(port, 150, 64, 5);
    wait_drained(6000);
    wb_valid_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    check_memory_image();
    check_top_counters();
    for (int bank = 0; bank < 3; bank++) check_bank_counters(bank, 1'b0);
  endtask

  // RUN: AXI
  task automatic test_axi();
    start_unit();
    aw_ready_percent = 40;
    w_ready_percent = 50;
    b_valid_percent = 30;
    ar_ready_percent = 30;
    r_valid_percent = 60;
    r_error_percent = 10;
    b_error_percent = 10;
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd24);
    program_fill(31'h400, 16'd15, 3);
    fetch_valid_percent = 50;
    wb_valid_percent = 60;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, 900, 0, 3);
    for (int port = 0; port < 4; port++) plan_random_writeback(port, 300, 64, 2);
    set_fetch_enable(1'b1);
    set_wb_enable(1'b1);
    fork
      read_deferred(0, REG_AXI_ERRORS, K_AXI_ERRORS, 0);
      wait_fetch_idle(8000);
      wait_drained(8000);
    join
    wait_loaded(3, 4000);

    step("writes held without responses until the limit");
    b_valid_percent = 1;
    wb_valid_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    plan_writeback_lockstep(1, 7);
    repeat (600) @(posedge clk);
    if (writes_outstanding_max != 32) $display("NOTE at most %0d writes outstanding", writes_outstanding_max);
    $display("axi: %0d R beats and %0d B responses with errors, at most %0d writes outstanding", count_now[C_R_ERRORS],
             count_now[C_B_ERRORS], writes_outstanding_max);
    b_valid_percent = 100;
    wait_drained(4000);
    fetch_valid_percent = 100;
    settle_all(1000);
    wait_fill_idle(2000);
    check_memory_image();
    check_top_counters();
    check_bank_counters(2, 1'b1);
  endtask

  // RUN: RING
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] written [8];
    logic [31:0] masks [16];
    logic [31:0] result;
    longint start;
    longint finish;
    bit received;
    start_unit();

    step("reset values at the top node");
    read_check(0, REG_ID, ID_VALUE, "ID");
    read_check(0, REG_COMMAND, 32'd0, "COMMAND");
    for (int address = 2; address <= 7; address++) read_check(0, 8'(address), 32'd0, $sformatf("register %0d after reset", address));
    read_check(0, REG_FLUSH_TIMEOUT, 32'd32, "FLUSH_TIMEOUT after reset");
    read_check(0, REG_BAND_STATUS, 32'd0, "BAND_STATUS after reset");
    check_top_counters();

    step("read and write every writable register");
    masks[2] = 32'h7FFF_FFFF;
    masks[3] = 32'h0000_FFFF;
    masks[4] = 32'h0000_03FF;
    masks[5] = 32'h7FFF_FFFF;
    masks[6] = 32'h7FFF_FFFF;
    masks[7] = 32'h0001_03FF;
    masks[8] = 32'h0000_00FF;
    for (int address = 2; address <= 8; address++) begin
      written[address % 8] = 32'(tb_next(test_state)) | 32'h8000_0000;
      if (address == 4) written[4] = 32'hFFFF_F002;
      if (address == 3) written[3] = 32'hABCD_0010;
      ring_write(0, 8'(address), written[address % 8]);
    end
    for (int address = 2; address <= 8; address++) begin
      read_check(0, 8'(address), written[address % 8] & masks[address], $sformatf("top register %h", address));
    end
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd32);

    step("read-only and unknown addresses at the top");
    ring_write(0, REG_ID, 32'h1234_5678);
    read_check(0, REG_ID, ID_VALUE, "ID after a write");
    ring_write(0, REG_COMMAND, 32'd0);
    read_check(0, REG_COMMAND, 32'd0, "COMMAND");
    ring_write(0, REG_FETCH_ERRORS, 32'hFFFF_FFFF);
    ring_write(0, REG_WB_DROPS, 32'hFFFF_FFFF);
    ring_write(0, REG_AXI_ERRORS, 32'hFFFF_FFFF);
    ring_write(0, REG_DRAIN_STATUS, 32'hFFFF_FFFF);
    ring_write(0, REG_BAND_STATUS, 32'hFFFF_FFFF);
    check_top_counters();
    ring_write(0, 8'h0E, 32'hFFFF_FFFF);
    ring_write(0, 8'hFF, 32'hFFFF_FFFF);
    read_check(0, 8'h0E, 32'd0, "unknown top address 0x0E");
    read_check(0, 8'hFF, 32'd0, "unknown top address 0xFF");
    read_check(0, 8'h82, 32'd0, "unknown top address 0x82");

    step("every bank node: its registers, writes ignored, unknown addresses");
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address <= 4; address++) ring_write(bank + 1, 8'(address), 32'hFFFF_FFFF);
      ring_write(bank + 1, 8'h05, 32'hFFFF_FFFF);
      read_check(bank + 1, REG_FETCH_COUNT, 32'd0, $sformatf("bank %0d FETCH_COUNT", bank));
      read_check(bank + 1, REG_ENCODE_COUNT, 32'd0, $sformatf("bank %0d ENCODE_COUNT", bank));
      read_check(bank + 1, REG_FLUSH_COUNT, 32'd0, $sformatf("bank %0d FLUSH_COUNT", bank));
      read_check(bank + 1, REG_STATUS, 32'd0, $sformatf("bank %0d STATUS", bank));
      read_deferred(bank + 1, REG_FILL_COUNT, K_FILL_COUNT, bank);
      read_check(bank + 1, 8'h05, 32'd0, $sformatf("bank %0d unknown address 0x05", bank));
      read_check(bank + 1, 8'hFF, 32'd0, $sformatf("bank %0d unknown address 0xFF", bank));
    end

    step("hops past the last node leave the ring untaken");
    for (int hop = 9; hop < 16; hop++) begin
      if (hop % 2 == 1) ring_access(hop, REG_FLUSH_TIMEOUT, 1'b1, 32'd200, 1'b1, result, start, finish, received);
      else ring_access(hop, REG_ID, 1'b0, 32'hA5A5_5A5A, 1'b1, result, start, finish, received);
    end
    read_check(0, REG_FLUSH_TIMEOUT, 32'd32, "FLUSH_TIMEOUT after packets to unknown hops");

    step("packets already done pass every node unchanged");
    for (int hop = 0; hop < 16; hop++) begin
      logic [7:0] header;
      logic [31:0] data;
      logic [47:0] reply;
      header = {2'b00, 1'b1, 1'(hop % 2), 4'(hop)};
      data = 32'(tb_next(test_state));
      while (ring_lock) @(posedge ring_clk);
      ring_lock = 1'b1;
      u_ring.transfer(header, (hop % 2) ? REG_FLUSH_TIMEOUT : REG_FLUSH_COUNT, data, reply, received);
      ring_lock = 1'b0;
      if (!received) fail($sformatf("done packet with hop %0d did not leave the ring", hop));
      else if (reply !== {data, (hop % 2) ? REG_FLUSH_TIMEOUT : REG_FLUSH_COUNT, header}) begin
        fail($sformatf("done packet %h %h %h came back as %h", header, (hop % 2) ? REG_FLUSH_TIMEOUT : REG_FLUSH_COUNT,
                       data, reply));
      end
    end
    read_check(0, REG_FLUSH_TIMEOUT, 32'd32, "FLUSH_TIMEOUT after done packets");

    step("counters read under traffic");
    ring_write(0, REG_FRAME_ROWS, 32'd0);
    wait_fill_idle(4000);
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    program_fill(31'h100, 16'd15, 2);
    frame_start();
    wait_loaded(2, 3000);
    fetch_valid_percent = 90;
    wb_valid_percent = 80;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, 2500, 0, 2);
    for (int port = 0; port < 4; port++) plan_random_writeback(port, 700, 64, 3);
    set_fetch_enable(1'b1);
    set_wb_enable(1'b1);
    for (int bank = 0; bank < 8; bank++) read_deferred(bank + 1, REG_FETCH_COUNT, K_FETCH_COUNT, bank);
    read_deferred(0, REG_FETCH_ERRORS, K_FETCH_ERRORS, 0);
    read_deferred(3, REG_ENCODE_COUNT, K_ENCODE_COUNT, 2);
    read_deferred(4, REG_FLUSH_COUNT, K_FLUSH_COUNT, 3);
    read_deferred(0, REG_WB_DROPS, K_WB_DROPS, 0);
    read_deferred(0, REG_DRAIN_STATUS, K_DRAIN_STATUS, 0);
    settle_all(8000);
    fetch_valid_percent = 100;
    wb_valid_percent = 100;
    check_memory_image();
    check_top_counters();
    check_bank_counters(4, 1'b0);
  endtask

  // RUN: RESETS
  task automatic start_traffic(input int fetch_rows, input int count);
    fetch_valid_percent = 60;
    wb_valid_percent = 60;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, count, 0, fetch_rows);
    for (int port = 0; port < 4; port++) plan_random_writeback(port, count / 2, 64, 3);
    set_fetch_enable(1'b1);
    set_wb_enable(1'b1);
  endtask

  task automatic stop_traffic();
    @(posedge clk);
    for (int port = 0; port < 8; port++) fetch_plan[port].delete();
    for (int port = 0; port < 4; port++) wb_plan[port].delete();
    settle_all(6000);
    fetch_valid_percent = 100;
    wb_valid_percent = 100;
  endtask

  task automatic busy_memory();
    aw_ready_percent = 70;
    w_ready_percent = 70;
    b_valid_percent = 70;
    ar_ready_percent = 60;
    r_valid_percent = 70;
  endtask

  task automatic quiet_memory();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    ar_ready_percent = 100;
    r_valid_percent = 100;
  endtask

  // Wait for the middle of a fill burst with writes going on
  task automatic wait_mid_burst();
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (axi_rvalid && axi_rready && memory_r_address[8:5] == 4'd7 && aw_queue.size() + w_queue.size() + b_expect.size() > 0) break;
      if (cycle - start > 20000) begin
        fail("no fill burst in progress to reset into");
        break;
      end
    end
  endtask

  task automatic check_reset_registers();
    read_check(0, REG_FILL_BASE, 32'd0, "FILL_BASE after core reset");
    read_check(0, REG_FRAME_ROWS, 32'd0, "FRAME_ROWS after core reset");
    read_check(0, REG_DRAIN_CONTROL, 32'd0, "DRAIN_CONTROL after core reset");
    read_check(0, REG_FLUSH_TIMEOUT, 32'd32, "FLUSH_TIMEOUT after core reset");
    read_check(0, REG_BAND_STATUS, 32'd0, "BAND_STATUS after core reset");
  endtask

  // A register write crosses into the core while the reset is asserted at an offset from its last byte
  task automatic sweep_core_reset(input bit with_ring, input int offsets);
    logic [47:0] reply;
    bit received;
    longint requests_before;
    string outcome;
    outcome = "";
    for (int offset = 0; offset < offsets; offset++) begin
      requests_before = ar_handshakes;
      if (frame_rows_limit < 1) frame_rows_limit = 1;
      fork
        u_ring.transfer({2'b00, 1'b0, 1'b1, 4'd0}, REG_FRAME_ROWS, 32'd1, reply, received);
        begin
          wait (u_ring.sending == 1'b1);
          wait (u_ring.sending == 1'b0);
          repeat (offset) @(negedge clk);
          fork
            core_reset(40);
            if (with_ring) ring_reset(8);
          join
        end
      join
      wait_ring_ready();
      repeat (80) @(posedge clk);
      outcome = {outcome, received ? "A" : (ar_handshakes != requests_before) ? "T" : "-"};
    end
    // A: acknowledged on the ring, T: taken (fill started) but lost on the ring, -: not taken
    $display("reset sweep over clk offsets 0..%0d from the last byte: %s", offsets - 1, outcome);
    read_check(0, REG_FRAME_ROWS, 32'd0, "FRAME_ROWS after writes cut by resets");
  endtask

  task automatic test_reset_core();
    start_unit();
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    program_fill(31'h100, 16'd15, 17);
    busy_memory();
    wait_loaded(1, 3000);
    start_traffic(16, 3000);
    repeat (200) @(posedge clk);
    wait_mid_burst();
    fork
      begin
        logic [31:0] value;
        ring_read(0, REG_FETCH_ERRORS, value);
      end
    join_none
    fetch_valid_percent = 100;
    wb_valid_percent = 100;
    repeat (3) @(posedge clk);
    core_reset(40);
    repeat (12) @(posedge clk);
    check_first_access();
    repeat (300) @(posedge clk);
    stop_traffic();
    quiet_memory();
    u_ring.wait_idle();
    check_reset_registers();
    check_top_counters();
    for (int bank = 0; bank < 8; bank++) check_bank_counters(bank, 1'b1);

    step("access in the first cycle after a reset with no traffic before it");
    fork
      core_reset(40);
      begin
        repeat (10) @(negedge clk);
        for (int port = 0; port < 8; port++) plan_fetch(port, 0, port);
        for (int port = 0; port < 4; port++) plan_block(port, 1, 2 * port);
      end
    join
    repeat (12) @(posedge clk);
    check_first_access();
    settle_all(2000);

    sweep_core_reset(1'b0, CORE_OFFSETS);
    check_memory_image();
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] previous_value;
    int top;
    string outcome;
    string command_outcome;
    start_unit();
    program_fill(31'h100, 16'd15, 2);
    program_drain(31'h1000, 31'h2000, 7, 1'b0);
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd40);
    wait_loaded(2, 3000);
    busy_memory();
    start_traffic(1, 6000);

    step("ring reset with a packet on the ring and traffic at the ports");
    fork
      ring_read(0, REG_FETCH_ERRORS, value);
      begin
        repeat (20) @(posedge ring_clk);
        ring_reset(8);
        ring_access_after_ring_reset();
      end
    join
    read_check(0, REG_FILL_BASE, 32'h100, "FILL_BASE after ring reset");
    read_check(0, REG_ROW_PITCH, 32'd15, "ROW_PITCH after ring reset");
    read_check(0, REG_FRAME_ROWS, 32'd2, "FRAME_ROWS after ring reset");
    read_check(0, REG_DRAIN_BASE0, 32'h1000, "DRAIN_BASE0 after ring reset");
    read_check(0, REG_DRAIN_BASE1, 32'h2000, "DRAIN_BASE1 after ring reset");
    read_check(0, REG_DRAIN_CONTROL, 32'd7, "DRAIN_CONTROL after ring reset");
    read_check(0, REG_FLUSH_TIMEOUT, 32'd40, "FLUSH_TIMEOUT after ring reset");
    read_check(0, REG_BAND_STATUS, 32'(2 << 10), "BAND_STATUS after ring reset");
    stop_traffic();
    quiet_memory();
    check_top_counters();
    check_bank_counters(6, 1'b1);

    step("ring reset at each ring cycle of a register write and of a band advance");
    outcome = "";
    command_outcome = "";
    fetch_valid_percent = 50;
    for (int port = 0; port < 8; port++) plan_random_fetch(port, 4000, 0, 20);
    for (int offset = 0; offset < RING_OFFSETS; offset++) begin
      logic [47:0] reply;
      bit received;
      previous_value = drain_base[1];
      fork
        u_ring.transfer({2'b00, 1'b0, 1'b1, 4'd0}, REG_DRAIN_BASE1, 32'h5000 + offset, reply, received);
        begin
          wait (u_ring.sending == 1'b1);
          repeat (offset) @(negedge ring_clk);
          ring_reset(8);
        end
      join
      wait_ring_ready();
      ring_read(0, REG_DRAIN_BASE1, value);
      if (value != 32'(previous_value) && value != 32'h5000 + offset) begin
        fail($sformatf("DRAIN_BASE1 %h after a write cut by a ring reset, expected %h or %h", value, previous_value, 32'h5000 + offset));
      end
      if (received && value != 32'h5000 + offset) fail("write acknowledged on the ring but not taken");
      outcome = {outcome, received ? "A" : (value == 32'h5000 + offset) ? "T" : "-"};
      drain_base[1] = value[30:0];

      top = band_top_lo;
      band_top_hi = top + 1;
      fork
        u_ring.transfer({2'b00, 1'b0, 1'b1, 4'd0}, REG_COMMAND, 32'd2, reply, received);
        begin
          wait (u_ring.sending == 1'b1);
          repeat (offset) @(negedge ring_clk);
          ring_reset(8);
        end
      join
      wait_ring_ready();
      repeat (40) @(posedge clk);
      read_band_status(value);
      if (value[21]) fail($sformatf("band advance still pending with all rows loaded (%h)", value));
      if (received && int'(value[9:0]) != top + 1) fail("band advance acknowledged on the ring but not taken");
      if (int'(value[9:0]) != top && int'(value[9:0]) != top + 1) fail($sformatf("band_top %0d after one advance from %0d", value[9:0], top));
      command_outcome = {command_outcome, received ? "A" : (int'(value[9:0]) == top + 1) ? "T" : "-"};
      band_top_lo = int'(value[9:0]);
      band_top_hi = band_top_lo;
    end
    $display("ring reset sweep, register write over ring offsets 0..%0d from the first byte: %s", RING_OFFSETS - 1, outcome);
    $display("ring reset sweep, band advance over ring offsets 0..%0d from the first byte: %s", RING_OFFSETS - 1, command_outcome);
    read_band_status(value);
    stop_traffic();
    check_top_counters();

    // Bank 0's crossing runs from about ring cycle 14 to 24 after the first byte
    step("ring reset at each ring cycle of a bank register read");
    outcome = "";
    for (int offset = 8; offset < 32; offset++) begin
      logic [47:0] reply;
      bit received;
      fork
        u_ring.transfer({2'b00, 1'b0, 1'b0, 4'd1}, REG_FETCH_COUNT, 32'd0, reply, received);
        begin
          wait (u_ring.sending == 1'b1);
          repeat (offset) @(negedge ring_clk);
          ring_reset(8);
        end
      join
      wait_ring_ready();
      if (received && reply[47:16] !== count_now[C_FETCH_GOOD]) begin
        fail($sformatf("bank 0 FETCH_COUNT read %h across a ring reset, model %h", reply[47:16], count_now[C_FETCH_GOOD]));
      end
      outcome = {outcome, received ? "A" : "-"};
      read_check(1, (offset % 2) ? REG_FETCH_COUNT : REG_ENCODE_COUNT,
                 (offset % 2) ? count_now[C_FETCH_GOOD] : count_now[C_ENCODED], "bank 0 counter after a ring reset in a read");
    end
    $display("ring reset sweep, bank 0 read over ring offsets 8..31 from the first byte: %s", outcome);
  endtask

  task automatic test_reset_both();
    start_unit();
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    program_fill(31'h100, 16'd15, 17);
    busy_memory();
    wait_loaded(1, 3000);
    start_traffic(16, 3000);
    repeat (200) @(posedge clk);
    wait_mid_burst();
    fetch_valid_percent = 100;
    wb_valid_percent = 100;
    fork
      core_reset(40);
      begin
        ring_reset(8);
        ring_access_after_ring_reset();
      end
    join
    check_first_access();
    repeat (300) @(posedge clk);
    stop_traffic();
    quiet_memory();
    u_ring.wait_idle();
    check_reset_registers();
    check_top_counters();
    for (int bank = 0; bank < 8; bank++) begin
      read_check(bank + 1, REG_FETCH_COUNT, count_now[C_FETCH_GOOD + bank], $sformatf("bank %0d FETCH_COUNT", bank));
      read_check(bank + 1, REG_FILL_COUNT, count_now[C_FILL_WORDS + bank], $sformatf("bank %0d FILL_COUNT", bank));
    end
    sweep_core_reset(1'b1, CORE_OFFSETS);
    check_memory_image();
  endtask

  // RUN: PACKER
  function automatic logic [39:0] word_address(input int row6, input int word_column);
    return {drain_base[0], 9'd0} + 40'(row6) * pitch_bytes() + 40'(16 * word_column);
  endfunction

  // Word i of bank b is word column 8i + b. Its first half is the even block for even i.
  function automatic int first_column(input int bank, input int index);
    return 2 * (8 * index + bank) + index % 2;
  endfunction

  function automatic int partner_column(input int bank, input int index);
    return 2 * (8 * index + bank) + 1 - index % 2;
  endfunction

  // Compares every word of a round with the pairing rule: a partner that reaches the bank at most
  // FLUSH_TIMEOUT + 1 cycles after the first half pairs with it, a later one finds it gone.
  task automatic check_pairing(input int timeout, input int count, input int first_bank, input int row6,
                               input string name);
    logic [15:0] first_key;
    logic [15:0] partner_key;
    logic [39:0] address;
    longint gap;
    bit pair;
    int full;
    int lone;
    int paired_count;
    int flushed_count;
    paired_count = 0;
    flushed_count = 0;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < count; index++) begin
        first_key = {6'(row6), 10'(first_column(first_bank + port, index))};
        partner_key = {6'(row6), 10'(partner_column(first_bank + port, index))};
        if (!wb_log.exists(first_key) || !wb_log.exists(partner_key)) begin
          fail($sformatf("%s: bank %0d word %0d was not handshaken", name, first_bank + port, index));
          continue;
        end
        gap = wb_log[partner_key] - wb_log[first_key];
        pair = gap <= longint'(timeout) + 1;
        address = word_address(row6, 8 * index + first_bank + port);
        full = word_full.exists(address) ? word_full[address] : 0;
        lone = word_lone.exists(address) ? word_lone[address] : 0;
        if (pair && (full != 1 || lone != 0)) begin
          fail($sformatf("%s: bank %0d word %0d, partner %0d cycles after its half with FLUSH_TIMEOUT %0d, left as %0d full and %0d half writes instead of one full",
                         name, first_bank + port, index, gap, timeout, full, lone));
        end
        if (!pair && (full != 0 || lone != 2)) begin
          fail($sformatf("%s: bank %0d word %0d, partner %0d cycles after its half with FLUSH_TIMEOUT %0d, left as %0d full and %0d half writes instead of two halves",
                         name, first_bank + port, index, gap, timeout, full, lone));
        end
        if (pair) paired_count++;
        else flushed_count++;
        if (!pair) halves_model[first_bank + port] += 2;
      end
    end
    $display("%s: %0d words paired, %0d flushed", name, paired_count, flushed_count);
  endtask

  task automatic clear_pairing_log();
    wb_log.delete();
    word_full.delete();
    word_lone.delete();
  endtask

  // Each port sends count first halves to its bank, spacing cycles apart, and every partner exactly
  // gap cycles after its half. The spacing keeps halves and partners out of each other's cycles.
  task automatic pair_round(input int timeout, input int gap, input int count, input int first_bank, input int row6);
    int spacing;
    int last;
    int index;
    string name;
    spacing = 1;
    if (gap < count) begin
      spacing = 2;
      while (gap % spacing == 0) spacing++;
    end
    last = spacing * (count - 1) + gap;
    clear_pairing_log();
    wb_log_enable = 1'b1;
    for (int offset = 0; offset <= last; offset++) begin
      @(posedge clk);
      for (int port = 0; port < 4; port++) begin
        if (offset % spacing == 0 && offset / spacing < count) begin
          index = offset / spacing;
          plan_block(port, row6, first_column(first_bank + port, index));
        end
        if (offset >= gap && (offset - gap) % spacing == 0 && (offset - gap) / spacing < count) begin
          index = (offset - gap) / spacing;
          plan_block(port, row6, partner_column(first_bank + port, index));
        end
      end
    end
    wait_drained(4000);
    wb_log_enable = 1'b0;
    name = $sformatf("pairing, FLUSH_TIMEOUT %0d, gap %0d, banks %0d to %0d", timeout, gap, first_bank, first_bank + 3);
    check_pairing(timeout, count, first_bank, row6, name);
  endtask

  // First halves fill most of the packer, then the partners come in another order, as fast as the
  // credits allow, so that pairs form in the cycles next to each other in every entry.
  task automatic crowd_round(input int count, input int order, input int first_bank, input int row6);
    int arrival [$];
    int pick;
    int held;
    clear_pairing_log();
    wb_log_enable = 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < count; index++) plan_block(port, row6, first_column(first_bank + port, index));
    end
    wait_wb_plans(500);
    repeat (20) @(posedge clk);
    for (int port = 0; port < 4; port++) begin
      arrival.delete();
      for (int index = 0; index < count; index++) arrival.push_back(index);
      if (order == 0) begin
        arrival.reverse();
      end else if (order == 1) begin
        for (int index = count - 1; index > 0; index--) begin
          pick = int'(tb_below(test_state, index + 1));
          held = arrival[index];
          arrival[index] = arrival[pick];
          arrival[pick] = held;
        end
      end else begin
        arrival.delete();
        for (int index = 1; index < count; index += 2) arrival.push_back(index);
        for (int index = 0; index < count; index += 2) arrival.push_back(index);
      end
      foreach (arrival[position]) plan_block(port, row6, partner_column(first_bank + port, arrival[position]));
    end
    wait_drained(4000);
    wb_log_enable = 1'b0;
    check_pairing(255, count, first_bank, row6, $sformatf("crowded packer, %0d halves waiting, order %0d, banks %0d to %0d",
                                                           count, order, first_bank, first_bank + 3));
  endtask

  // The four ports send words to one bank at once, so its round-robin arbiter gives every port the same
  // share. The bank drains slowly and runs out of credits, so which halves pair is not checked here.
  task automatic shared_bank_round(input int bank, input int row6);
    longint taken_before [4];
    longint share [4];
    longint least;
    longint most;
    bit all_busy;
    int unsigned halves_before;
    halves_before = count_now[C_W_HALVES + bank];
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 8; index++) plan_word(port, row6, 8 * (4 * index + port) + bank);
    end
    repeat (8) @(posedge clk);
    for (int port = 0; port < 4; port++) taken_before[port] = wb_port_handshakes[port];
    forever begin
      all_busy = 1'b1;
      for (int port = 0; port < 4; port++) if (wb_plan[port].size() == 0) all_busy = 1'b0;
      if (!all_busy) break;
      @(posedge clk);
    end
    least = 1000000;
    most = 0;
    for (int port = 0; port < 4; port++) begin
      share[port] = wb_port_handshakes[port] - taken_before[port];
      if (share[port] < least) least = share[port];
      if (share[port] > most) most = share[port];
    end
    if (most - least > 2) begin
      fail($sformatf("bank %0d shared by four writeback ports: %0d, %0d, %0d and %0d blocks taken", bank, share[0], share[1],
                     share[2], share[3]));
    end
    wait_drained(3000);
    halves_model[bank] += count_now[C_W_HALVES + bank] - halves_before;
  endtask

  task automatic test_packer();
    int row6;
    int timeouts [5] = '{6, 12, 20, 40, 100};
    start_unit();
    program_drain(31'h1000, 31'h2000, 0, 1'b0);
    program_fill(31'h100, 16'd15, 6);
    set_wb_enable(1'b1);
    for (int bank = 0; bank < 8; bank++) halves_model[bank] = 0;

    step("counters of six loaded rows, past the first counter segment");
    wait_loaded(6, 6000);
    wait_fill_idle(2000);
    repeat (20) @(posedge clk);
    for (int bank = 0; bank < 8; bank++) check_bank_counters(bank, 1'b1);

    step("partners just inside and just outside FLUSH_TIMEOUT");
    row6 = 0;
    foreach (timeouts[choice]) begin
      ring_write(0, REG_FLUSH_TIMEOUT, 32'(timeouts[choice]));
      repeat (20) @(posedge clk);
      for (int first_bank = 0; first_bank < 8; first_bank += 4) begin
        pair_round(timeouts[choice], timeouts[choice] + 1, 10, first_bank, row6);
        row6++;
        pair_round(timeouts[choice], timeouts[choice] + 2, 10, first_bank, row6);
        row6++;
      end
      pair_round(timeouts[choice], timeouts[choice] / 2, 10, 0, row6);
      row6++;
      pair_round(timeouts[choice], 2 * timeouts[choice] + 5, 10, 4, row6);
      row6++;
    end

    step("many halves waiting, partners in another order");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd255);
    repeat (20) @(posedge clk);
    for (int order = 0; order < 3; order++) begin
      for (int first_bank = 0; first_bank < 8; first_bank += 4) begin
        crowd_round(order == 1 ? 20 : 16, order, first_bank, row6);
        row6++;
      end
    end
    crowd_round(23, 1, 0, row6);
    row6++;

    step("four writeback ports on one bank");
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd6);
    repeat (20) @(posedge clk);
    for (int bank = 0; bank < 8; bank++) begin
      shared_bank_round(bank, row6);
      row6++;
    end

    // Every port sends lone halves to its own bank at four times the drain rate, which keeps the packers
    // full of flushed halves with a choice at every launch. Odd banks walk their columns backwards to keep
    // heads from pairing at the drain merge. A word that waits 600 cycles counts as passed over for ever.
    step("lone halves on banks 0 to 3 with the packers full");
    wait_most = 0;
    wait_limit = 600;
    for (int row = 40; row < 46; row++) begin
      for (int index = 0; index < 60; index++) begin
        for (int port = 0; port < 4; port++) begin
          plan_block(port, row, 2 * (8 * ((port % 2) ? 59 - index : index) + port) + row % 2);
          halves_model[port]++;
        end
      end
    end
    wait_drained(10000);
    wait_limit = 0;
    $display("lone halves: longest wait from handshake to write %0d cycles", wait_most);

    settle_all(2000);
    check_memory_image();
    check_top_counters();
    for (int bank = 0; bank < 8; bank++) begin
      check_bank_counters(bank, 1'b1);
      if (count_now[C_W_HALVES + bank] != halves_model[bank]) begin
        fail($sformatf("bank %0d: %0d halves written alone, the pairing rule gives %0d", bank,
                       count_now[C_W_HALVES + bank], halves_model[bank]));
      end
    end
  endtask

  // RUN: PARTNER LATE
  // Port p writes the words of bank p along rows 0 to 15 in groups of length words, the even blocks of
  // a group and then its odd ones. Groups run on across row ends, so every partner is sent exactly
  // length blocks after its first half, which is length cycles while wb_ready stays high.
  task automatic plan_late_partners(input int length);
    int count;
    for (int port = 0; port < 4; port++) begin
      for (int first = 0; first < 960; first += length) begin
        count = (960 - first < length) ? 960 - first : length;
        for (int half = 0; half < 2; half++) begin
          for (int word = first; word < first + count; word++) plan_block(port, word / 60, 2 * (8 * (word % 60) + port) + half);
        end
      end
    end
  endtask

  function automatic longint wb_handshakes_total();
    return wb_port_handshakes[0] + wb_port_handshakes[1] + wb_port_handshakes[2] + wb_port_handshakes[3];
  endfunction

  task automatic late_partner_case(input int length);
    longint window_start;
    longint window_cycles;
    longint blocks_start;
    longint beats_start;
    longint full_start;
    longint halves_before;
    longint halves;
    longint block_rate;
    longint beat_rate;
    longint full_rate;
    bit ran_out;
    halves_before = 0;
    for (int bank = 0; bank < 4; bank++) halves_before += count_now[C_W_HALVES + bank];
    plan_late_partners(length);
    set_wb_enable(1'b1);
    repeat (300) @(posedge clk);
    window_start = cycle;
    blocks_start = wb_handshakes_total();
    beats_start = w_beats_total;
    full_start = w_full_beats_total;
    repeat (1000) @(posedge clk);
    window_cycles = cycle - window_start;
    block_rate = (wb_handshakes_total() - blocks_start) * 1000 / window_cycles;
    beat_rate = (w_beats_total - beats_start) * 1000 / window_cycles;
    full_rate = (w_full_beats_total - full_start) * 1000 / window_cycles;
    ran_out = 1'b0;
    for (int port = 0; port < 4; port++) if (wb_plan[port].size() == 0) ran_out = 1'b1;
    if (ran_out) fail($sformatf("partner %0d cycles late: a port ran out of blocks inside the window", length));
    $display("FIGURE partner_late_%0d_blocks_per_kcycle %0d", length, block_rate);
    $display("FIGURE partner_late_%0d_beats_per_kcycle %0d", length, beat_rate);
    $display("FIGURE partner_late_%0d_full_beats_per_kcycle %0d", length, full_rate);

    // Four ports on four banks must keep 4 blocks and one full beat a cycle
    if (block_rate < 4000) fail($sformatf("partner %0d cycles late: %0d blocks per 1000 cycles", length, block_rate));
    if (full_rate < 1000) fail($sformatf("partner %0d cycles late: %0d full beats per 1000 cycles", length, full_rate));

    wait_drained(8000);
    set_wb_enable(1'b0);
    halves = 0;
    for (int bank = 0; bank < 4; bank++) halves += count_now[C_W_HALVES + bank];
    halves -= halves_before;
    $display("partner %0d cycles late: %0d halves written alone", length, halves);
    check_memory_image();
  endtask

  task automatic test_partner_late();
    int lengths [3] = '{4, 10, 11};
    start_unit();
    ring_write(0, REG_DRAIN_BASE0, 32'h1000);
    ring_write(0, REG_ROW_PITCH, 32'd15);
    ring_write(0, REG_DRAIN_CONTROL, 32'd0);
    ring_write(0, REG_FLUSH_TIMEOUT, 32'd32);
    foreach (lengths[choice]) late_partner_case(lengths[choice]);
    $display("partner_late: at most %0d writes outstanding", writes_outstanding_max);
    check_top_counters();
    for (int bank = 0; bank < 4; bank++) check_bank_counters(bank, 1'b0);
  endtask

  // MAIN
  initial begin
    int seed_value;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_valid = '0;
    fetch_req = '0;
    wb_valid = '0;
    wb_data = '0;
    for (int port = 0; port < 8; port++) begin
      fetch_enable[port] = 1'b0;
      first_fetch_handshake[port] = -1;
      last_fetch_handshake[port] = -1;
      for (int bank = 0; bank < 8; bank++) begin
        latency_seen[port][bank] = 1'b0;
        latency_missed[port][bank] = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      wb_enable[port] = 1'b0;
      first_wb_handshake[port] = -1;
    end
    reset_model_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = 64'(seed_value) * 64'h9E37_79B9_7F4A_7C15 + 64'd7;
    test_state = test_state ^ (64'(seed_value) << 17);
    check_reference_vectors();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "conflicts": test_conflicts();
      "conflict_latency": test_conflict_latency();
      "band": test_band();
      "writeback": test_writeback();
      "axi": test_axi();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "packer": test_packer();
      "partner_late": test_partner_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
