// Writeback skid buffers, row extension and the crossbar to the eight banks.
module rfc_wb_crossbar
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    wb_valid,
  output logic [3:0]    wb_ready,
  input  logic [703:0]  wb_data,
  input  logic [9:0]    drain_window,
  input  logic          drain_frame_select,
  output logic [7:0]    bank_valid,
  output logic [1279:0] bank_pixels,
  output logic [79:0]   bank_row,
  output logic [79:0]   bank_column,
  output logic [7:0]    bank_frame,
  input  logic [15:0]   bank_credit,
  output logic [2:0]    drop_count,      // blocks dropped, two cycles after their handshake
  output logic [2:0]    accept_frame0,   // blocks kept, two cycles after their handshake
  output logic [2:0]    accept_frame1
);

  logic [WB_PORTS-1:0] handshake;
  logic [WB_PORTS-1:0] head_valid;
  logic [WB_PORTS-1:0] head_drop;
  logic [BANKS-1:0] head_bank [WB_PORTS];
  logic [159:0] head_pixels [WB_PORTS];
  logic [9:0] head_row [WB_PORTS];
  logic [9:0] head_column [WB_PORTS];
  logic [WB_PORTS-1:0] head_frame;
  logic [WB_PORTS-1:0] pop;

  logic [4:0] credit [BANKS];
  logic [4:0] credit_next [BANKS];
  logic [BANKS-1:0] credit_free;
  logic [3:0] request [BANKS];
  logic [3:0] grant [BANKS];
  logic [BANKS-1:0] granted;
  logic [159:0] selected_pixels [BANKS];
  logic [9:0] selected_row [BANKS];
  logic [9:0] selected_column [BANKS];
  logic [BANKS-1:0] selected_frame;

  logic [WB_PORTS-1:0] handshake_seen;
  logic [9:0] column_seen [WB_PORTS];
  logic frame_seen;
  logic [WB_PORTS-1:0] dropped_seen;
  logic [2:0] drop_sum;
  logic [2:0] frame0_sum;
  logic [2:0] frame1_sum;

  assign handshake = wb_valid & wb_ready;

  // SKID BUFFERS
  for (genvar port = 0; port < WB_PORTS; port++) begin : g_port
    rfc_wb_skid u_skid (
      .clk                (clk),
      .rst_n              (rst_n),
      .wb_valid           (wb_valid[port]),
      .wb_ready           (wb_ready[port]),
      .wb_data            (wb_data[176*port +: 176]),
      .drain_window       (drain_window),
      .drain_frame_select (drain_frame_select),
      .pop                (pop[port]),
      .head_valid         (head_valid[port]),
      .head_drop          (head_drop[port]),
      .head_bank          (head_bank[port]),
      .head_pixels        (head_pixels[port]),
      .head_row           (head_row[port]),
      .head_column        (head_column[port]),
      .head_frame         (head_frame[port])
    );
  end

  // BANK ARBITERS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      for (int port = 0; port < WB_PORTS; port++) begin
        request[bank][port] = head_valid[port] && !head_drop[port] && head_bank[port][bank];
      end
    end

    rfc_round_robin u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[bank]),
      .enable  (credit_free[bank]),
      .grant   (grant[bank])
    );

    assign granted[bank] = |grant[bank];

    assign credit_next[bank] = credit[bank] - 5'(granted[bank]) + {3'd0, bank_credit[2*bank +: 2]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= 5'(WB_CREDITS);
        credit_free[bank] <= 1'b1;
      end else begin
        credit[bank] <= credit_next[bank];
        credit_free[bank] <= (credit_next[bank] != '0);
      end
    end

    // CROSSBAR REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[bank] <= 1'b0;
      end else begin
        bank_valid[bank] <= granted[bank];
      end
    end

    always_comb begin
      selected_pixels[bank] = '0;
      selected_row[bank] = '0;
      selected_column[bank] = '0;
      selected_frame[bank] = 1'b0;
      for (int port = 0; port < WB_PORTS; port++) begin
        selected_pixels[bank] = selected_pixels[bank] | ({160{grant[bank][port]}} & head_pixels[port]);
        selected_row[bank] = selected_row[bank] | ({10{grant[bank][port]}} & head_row[port]);
        selected_column[bank] = selected_column[bank] | ({10{grant[bank][port]}} & head_column[port]);
        selected_frame[bank] = selected_frame[bank] | (grant[bank][port] && head_frame[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (granted[bank]) begin
        bank_pixels[160*bank +: 160] <= selected_pixels[bank];
        bank_row[10*bank +: 10] <= selected_row[bank];
        bank_column[10*bank +: 10] <= selected_column[bank];
        bank_frame[bank] <= selected_frame[bank];
      end
    end
  end

  // A dropped block leaves its skid without a grant.
  always_comb begin
    for (int port = 0; port < WB_PORTS; port++) begin
      pop[port] = head_valid[port] && head_drop[port];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[bank][port]) begin
          pop[port] = 1'b1;
        end
      end
    end
  end

  // DROP AND ACCEPT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_seen <= '0;
    end else begin
      handshake_seen <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < WB_PORTS; port++) begin
      column_seen[port] <= wb_data[176*port+160 +: 10];
    end
    frame_seen <= drain_frame_select;
  end

  always_comb begin
    drop_sum = '0;
    frame0_sum = '0;
    frame1_sum = '0;
    for (int port = 0; port < WB_PORTS; port++) begin
      dropped_seen[port] = column_seen[port] > 10'(BLOCK_COLUMNS - 1);
      if (handshake_seen[port] && dropped_seen[port]) begin
        drop_sum = drop_sum + 3'd1;
      end
      if (handshake_seen[port] && !dropped_seen[port] && !frame_seen) begin
        frame0_sum = frame0_sum + 3'd1;
      end
      if (handshake_seen[port] && !dropped_seen[port] && frame_seen) begin
        frame1_sum = frame1_sum + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      accept_frame0 <= '0;
      accept_frame1 <= '0;
    end else begin
      drop_count <= drop_sum;
      accept_frame0 <= frame0_sum;
      accept_frame1 <= frame1_sum;
    end
  end

endmodule
