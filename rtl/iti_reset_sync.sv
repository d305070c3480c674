// Reset synchronizer that samples assertion and release and gives an early reset for the ready outputs.
module iti_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  // Assertion is synchronized too, so that a ready output falls a cycle before the logic behind it resets
  logic [1:0] sync_q;
  logic       late_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
    late_q <= ~sync_q[1];
  end

  // Scan drives the resets straight from the pin
  assign rst_early = test_mode ? ~rst_n : ~sync_q[1];
  assign rst = test_mode ? ~rst_n : late_q;

endmodule
