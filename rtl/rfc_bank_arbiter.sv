// Round-robin arbiter for one bank over the fetch request registers.
module rfc_bank_arbiter
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [FETCH_PORTS-1:0] request,
  output logic [FETCH_PORTS-1:0] grant,
  output logic [FETCH_PORTS-1:0] blocked     // a port ahead in the order also requests
);

  // Ports above the last grant form the current lap and are served first. The lap is
  // kept as a thermometer mask, so the priority of any pair of ports is one gate on two
  // mask bits and the grant stays flat: all-zero and all-one masks both mean port 0 first.
  logic [FETCH_PORTS-1:0] lap;
  logic [FETCH_PORTS-1:0] lap_next;
  logic                   served;

  // GRANT
  always_comb begin
    for (int port = 0; port < FETCH_PORTS; port++) begin
      blocked[port] = 1'b0;
      for (int other = 0; other < FETCH_PORTS; other++) begin
        if (other < port) begin
          blocked[port] = blocked[port] | (request[other] & (lap[other] | !lap[port]));
        end else if (other > port) begin
          blocked[port] = blocked[port] | (request[other] & lap[other] & !lap[port]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

  // POINTER
  always_comb begin
    served = 1'b0;
    for (int port = 0; port < FETCH_PORTS; port++) begin
      lap_next[port] = served;
      served = served | grant[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lap <= '0;
    end else if (|request) begin
      lap <= lap_next;
    end
  end

endmodule
