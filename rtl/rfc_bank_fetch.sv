// Bank fetch path from the partition input register to the read register, with the four macros.
module rfc_bank_fetch
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fetch_in_valid,
  input  logic [4:0]           fetch_in_slot,
  input  logic [5:0]           fetch_in_column,
  input  logic                 fill_valid,      // fill buffer head
  input  logic [7:0]           fill_address,
  input  logic [1:0]           fill_macro,
  input  logic [WORD_BITS-1:0] fill_word,
  output logic                 fill_write,      // head written this cycle
  output logic                 fetch_read,      // fetch address presented this cycle
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_word
);

  // PARTITION INPUT REGISTER
  logic       request_valid;
  logic [4:0] request_slot;
  logic [5:0] request_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= fetch_in_slot;
    request_column <= fetch_in_column;
  end

  // MACRO ADDRESS
  // slot*15 + column/4 is formed as {slot, column/4} - slot, one subtractor.
  logic [8:0] fetch_row;
  logic [7:0] fetch_address;
  logic [1:0] fetch_macro;

  assign fetch_row = {request_slot, request_column[5:2]} - {4'b0000, request_slot};
  assign fetch_address = fetch_row[7:0];
  assign fetch_macro = request_column[1:0];

  // MACRO ARBITRATION
  // The fetch always takes its macro. The fill head waits only when it needs the same one.
  logic fill_blocked;

  assign fill_blocked = request_valid & (fetch_macro == fill_macro);
  assign fill_write = fill_valid & !fill_blocked;
  assign fetch_read = request_valid;

  // MACROS
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [7:0]        macro_address [MACROS];
  logic [WORD_BITS-1:0] macro_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic fetch_hit;
    logic fill_hit;

    assign fetch_hit = request_valid & (fetch_macro == 2'(macro));
    assign fill_hit = fill_write & (fill_macro == 2'(macro));
    assign macro_enable[macro] = fetch_hit | fill_hit;
    assign macro_write[macro] = fill_hit;
    assign macro_address[macro] = fetch_hit ? fetch_address : fill_address;

    rfc_sram u_sram (
      .clk     (clk),
      .ce      (macro_enable[macro]),
      .we      (macro_write[macro]),
      .address (macro_address[macro]),
      .wdata   (fill_word),
      .rdata   (macro_data[macro])
    );
  end

  // READ SELECT
  logic       read_pending;
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= fetch_macro;
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= macro_data[read_macro];
  end

endmodule
