// Top register map, event counters and command pulses for the ring.
module rfc_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        frame_start,
  output logic        band_advance,
  output logic [30:0] fill_base,
  output logic [15:0] row_pitch,
  output logic [9:0]  frame_rows,
  output logic [30:0] drain_base0,
  output logic [30:0] drain_base1,
  output logic [9:0]  drain_window,
  output logic        drain_frame_select,
  output logic [7:0]  flush_timeout,
  input  logic [9:0]  band_top,
  input  logic [10:0] loaded_rows,
  input  logic        advance_pending,
  input  logic        fill_busy,
  input  logic [3:0]  error_count,
  input  logic [2:0]  wb_drop_count,
  input  logic        read_error,
  input  logic        write_error,
  input  logic [1:0]  last_bresp,
  input  logic [11:0] inflight_frame0,
  input  logic [11:0] inflight_frame1
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_FILL_BASE = 8'h02;
  localparam logic [7:0] ADDRESS_ROW_PITCH = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDRESS_DRAIN_BASE0 = 8'h05;
  localparam logic [7:0] ADDRESS_DRAIN_BASE1 = 8'h06;
  localparam logic [7:0] ADDRESS_DRAIN_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_FLUSH_TIMEOUT = 8'h08;
  localparam logic [7:0] ADDRESS_BAND_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_FETCH_ERRORS = 8'h0A;
  localparam logic [7:0] ADDRESS_WB_DROPS = 8'h0B;
  localparam logic [7:0] ADDRESS_AXI_ERRORS = 8'h0C;
  localparam logic [7:0] ADDRESS_DRAIN_STATUS = 8'h0D;

  localparam logic [31:0] UNIT_ID = 32'h5246_4301;
  localparam logic [7:0] FLUSH_TIMEOUT_RESET = 8'd32;

  logic        write_enable;
  logic [31:0] fetch_errors;
  logic [31:0] wb_drops;
  logic [15:0] read_errors;
  logic [15:0] write_errors;

  assign write_enable = reg_access & reg_write;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_base <= '0;
      row_pitch <= '0;
      frame_rows <= '0;
      drain_base0 <= '0;
      drain_base1 <= '0;
      drain_window <= '0;
      drain_frame_select <= 1'b0;
      flush_timeout <= FLUSH_TIMEOUT_RESET;
    end else if (write_enable) begin
      case (reg_address)
        ADDRESS_FILL_BASE: fill_base <= reg_wdata[30:0];
        ADDRESS_ROW_PITCH: row_pitch <= reg_wdata[15:0];
        ADDRESS_FRAME_ROWS: frame_rows <= reg_wdata[9:0];
        ADDRESS_DRAIN_BASE0: drain_base0 <= reg_wdata[30:0];
        ADDRESS_DRAIN_BASE1: drain_base1 <= reg_wdata[30:0];
        ADDRESS_DRAIN_CONTROL: begin
          drain_window <= reg_wdata[9:0];
          drain_frame_select <= reg_wdata[16];
        end
        ADDRESS_FLUSH_TIMEOUT: flush_timeout <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      band_advance <= 1'b0;
    end else begin
      frame_start <= write_enable & (reg_address == ADDRESS_COMMAND) & reg_wdata[0];
      band_advance <= write_enable & (reg_address == ADDRESS_COMMAND) & reg_wdata[1];
    end
  end

  // EVENT REGISTERS
  // The events are registered before the 32-bit adders, because some of them come
  // straight from arbitration logic at the far end of the band.
  logic [3:0] error_event;
  logic [2:0] drop_event;
  logic       read_error_event;
  logic       write_error_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= '0;
      drop_event <= '0;
      read_error_event <= 1'b0;
      write_error_event <= 1'b0;
    end else begin
      error_event <= error_count;
      drop_event <= wb_drop_count;
      read_error_event <= read_error;
      write_error_event <= write_error;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_errors <= '0;
      wb_drops <= '0;
      read_errors <= '0;
      write_errors <= '0;
    end else begin
      fetch_errors <= fetch_errors + 32'(error_event);
      wb_drops <= wb_drops + 32'(drop_event);
      read_errors <= read_errors + 16'(read_error_event);
      write_errors <= write_errors + 16'(write_error_event);
    end
  end

  // READ SELECT
  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_rdata = UNIT_ID;
      ADDRESS_FILL_BASE: reg_rdata = {1'b0, fill_base};
      ADDRESS_ROW_PITCH: reg_rdata = {16'h0000, row_pitch};
      ADDRESS_FRAME_ROWS: reg_rdata = {22'h000000, frame_rows};
      ADDRESS_DRAIN_BASE0: reg_rdata = {1'b0, drain_base0};
      ADDRESS_DRAIN_BASE1: reg_rdata = {1'b0, drain_base1};
      ADDRESS_DRAIN_CONTROL: reg_rdata = {15'h0000, drain_frame_select, 6'h00, drain_window};
      ADDRESS_FLUSH_TIMEOUT: reg_rdata = {24'h000000, flush_timeout};
      ADDRESS_BAND_STATUS: reg_rdata = {9'h000, fill_busy, advance_pending, loaded_rows, band_top};
      ADDRESS_FETCH_ERRORS: reg_rdata = fetch_errors;
      ADDRESS_WB_DROPS: reg_rdata = wb_drops;
      ADDRESS_AXI_ERRORS: reg_rdata = {write_errors, read_errors};
      ADDRESS_DRAIN_STATUS: reg_rdata = {6'h00, last_bresp, inflight_frame1, inflight_frame0};
      default: reg_rdata = 32'h0000_0000;
    endcase
  end

endmodule
