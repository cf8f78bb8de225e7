// Register ring host of the testbench: sends one packet at a time and collects what leaves the ring.
module rfc_tb_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int LEAVE_LIMIT = 400;      // ring cycles from the last byte in to the last byte out
  localparam int RESET_SETTLE = 12;      // ring cycles a packet may still leave after a reset

  logic [7:0] bytes_out [$];
  logic [47:0] packets_out [$];
  longint ring_cycle;
  longint last_reset_cycle;              // last ring cycle with either reset low
  bit busy;
  bit sending;
  int errors;
  int lost_packets;

  // Reply of the packet on the ring, judged by the output monitor at each rising edge
  typedef enum logic [1:0] {
    WAITING,
    RECEIVED,
    LOST,
    TIMED_OUT
  } reply_state_t;
  reply_state_t reply_state;
  bit awaiting_reply;
  longint reply_reset_cycle;
  int waited;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    ring_cycle = 0;
    last_reset_cycle = -1000;
    busy = 1'b0;
    sending = 1'b0;
    errors = 0;
    lost_packets = 0;
    awaiting_reply = 1'b0;
    reply_state = WAITING;
  end

  // OUTPUT MONITOR
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n || !rst_n) begin
      last_reset_cycle <= ring_cycle;
    end
    if (ring_out_valid === 1'b1) begin
      bytes_out.push_back(ring_out_data);
      if (bytes_out.size() == 6) begin
        packets_out.push_back({bytes_out[5], bytes_out[4], bytes_out[3], bytes_out[2], bytes_out[1], bytes_out[0]});
        bytes_out.delete();
        if ((!busy || packets_out.size() > 1) && ring_cycle - last_reset_cycle > RESET_SETTLE) begin
          $display("ERROR ring: a packet left ring_out with no packet of the host on the ring (ring cycle %0d)", ring_cycle);
          errors++;
        end
      end
    end else if (bytes_out.size() != 0) begin
      if (ring_cycle - last_reset_cycle > RESET_SETTLE && rst_n && ring_rst_n) begin
        $display("ERROR ring: packet left ring_out with a gap after %0d bytes (ring cycle %0d)",
                 bytes_out.size(), ring_cycle);
        errors++;
      end
      bytes_out.delete();
    end

    // Reply wait
    if (awaiting_reply) begin
      if (packets_out.size() != 0) begin
        reply_state = RECEIVED;
      end else begin
        waited++;
        if (last_reset_cycle != reply_reset_cycle || !ring_rst_n || !rst_n) reply_state = LOST;
        else if (waited > LEAVE_LIMIT) reply_state = TIMED_OUT;
      end
      if (reply_state != WAITING) awaiting_reply = 1'b0;
    end
  end

  // TRANSFER
  // A packet caught by a reset is lost: received stays 0 and the caller decides whether to send it again.
  task automatic transfer(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                          output logic [47:0] reply, output bit received);
    logic [7:0] packet [6];
    while (busy) @(posedge ring_clk);
    busy = 1'b1;
    packets_out.delete();
    packet[0] = header;
    packet[1] = address;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    packet[5] = data[31:24];
    reply_reset_cycle = last_reset_cycle;
    sending = 1'b1;
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    sending = 1'b0;
    received = 1'b0;
    reply = '0;
    waited = 0;
    reply_state = WAITING;
    awaiting_reply = 1'b1;

    // The task sleeps until the monitor's verdict instead of waking in every ring cycle of the packet.
    // The verdict is read 10 ps after its edge, which sets where the caller's next actions fall.
    wait (reply_state != WAITING);
    #0.01;
    case (reply_state)
      RECEIVED: begin
        reply = packets_out.pop_front();
        received = 1'b1;
      end
      LOST: lost_packets++;
      default: begin
        $display("ERROR ring: packet %h %h did not leave the ring within %0d ring cycles", header, address,
                 LEAVE_LIMIT);
        errors++;
      end
    endcase
    busy = 1'b0;
  endtask

  task automatic wait_idle();
    while (busy) @(posedge ring_clk);
  endtask

endmodule
