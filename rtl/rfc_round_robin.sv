// Round-robin choice among four requesters.
module rfc_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant
);

  // The pointer is kept as a mask of the requesters at or after it, so the
  // choice is two short priority picks and a select.
  logic [3:0] after_pointer;
  logic [3:0] masked;
  logic [3:0] first_masked;
  logic [3:0] first_any;
  logic [3:0] choice;
  logic [3:0] beyond_choice;

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    lowest[0] = bits[0];
    lowest[1] = bits[1] && !bits[0];
    lowest[2] = bits[2] && !bits[1] && !bits[0];
    lowest[3] = bits[3] && !bits[2] && !bits[1] && !bits[0];
  endfunction

  // FIRST REQUEST AT OR AFTER THE POINTER
  assign masked = request & after_pointer;
  assign first_masked = lowest(masked);
  assign first_any = lowest(request);
  assign choice = (masked != '0) ? first_masked : first_any;
  assign grant = enable ? choice : 4'd0;

  // POINTER
  // It moves to one past the winner; past the last requester it wraps to all.
  assign beyond_choice[0] = 1'b0;
  assign beyond_choice[1] = choice[0];
  assign beyond_choice[2] = choice[0] || choice[1];
  assign beyond_choice[3] = choice[0] || choice[1] || choice[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pointer <= 4'b1111;
    end else if (enable && (request != '0)) begin
      after_pointer <= choice[3] ? 4'b1111 : beyond_choice;
    end
  end

endmodule
