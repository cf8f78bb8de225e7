// AXI4 subordinate memory of the testbench, with back-pressure and error responses on every channel.
module rfc_tb_axi_memory
  import rfc_tb_codec::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int unsigned  aw_ready_percent,
  input  int unsigned  w_ready_percent,
  input  int unsigned  b_valid_percent,
  input  int unsigned  ar_ready_percent,
  input  int unsigned  r_valid_percent,
  input  int unsigned  r_error_percent,
  input  int unsigned  b_error_percent,
  input  logic [63:0]  seed,

  output logic [39:0]  r_address         // byte address of the beat on the R channel
);

  logic [63:0] state;
  logic [39:0] read_queue [$];           // one entry per beat
  logic [39:0] write_address_queue [$];
  logic [255:0] write_data_queue [$];
  logic [31:0] write_strobe_queue [$];
  logic [1:0] response_queue [$];
  logic [63:0] image [logic [36:0]];     // written 8-byte slots

  function automatic logic [255:0] read_beat(input logic [39:0] address);
    logic [255:0] beat;
    logic [36:0] slot;
    for (int lane = 0; lane < 4; lane++) begin
      slot = address[39:3] + 37'(lane);
      if (image.exists(slot)) beat[64*lane +: 64] = image[slot];
      else beat[64*lane +: 64] = tb_reference_block({slot, 3'd0});
    end
    return beat;
  endfunction

  function automatic void perform_write(input logic [39:0] address, input logic [255:0] data,
                                        input logic [31:0] strobe);
    logic [36:0] slot;
    logic [63:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[8*lane +: 8] != 8'd0) begin
        slot = address[39:3] + 37'(lane);
        value = image.exists(slot) ? image[slot] : 64'd0;
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (strobe[8*lane + byte_index]) value[8*byte_index +: 8] = data[64*lane + 8*byte_index +: 8];
        end
        image[slot] = value;
      end
    end
  endfunction

  function automatic logic [63:0] read_slot(input logic [39:0] address);
    return image.exists(address[39:3]) ? image[address[39:3]] : 64'd0;
  endfunction

  initial begin
    state = 64'h1;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'd0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    r_address = '0;
  end

  // AXI interface reset abandons every transaction on both sides
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      write_address_queue.delete();
      write_data_queue.delete();
      write_strobe_queue.delete();
      response_queue.delete();
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rdata <= '0;
      rresp <= 2'd0;
      if (state == 64'h1) state = seed | 64'h1;
    end else begin

      // Address and data acceptance
      if (awvalid && awready) write_address_queue.push_back(awaddr);
      if (wvalid && wready) begin
        write_data_queue.push_back(wdata);
        write_strobe_queue.push_back(wstrb);
      end
      if (arvalid && arready) begin
        for (int beat = 0; beat < 16; beat++) read_queue.push_back(araddr + 40'(32 * beat));
      end

      // Writes take effect once address and data are both in
      while (write_address_queue.size() > 0 && write_data_queue.size() > 0) begin
        perform_write(write_address_queue.pop_front(), write_data_queue.pop_front(), write_strobe_queue.pop_front());
        response_queue.push_back(tb_chance(state, b_error_percent) ? 2'b10 : 2'b00);
      end

      // Write responses
      if (bvalid && bready) begin
        void'(response_queue.pop_front());
      end
      if (!bvalid || bready) begin
        if (response_queue.size() > 0 && tb_chance(state, b_valid_percent)) begin
          bvalid <= 1'b1;
          bresp <= response_queue[0];
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read data
      if (rvalid && rready) begin
        void'(read_queue.pop_front());
      end
      if (!rvalid || rready) begin
        if (read_queue.size() > 0 && tb_chance(state, r_valid_percent)) begin
          rvalid <= 1'b1;
          rdata <= read_beat(read_queue[0]);
          r_address <= read_queue[0];
          rresp <= tb_chance(state, r_error_percent) ? 2'b10 : 2'b00;
          rlast <= (read_queue[0][8:5] == 4'd15);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // Ready draws
      awready <= tb_chance(state, aw_ready_percent);
      wready <= tb_chance(state, w_ready_percent);
      arready <= tb_chance(state, ar_ready_percent);
    end
  end

endmodule
