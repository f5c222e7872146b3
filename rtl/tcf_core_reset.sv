// Core-domain reset, raised only after the AXI slave has closed its readies
module tcf_core_reset (
  input  logic clk,
  input  logic core_reset_request,
  input  logic axi_core_hold,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic core_rst_n,
  output logic core_reset_active
);

  // These flops generate the reset, so they have none of their own. The
  // request comes from the synchronizer and sets them before the core needs them.
  logic       pending;
  logic [3:0] stretch;

  // Request seen, reset not yet loaded
  always_ff @(posedge clk) begin
    pending <= core_reset_request | (pending & ~axi_core_hold);
  end

  // Reset held four cycles past the last request cycle
  always_ff @(posedge clk) begin
    if (axi_core_hold && (core_reset_request || pending)) begin
      stretch <= 4'b1111;
    end else begin
      stretch <= {stretch[2:0], 1'b0};
    end
  end

  // Every region takes the reset through a copy register, so the reset counts
  // as active until the copies have released as well.
  logic copies_held;

  always_ff @(posedge clk) begin
    copies_held <= stretch[3];
  end

  assign core_reset_active = pending | stretch[3] | copies_held;
  assign core_rst_n = test_mode ? rst_pin_n : ~stretch[3];

endmodule
