// Copy of the core reset for one region of the block
module tcf_reset_copy (
  input  logic clk,
  input  logic core_rst_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_copy_n
);

  // The stage has no reset of its own so that the copy both asserts and
  // deasserts on the clock edge, one cycle after the core reset. The tester
  // drives the pin directly in test_mode.
  logic stage;

  always_ff @(posedge clk) begin
    stage <= core_rst_n;
  end

  assign rst_copy_n = test_mode ? rst_pin_n : stage;

endmodule
