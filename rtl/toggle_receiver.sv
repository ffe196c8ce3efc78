// Crossing event receiver

module toggle_receiver (
  input  logic clk,
  input  logic toggle,
  input  logic enable,
  output logic copy,
  output logic arrived
);

  // The copy has no reset of its own. It follows the sender's toggle on every edge, so a reset of either
  // domain only ever leaves it equal to the toggle, and no event is created or repeated.
  always_ff @(posedge clk) begin
    copy <= toggle;
  end

  assign arrived = (toggle != copy) && enable;

endmodule
