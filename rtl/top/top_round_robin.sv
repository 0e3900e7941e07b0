// Round-robin choice of the first request after the previous grant.
module top_round_robin #(
  parameter int COUNT = 6
) (
  input  logic [COUNT-1:0] request,
  input  logic [COUNT-1:0] previous,  // one-hot
  output logic [COUNT-1:0] grant      // one-hot, or zero without a request
);

  logic [COUNT-1:0] up_to_previous;
  logic [COUNT-1:0] after_previous;
  logic [COUNT-1:0] first_after;
  logic [COUNT-1:0] first_any;

  // With the previous grant in the top bit the mask is all ones and every request counts as wrapped
  assign up_to_previous = (previous << 1) - 1'b1;
  assign after_previous = request & ~up_to_previous;

  assign first_after = after_previous & (~after_previous + 1'b1);
  assign first_any   = request & (~request + 1'b1);

  assign grant = (after_previous != '0) ? first_after : first_any;

endmodule
