// Fetch ports: request registers, bank arbitration, window check and both crossbars.
module rfc_fetch_hub
  import rfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    fetch_valid,
  output logic [7:0]    fetch_ready,
  input  logic [319:0]  fetch_req,
  output logic [7:0]    fetch_rvalid,
  output logic [2559:0] fetch_rdata,
  input  logic [9:0]    band_top,
  input  logic [10:0]   loaded_rows,
  output logic [7:0]    bank_valid,
  output logic [39:0]   bank_slot,
  output logic [47:0]   bank_column,
  input  logic [2559:0] bank_pixels,
  output logic [3:0]    error_count
);

  localparam int REQUEST_BITS = 40;
  localparam int ROW_BITS = 10;
  localparam int COLUMN_BITS = 9;
  localparam int BANK_BITS = 3;
  localparam int SLOT_BITS = 5;
  localparam int LOCAL_BITS = COLUMN_BITS - BANK_BITS;
  localparam int RESERVED_GROUPS = 5;
  localparam int SELECT_STAGE = 9;       // cycle after the grant in which the bank pixels are usable
  localparam int OUTPUT_STAGE = 11;      // cycle that loads the port output register

  // Block rows fold modulo 17 because 256 and -16 are both 1 modulo 17. The 17 added
  // through the inverted middle digit keeps the sum positive, so at most two subtractions remain.
  function automatic logic [SLOT_BITS-1:0] row_slot(input logic [ROW_BITS-1:0] row);
    logic [3:0] middle;
    logic [5:0] folded;
    logic [SLOT_BITS-1:0] slot;
    middle = ~row[7:4];
    folded = 6'(row[9:8]) + 6'(row[3:0]) + 6'(middle) + 6'd2;
    if (folded >= 6'd34) begin
      slot = SLOT_BITS'(folded - 6'd34);
    end else if (folded >= 6'd17) begin
      slot = SLOT_BITS'(folded - 6'd17);
    end else begin
      slot = folded[SLOT_BITS-1:0];
    end
    return slot;
  endfunction

  // PORT INPUTS
  logic [FETCH_PORTS-1:0][ROW_BITS-1:0]        offered_row;
  logic [FETCH_PORTS-1:0][COLUMN_BITS-1:0]     offered_column;
  logic [FETCH_PORTS-1:0][BANKS-1:0]           offered_bank;
  logic [FETCH_PORTS-1:0][RESERVED_GROUPS-1:0] offered_reserved;

  // The reserved field [39:19] is reduced in groups of five at the handshake, one gate
  // each, and finished in cycle 0 so that the port inputs see a single level of logic.
  always_comb begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      offered_row[port] = fetch_req[REQUEST_BITS*port +: ROW_BITS];
      offered_column[port] = fetch_req[REQUEST_BITS*port+ROW_BITS +: COLUMN_BITS];
      offered_bank[port] = '0;
      offered_bank[port][offered_column[port][BANK_BITS-1:0]] = fetch_valid[port];
      for (int group = 0; group < RESERVED_GROUPS - 1; group++) begin
        offered_reserved[port][group] = |fetch_req[REQUEST_BITS*port+19+5*group +: 5];
      end
      offered_reserved[port][RESERVED_GROUPS-1] = fetch_req[REQUEST_BITS*port+39];
    end
  end

  // REQUEST REGISTERS
  logic [FETCH_PORTS-1:0][BANKS-1:0]           request_bank;     // one-hot, zero when empty, so also the valid
  logic [FETCH_PORTS-1:0][ROW_BITS-1:0]        request_row;
  logic [FETCH_PORTS-1:0][COLUMN_BITS-1:0]     request_column;
  logic [FETCH_PORTS-1:0][RESERVED_GROUPS-1:0] request_reserved;
  logic [FETCH_PORTS-1:0]                      granted;
  logic [FETCH_PORTS-1:0]                      held;
  logic [FETCH_PORTS-1:0]                      accept;

  // port ready
  assign accept = ~held;
  assign fetch_ready = {FETCH_PORTS{rst_n}} & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_bank <= '0;
    end else begin
      for (int port = 0; port < FETCH_PORTS; port++) begin
        if (accept[port]) begin
          request_bank[port] <= offered_bank[port];
        end
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      if (accept[port]) begin
        request_row[port] <= offered_row[port];
        request_column[port] <= offered_column[port];
        request_reserved[port] <= offered_reserved[port];
      end
    end
  end

  // BANK ARBITERS
  logic [BANKS-1:0][FETCH_PORTS-1:0] bank_request;
  logic [BANKS-1:0][FETCH_PORTS-1:0] bank_grant;
  logic [BANKS-1:0][FETCH_PORTS-1:0] bank_blocked;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < FETCH_PORTS; port++) begin
        bank_request[bank][port] = request_bank[port][bank];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    rfc_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[bank]),
      .grant   (bank_grant[bank]),
      .blocked (bank_blocked[bank])
    );
  end

  // Ready is taken from the blocked terms rather than from the grants, which also drive
  // the request crossbar, so that the ready path carries no crossbar load.
  always_comb begin
    granted = '0;
    held = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted = granted | bank_grant[bank];
      for (int port = 0; port < FETCH_PORTS; port++) begin
        held[port] = held[port] | (request_bank[port][bank] & bank_blocked[bank][port]);
      end
    end
  end

  // BAND STATE
  // The band state comes from the fill engine across the block, so it is copied into a
  // register here. The window therefore sees an advance or a loaded row one cycle late,
  // which the fill hold after an advance covers.
  logic [ROW_BITS-1:0] window_top;
  logic [ROW_BITS:0]   window_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_top <= '0;
      window_loaded <= '0;
    end else begin
      window_top <= band_top;
      window_loaded <= loaded_rows;
    end
  end

  // WINDOW CHECK AND SLOT
  // The band spans at most two groups of 16 rows, so the check is a pair of compares on the
  // upper and lower digits. The decrement sits on the request side to keep window_top shallow.
  logic [FETCH_PORTS-1:0][ROW_BITS-4:0]  row_high_less;
  logic [FETCH_PORTS-1:0]                in_band;
  logic [FETCH_PORTS-1:0]                loaded;
  logic [FETCH_PORTS-1:0]                malformed;
  logic [FETCH_PORTS-1:0]                error;
  logic [FETCH_PORTS-1:0][SLOT_BITS-1:0] slot;

  always_comb begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      row_high_less[port] = {1'b0, request_row[port][ROW_BITS-1:4]} - 1'b1;
      in_band[port] = ((request_row[port][ROW_BITS-1:4] == window_top[ROW_BITS-1:4]) & (request_row[port][3:0] >= window_top[3:0]))
                    | ((row_high_less[port] == {1'b0, window_top[ROW_BITS-1:4]}) & (request_row[port][3:0] < window_top[3:0]));
      loaded[port] = {1'b0, request_row[port]} < window_loaded;
      malformed[port] = (|request_reserved[port]) | (&request_column[port][8:5]);
      error[port] = malformed[port] | !in_band[port] | !loaded[port];
      slot[port] = row_slot(request_row[port]);
    end
  end

  // REQUEST CROSSBAR
  logic [BANKS-1:0]                 crossbar_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]  crossbar_slot;
  logic [BANKS-1:0][LOCAL_BITS-1:0] crossbar_column;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      crossbar_valid[bank] = 1'b0;
      crossbar_slot[bank] = '0;
      crossbar_column[bank] = '0;
      for (int port = 0; port < FETCH_PORTS; port++) begin
        crossbar_valid[bank] = crossbar_valid[bank] | (bank_grant[bank][port] & !error[port]);
        crossbar_slot[bank] = crossbar_slot[bank] | ({SLOT_BITS{bank_grant[bank][port]}} & slot[port]);
        crossbar_column[bank] = crossbar_column[bank] | ({LOCAL_BITS{bank_grant[bank][port]}} & request_column[port][COLUMN_BITS-1:BANK_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= crossbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_slot <= crossbar_slot;
    bank_column <= crossbar_column;
  end

  // ERROR COUNT
  // The errors granted in cycle 0 are counted in cycle 1, so error_count trails the grant by two cycles.
  logic [FETCH_PORTS-1:0] granted_error;
  logic [3:0]             error_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_error <= '0;
    end else begin
      granted_error <= granted & error;
    end
  end

  always_comb begin
    error_sum = '0;
    for (int port = 0; port < FETCH_PORTS; port++) begin
      error_sum = error_sum + 4'(granted_error[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_sum;
    end
  end

  // GRANT DELAY LINES
  logic [OUTPUT_STAGE:1][FETCH_PORTS-1:0]                   grant_valid;
  logic [SELECT_STAGE-1:1][FETCH_PORTS-1:0][BANK_BITS-1:0]  grant_bank;
  logic [FETCH_PORTS-1:0][BANKS-1:0]                        select_next;
  logic [FETCH_PORTS-1:0][BANKS-1:0]                        return_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid[1] <= granted;
      for (int stage = 2; stage <= OUTPUT_STAGE; stage++) begin
        grant_valid[stage] <= grant_valid[stage-1];
      end
    end
  end

  // return select
  always_comb begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      select_next[port] = '0;
      select_next[port][grant_bank[SELECT_STAGE-1][port]] = grant_valid[SELECT_STAGE-1][port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      grant_bank[1][port] <= request_column[port][BANK_BITS-1:0];
    end
    for (int stage = 2; stage < SELECT_STAGE; stage++) begin
      grant_bank[stage] <= grant_bank[stage-1];
    end
    return_select <= select_next;
  end

  // RETURN CROSSBAR
  localparam int HALF_BANKS = BANKS / 2;

  logic [FETCH_PORTS-1:0][1:0][RETURN_BITS-1:0] half_pick;
  logic [FETCH_PORTS-1:0][1:0][RETURN_BITS-1:0] half_return;
  logic [FETCH_PORTS-1:0][RETURN_BITS-1:0]      port_return;

  always_comb begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      for (int half = 0; half < 2; half++) begin
        half_pick[port][half] = '0;
        for (int bank = HALF_BANKS * half; bank < HALF_BANKS * (half + 1); bank++) begin
          half_pick[port][half] = half_pick[port][half] | ({RETURN_BITS{return_select[port][bank]}} & bank_pixels[RETURN_BITS*bank +: RETURN_BITS]);
        end
      end
    end
  end

  // Only one half of a port can hold pixels, so the second stage is an OR.
  always_ff @(posedge clk) begin
    half_return <= half_pick;
    for (int port = 0; port < FETCH_PORTS; port++) begin
      port_return[port] <= half_return[port][0] | half_return[port][1];
    end
  end

  // PORT OUTPUT REGISTERS
  // The data is gated with the reset as well as the valid, so that a return cut off by
  // a core reset never shows pixels beside a low fetch_rvalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rvalid <= '0;
    end else begin
      fetch_rvalid <= grant_valid[OUTPUT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      fetch_rdata[RETURN_BITS*port +: RETURN_BITS] <= port_return[port] & {RETURN_BITS{rst_n & grant_valid[OUTPUT_STAGE][port]}};
    end
  end

endmodule
