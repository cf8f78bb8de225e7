// Register ring node with a request and acknowledge crossing into the core clock.
module rfc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    RECEIVE,
    ROUTE,
    CROSS,
    SEND
  } node_state_t;

  // CROSS-DOMAIN RESETS
  // These two synchronizers keep running through every reset, so each side of the crossing
  // leaves reset together with its own domain once the other domain is running.
  logic core_running;     // rst_n seen high in ring_clk
  logic ring_running;     // ring_rst_n seen high in clk
  logic ring_side_rst_n;
  logic core_side_rst_n;

  rfc_sync u_core_running_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  rfc_sync u_ring_running_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  assign ring_side_rst_n = ring_rst_n & core_running;
  assign core_side_rst_n = rst_n & ring_running;

  // RING SIDE SIGNALS
  node_state_t state;
  logic [2:0]  byte_count;
  logic [47:0] packet;             // header at [7:0], address at [15:8], data at [47:16]
  logic        previous_valid;
  logic        packet_start;
  logic        byte_accept;
  logic        request;
  logic        acknowledge_seen;
  logic        header_done;
  logic        header_write;
  logic [3:0]  header_hop;
  logic        take_packet;

  // CORE SIDE SIGNALS
  logic        request_seen;
  logic        acknowledge;
  logic        armed;
  logic [31:0] read_hold;

  // PACKET FIELDS
  assign header_done = packet[5];
  assign header_write = packet[4];
  assign header_hop = packet[3:0];
  assign take_packet = !header_done && header_hop == 4'd0;

  // BYTE FRAMING
  // A packet begins only on a valid byte after an idle cycle, so the tail of a packet that
  // was cut by a reset is never read as a new header.
  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign packet_start = ring_in_valid & ~previous_valid;
  assign byte_accept = ring_side_rst_n & (state == RECEIVE) & ring_in_valid & (packet_start | (byte_count != 3'd0));

  // NODE STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      state <= RECEIVE;
      byte_count <= 3'd0;
      request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
      case (state)
        RECEIVE: begin
          if (byte_accept) begin
            if (byte_count == 3'd5) begin
              byte_count <= 3'd0;
              state <= ROUTE;
            end else begin
              byte_count <= byte_count + 3'd1;
            end
          end else if (!ring_in_valid) begin
            byte_count <= 3'd0;
          end
        end
        ROUTE: begin
          if (!take_packet) begin
            state <= SEND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= CROSS;
          end
        end
        CROSS: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state <= SEND;
          end
        end
        default: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= packet[7:0];
          if (byte_count == 3'd5) begin
            byte_count <= 3'd0;
            state <= RECEIVE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end
      endcase
    end
  end

  // PACKET REGISTER
  // The packet also serves as the ring side's held register: it stays still from ROUTE until
  // the acknowledge is seen, while the core samples address, write and data.
  always_ff @(posedge ring_clk) begin
    if (byte_accept) begin
      packet <= {ring_in_data, packet[47:8]};
    end else if (state == ROUTE && !header_done && header_hop != 4'd0) begin
      packet[3:0] <= header_hop - 4'd1;
    end else if (state == CROSS && acknowledge_seen) begin
      packet[5] <= 1'b1;
      if (!header_write) begin
        packet[47:16] <= read_hold;
      end
    end else if (state == SEND) begin
      packet <= {packet[7:0], packet[47:8]};
    end
  end

  // CROSSING SYNCHRONIZERS
  rfc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_side_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  rfc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_side_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // CORE ACCESS
  // After a reset the core side must see the request low once before it acts, so a request
  // that was already served before the reset is never served again.
  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      reg_access <= 1'b0;
    end else begin
      reg_access <= request_seen & armed & ~acknowledge & ~reg_access;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (reg_access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign reg_write = header_write;
  assign reg_address = packet[15:8];
  assign reg_wdata = packet[47:16];

  // READ HOLD
  always_ff @(posedge clk) begin
    if (reg_access && !reg_write) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
