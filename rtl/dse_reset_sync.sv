// Reset synchronizer turning the active-low pin into a synchronous active-high reset.
module dse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // The stages have no reset of their own: ones shift in while the pin is
  // low and zeros after, so the release is synchronous to clk.
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  // Tester drives the reset directly
  assign rst = test_mode ? ~rst_n : stage[1];

endmodule
