// Linear interpolation (lower * 32 + (upper - lower) * fraction) >>> 5 of a displacement, over two cycles
//
// The first cycle forms the difference of each component and registers it with the lower value
// and the fraction. The second cycle, left unregistered for the caller, multiplies, adds and
// shifts. Splitting there keeps the 17-bit subtraction out of the multiplier's cycle.
module tcf_lerp
  import tcf_pkg::*;
(
  input  logic          clk,
  input  displacement_t lower,
  input  displacement_t upper,
  input  logic [4:0]    fraction,
  output displacement_t result
);

  // Difference stage
  logic [4:0] held_fraction;

  always_ff @(posedge clk) begin
    held_fraction <= fraction;
  end

  for (genvar part = 0; part < 3; part++) begin : g_part
    logic signed [15:0] held_lower;
    logic signed [16:0] held_difference;
    logic signed [21:0] sum;

    always_ff @(posedge clk) begin
      held_lower <= lower[16*part +: 16];
      held_difference <= 17'($signed(upper[16*part +: 16])) - 17'($signed(lower[16*part +: 16]));
    end

    // The sum lies between lower * 32 and upper * 32, so the result always fits.
    assign sum = (22'(held_lower) <<< 5) + 22'(held_difference) * 22'($signed({1'b0, held_fraction}));
    assign result[16*part +: 16] = 16'(sum >>> 5);
  end

endmodule
