// Bank event counters and status, read through the bank's ring node.
module rfc_bank_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        fetch_event,
  input  logic        fill_event,
  input  logic        encode_event,
  input  logic        flush_event,
  input  logic [4:0]  packer_entries,
  input  logic [3:0]  drain_words,
  input  logic [2:0]  fill_words
);

  localparam logic [7:0] FETCH_COUNT = 8'h00;
  localparam logic [7:0] FILL_COUNT = 8'h01;
  localparam logic [7:0] ENCODE_COUNT = 8'h02;
  localparam logic [7:0] FLUSH_COUNT = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;

  // EVENT REGISTERS
  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0] event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {flush_event, encode_event, fill_event, fetch_event};
    end
  end

  // COUNTERS
  // Each counter is built from 8-bit segments. A segment steps when every segment below it
  // is all ones, and that is kept in a flag per segment that is set one step ahead, so no
  // carry runs further than 8 bits in a cycle.
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 8;

  logic [31:0] count [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [SEGMENT_BITS-1:0] segment [SEGMENTS];
    logic [SEGMENTS-1:0]     segment_full;
    logic [SEGMENTS-1:0]     segment_step;

    for (genvar part = 0; part < SEGMENTS; part++) begin : g_segment
      if (part == 0) begin : g_first
        assign segment_step[part] = event_seen[counter];
      end else begin : g_next
        assign segment_step[part] = segment_step[part-1] & segment_full[part-1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          segment[part] <= '0;
          segment_full[part] <= 1'b0;
        end else if (segment_step[part]) begin
          segment[part] <= segment[part] + 1'b1;
          segment_full[part] <= (segment[part] == {{(SEGMENT_BITS-1){1'b1}}, 1'b0});
        end
      end

      assign count[counter][SEGMENT_BITS*part +: SEGMENT_BITS] = segment[part];
    end
  end

  // READ DATA
  // Every register is read-only, so writes are accepted and ignored.
  logic [31:0] status;

  assign status = {13'd0, fill_words, 4'd0, drain_words, 3'd0, packer_entries};

  always_comb begin
    case (reg_address)
      FETCH_COUNT: reg_rdata = count[0];
      FILL_COUNT: reg_rdata = count[1];
      ENCODE_COUNT: reg_rdata = count[2];
      FLUSH_COUNT: reg_rdata = count[3];
      STATUS: reg_rdata = status;
      default: reg_rdata = '0;
    endcase
  end

endmodule
