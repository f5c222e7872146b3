// Charge-weighted centroid of a granted window
//
// The first stage adds the nine samples to the charge and forms the magnitude and sign of the
// pad and time moments. Two dividers turn each moment into an offset of eight fraction bits over
// eight stages, and the last stage adds the signed offsets to the centre pad and time bin.
module tcf_centroid
  import tcf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [1:0] in_lane,
  input  window_t    in_window,
  output logic       out_valid,
  output centroid_t  out,
  output logic       busy
);

  localparam int DIVIDE_STAGES = 8;

  // Window sums
  logic [8:0][9:0] sample;
  logic [13:0]     charge_sum;
  logic [11:0]     pad_high;
  logic [11:0]     pad_low;
  logic [11:0]     time_late;
  logic [11:0]     time_early;

  assign sample = in_window.samples;
  assign charge_sum = 14'(sample[0]) + 14'(sample[1]) + 14'(sample[2]) + 14'(sample[3]) + 14'(sample[4])
                    + 14'(sample[5]) + 14'(sample[6]) + 14'(sample[7]) + 14'(sample[8]);
  assign pad_high = 12'(sample[2]) + 12'(sample[5]) + 12'(sample[8]);
  assign pad_low = 12'(sample[0]) + 12'(sample[3]) + 12'(sample[6]);
  assign time_late = 12'(sample[6]) + 12'(sample[7]) + 12'(sample[8]);
  assign time_early = 12'(sample[0]) + 12'(sample[1]) + 12'(sample[2]);

  // Moments as magnitude and sign
  logic        pad_negative;
  logic        time_negative;
  logic [11:0] pad_magnitude;
  logic [11:0] time_magnitude;

  assign pad_negative = pad_high < pad_low;
  assign time_negative = time_late < time_early;
  assign pad_magnitude = pad_negative ? pad_low - pad_high : pad_high - pad_low;
  assign time_magnitude = time_negative ? time_early - time_late : time_late - time_early;

  // Sum stage
  typedef struct packed {
    logic [1:0]  lane;
    logic [13:0] charge;
    logic        pad_negative;
    logic        time_negative;
    logic [4:0]  pad;
    logic [15:0] bin;
    logic        late;
  } payload_t;

  logic        sum_valid;
  payload_t    sum_payload;
  logic [11:0] sum_pad_magnitude;
  logic [11:0] sum_time_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_payload.lane <= in_lane;
    sum_payload.charge <= charge_sum;
    sum_payload.pad_negative <= pad_negative;
    sum_payload.time_negative <= time_negative;
    sum_payload.pad <= in_window.pad;
    sum_payload.bin <= in_window.bin;
    sum_payload.late <= in_window.late;
    sum_pad_magnitude <= pad_magnitude;
    sum_time_magnitude <= time_magnitude;
  end

  // Offsets, |moment| < charge for every window that passed the threshold
  logic [7:0] pad_quotient;
  logic [7:0] time_quotient;

  tcf_divider u_pad_divider (
    .clk      (clk),
    .dividend (sum_pad_magnitude),
    .divisor  (sum_payload.charge),
    .quotient (pad_quotient)
  );

  tcf_divider u_time_divider (
    .clk      (clk),
    .dividend (sum_time_magnitude),
    .divisor  (sum_payload.charge),
    .quotient (time_quotient)
  );

  // Payload beside the dividers
  logic [DIVIDE_STAGES-1:0] divide_valid;
  payload_t                 divide_payload [DIVIDE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= '0;
    end else begin
      divide_valid <= {divide_valid[DIVIDE_STAGES-2:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    divide_payload[0] <= sum_payload;
    for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
      divide_payload[stage] <= divide_payload[stage-1];
    end
  end

  // Signed offsets on the centre pad and bin
  payload_t           divided;
  logic signed [8:0]  pad_offset;
  logic signed [8:0]  time_offset;
  logic signed [13:0] pad_position;
  logic [23:0]        time_position;

  assign divided = divide_payload[DIVIDE_STAGES-1];
  assign pad_offset = divided.pad_negative ? -$signed({1'b0, pad_quotient}) : $signed({1'b0, pad_quotient});
  assign time_offset = divided.time_negative ? -$signed({1'b0, time_quotient}) : $signed({1'b0, time_quotient});
  assign pad_position = $signed({1'b0, divided.pad, 8'h00}) + 14'(pad_offset);
  assign time_position = {divided.bin, 8'h00} + 24'(time_offset);

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= divide_valid[DIVIDE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out.lane <= divided.lane;
    out.charge <= divided.charge;
    out.pad_pos <= pad_position;
    out.time_pos <= time_position;
    out.bin_low <= divided.bin[7:0];
    out.late <= divided.late;
  end

  assign busy = sum_valid | |divide_valid | out_valid;

  // The sum stage, the dividers and the output register make up the package latency.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      latency_matches_package: assert (!out_valid | $past(in_valid, CENTROID_LATENCY));
    end
  end

endmodule
