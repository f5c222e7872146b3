// Reset synchronizer of one clock domain
module tcf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The stages have no reset of their own so that the reset both asserts and
  // deasserts on the clock edge. The tester drives the pin directly in test_mode.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= rst_pin_n;
    stages[1] <= stages[0];
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stages[1];

endmodule
