// Pipelined divider for the centroid offsets
//
// The divider returns floor(dividend * 256 / divisor) for a dividend below the divisor, so the
// quotient is eight fraction bits. It is a restoring divider with one quotient bit in each of
// eight register stages, and the result leaves the last stage eight cycles after the inputs.
module tcf_divider (
  input  logic        clk,
  input  logic [11:0] dividend,
  input  logic [13:0] divisor,
  output logic [7:0]  quotient
);

  localparam int STAGES = 8;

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

  // Stage s keeps the s + 1 quotient bits known so far at offset s * (s + 1) / 2.
  localparam int KNOWN_BITS = (STAGES - 1) * STAGES / 2;

  logic [13:0]           held_remainder [STAGES-1];
  logic [13:0]           held_divisor [STAGES-1];
  logic [KNOWN_BITS-1:0] known;

  // Data only, the centroid carries the valid bits
  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage
    localparam int BASE = stage * (stage + 1) / 2;

    logic [14:0] step;

    if (stage == 0) begin : g_first
      assign step = divide_step({2'b00, dividend}, divisor);

      always_ff @(posedge clk) begin
        known[0] <= step[14];
        held_divisor[0] <= divisor;
      end
    end else begin : g_next
      assign step = divide_step(held_remainder[stage-1], held_divisor[stage-1]);

      always_ff @(posedge clk) begin
        known[BASE +: stage + 1] <= {known[BASE - stage +: stage], step[14]};
        held_divisor[stage] <= held_divisor[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      held_remainder[stage] <= step[13:0];
    end
  end

  // The last stage needs only the final quotient bit, not its remainder.
  logic last_bit;

  assign last_bit = {held_remainder[STAGES-2], 1'b0} >= {1'b0, held_divisor[STAGES-2]};

  always_ff @(posedge clk) begin
    quotient <= {known[KNOWN_BITS-1 -: STAGES-1], last_bit};
  end

endmodule
