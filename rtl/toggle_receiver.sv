// Crossing event receiver

module toggle_receiver (
  input  logic clk,
  input  logic toggle,
  input  logic enable,
  output logic copy,
  output logic arrived
);

  // Follow the sender's toggle on every edge. The copy has no reset of its own, and a reset of either domain
  // only ever leaves it equal to the toggle, which creates or repeats no event.
  always_ff @(posedge clk) begin
    copy <= toggle;
  end

  assign arrived = (toggle != copy) && enable;

endmodule
