// Pipelined divider for the centroid offsets
//
// The divider returns floor(dividend * 256 / divisor) for a dividend below the divisor, so the
// quotient is eight fraction bits. It is a restoring divider with two quotient bits in each of
// four register stages, and the result leaves the last stage four cycles after the inputs.
module tcf_divider (
  input  logic        clk,
  input  logic [11:0] dividend,
  input  logic [13:0] divisor,
  output logic [7:0]  quotient
);

  // One restoring step, returning {quotient bit, remainder}
  function automatic logic [14:0] divide_step(input logic [13:0] remainder, input logic [13:0] divisor_value);
    logic [14:0] shifted;
    logic        take;
    logic [13:0] difference;
    shifted = {remainder, 1'b0};
    take = shifted >= {1'b0, divisor_value};
    difference = shifted[13:0] - divisor_value;
    return take ? {1'b1, difference} : {1'b0, shifted[13:0]};
  endfunction

  // Two steps, returning {two quotient bits, remainder}
  function automatic logic [15:0] divide_two(input logic [13:0] remainder, input logic [13:0] divisor_value);
    logic [14:0] first;
    logic [14:0] second;
    first = divide_step(remainder, divisor_value);
    second = divide_step(first[13:0], divisor_value);
    return {first[14], second};
  endfunction

  logic [13:0] remainder_1;
  logic [13:0] remainder_2;
  logic [13:0] remainder_3;
  logic [13:0] divisor_1;
  logic [13:0] divisor_2;
  logic [13:0] divisor_3;
  logic [1:0]  quotient_1;
  logic [3:0]  quotient_2;
  logic [5:0]  quotient_3;
  logic [14:0] last_step;
  logic        last_bit;

  // The last stage needs only the final quotient bit, not its remainder.
  assign last_step = divide_step(remainder_3, divisor_3);
  assign last_bit = {last_step[13:0], 1'b0} >= {1'b0, divisor_3};

  // Data only, the centroid carries the valid bits
  always_ff @(posedge clk) begin
    {quotient_1, remainder_1} <= divide_two({2'b00, dividend}, divisor);
    divisor_1 <= divisor;

    {quotient_2[1:0], remainder_2} <= divide_two(remainder_1, divisor_1);
    quotient_2[3:2] <= quotient_1;
    divisor_2 <= divisor_1;

    {quotient_3[1:0], remainder_3} <= divide_two(remainder_2, divisor_2);
    quotient_3[5:2] <= quotient_2;
    divisor_3 <= divisor_2;

    quotient <= {quotient_3, last_step[14], last_bit};
  end

endmodule
