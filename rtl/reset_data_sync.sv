// Output of a reset_sync for use as data in its own clock domain
module reset_data_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // The assertion of reset_in can come at any point of a cycle, so it is
  // taken from a flop one edge later. The release comes on an edge of clk
  // and passes at once.
  logic seen;

  always_ff @(posedge clk)
    seen <= reset_in;

  assign reset_out = reset_in & seen;

endmodule
