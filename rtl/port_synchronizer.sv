// Two-flop synchronizer without reset for a test control port entering the clock domain of clock. It samples the
// port through a core reset, so the logic behind it sees the port's level from the first edge after the release.
module port_synchronizer (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic metastable;  // first stage, feeds only the second

  always_ff @(posedge clock) begin
    metastable <= data_in;
    data_out <= metastable;
  end

endmodule
