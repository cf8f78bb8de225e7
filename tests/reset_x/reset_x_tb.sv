`timescale 1ns/1ps

// Four-state reset run: no control output may be unknown once the resets have acted.
module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.6734;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 40;          // shortest rst_n pulse, in clk cycles
  localparam int RING_RESET_CYCLES = 8;      // shortest ring_rst_n pulse, in ring_clk cycles
  localparam int ASSERT_EDGES = 4;           // clk edges from time zero to the ports held in reset
  localparam int RELEASE_EDGES = 4;          // clk edges from rst_n high to the core leaving reset
  localparam int RUN_CYCLES = 128;           // clk cycles checked after the release
  localparam int RING_SETTLE_CYCLES = 6;     // ring_clk cycles from time zero before ring_out_valid is judged
  localparam int PIPELINE_CYCLES = 16;       // clk cycles before fetch_rdata must read zero
  localparam int REPORTED = 3;                // printed misses of each kind

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // DEVICE UNDER TEST
  // Every input is held at a known value, idle, from time zero.
  wire [7:0]    fetch_ready;
  wire [7:0]    fetch_rvalid;
  wire [2559:0] fetch_rdata;
  wire [3:0]    wb_ready;
  wire [4:0]    scan_out;
  wire          axi_awvalid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire [3:0]    axi_awcache;
  wire [2:0]    axi_awprot;
  wire          axi_wvalid;
  wire [255:0]  axi_wdata;
  wire [31:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire [3:0]    axi_arcache;
  wire [2:0]    axi_arprot;
  wire          axi_rready;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;

  nordend_rfc dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (5'b0),
    .scan_out       (scan_out),
    .fetch_valid    (8'b0),
    .fetch_ready    (fetch_ready),
    .fetch_req      (320'b0),
    .fetch_rvalid   (fetch_rvalid),
    .fetch_rdata    (fetch_rdata),
    .wb_valid       (4'b0),
    .wb_ready       (wb_ready),
    .wb_data        (704'b0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'b0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (256'b0),
    .axi_rresp      (2'b0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // REPORTING
  int errors = 0;
  int misses_of [string];

  task automatic miss(string kind, string detail = "");
    errors++;
    if (!misses_of.exists(kind)) misses_of[kind] = 0;
    misses_of[kind]++;
    if (misses_of[kind] <= REPORTED) $display("RESET-X miss at %0.3f ns: %s %s", $realtime, kind, detail);
  endtask

  function automatic string bits(logic [63:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, value[bit_index] === 1'b1 ? "1" : value[bit_index] === 1'b0 ? "0" : value[bit_index] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  // CORE SIDE CHECKS
  // Sampled at the falling edge, half a cycle after the outputs have moved.
  logic [24:0] handshakes;
  assign handshakes = {fetch_ready, fetch_rvalid, wb_ready, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready};

  int clk_edges = 0;
  int release_edge = -1;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(negedge clk) begin
    // Ports in reset: every ready and valid is low until the 4th edge after rst_n rises. Low from
    // time zero, rst_n has no falling edge to clear the reset synchronizer at once, so its first
    // clock edge does that, and the window opens one edge later than the 3rd after a fall.
    if (clk_edges >= ASSERT_EDGES && (release_edge < 0 || clk_edges < release_edge + RELEASE_EDGES)) begin
      if (handshakes !== '0) miss("ready or valid not low in reset:", bits(64'(handshakes), 25));
    end

    if (release_edge >= 0 && clk_edges >= release_edge + RELEASE_EDGES) begin
      if ($isunknown(handshakes)) miss("unknown ready or valid:", bits(64'(handshakes), 25));
      if ($isunknown({axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_wlast,
                      axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}))
        miss("unknown constant AXI field");
      if (axi_awvalid === 1'b1 && $isunknown(axi_awaddr)) miss("axi_awaddr unknown under axi_awvalid");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb})) miss("axi_wdata or axi_wstrb unknown under axi_wvalid");
      if (axi_arvalid === 1'b1 && $isunknown(axi_araddr)) miss("axi_araddr unknown under axi_arvalid");
      for (int port = 0; port < 8; port++) begin
        if (fetch_rvalid[port] === 1'b1 && $isunknown(fetch_rdata[320*port +: 320]))
          miss("fetch_rdata unknown under fetch_rvalid, port", $sformatf("%0d", port));
        if (clk_edges >= release_edge + PIPELINE_CYCLES && fetch_rvalid[port] === 1'b0 && fetch_rdata[320*port +: 320] !== '0)
          miss("fetch_rdata not zero behind a low fetch_rvalid, port", $sformatf("%0d", port));
      end
    end
  end

  // RING SIDE CHECKS
  int ring_edges = 0;
  int ring_release_edge = -1;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // The ring nodes clear in reset as well, so ring_out_valid is judged from time zero on.
  always @(negedge ring_clk) begin
    if (ring_edges >= RING_SETTLE_CYCLES) begin
      if ($isunknown(ring_out_valid)) miss("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) miss("ring_out_data unknown under ring_out_valid");
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_edge = clk_edges;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edges;
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);
    wait (ring_edges >= ring_release_edge + RING_SETTLE_CYCLES + 8);
    @(negedge clk);

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      foreach (misses_of[kind]) $display("RESET-X %0d times: %s", misses_of[kind], kind);
      $display("RESET-X FAIL %0d misses", errors);
      $error("reset left control outputs unknown");
    end
    $finish;
  end

endmodule
