// Linear interpolation (lower * 32 + (upper - lower) * fraction) >>> 5 between two map values
module tcf_lerp (
  input  logic signed [15:0] lower,
  input  logic signed [15:0] upper,
  input  logic [4:0]         fraction,
  output logic signed [15:0] result
);

  logic signed [16:0] difference;
  logic signed [21:0] sum;

  // The sum lies between lower * 32 and upper * 32, so the result always fits.
  assign difference = 17'(upper) - 17'(lower);
  assign sum = (22'(lower) <<< 5) + 22'(difference) * 22'($signed({1'b0, fraction}));
  assign result = 16'(sum >>> 5);

endmodule
