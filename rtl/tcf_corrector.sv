// Correction of a centroid by its interpolated displacement
//
// The point leaves the map address stage beside the bank addresses and waits here for its
// displacement. The row and pad are added with saturation and the time modulo 2^24, and the
// result is registered once as the cluster word and the point for the tracklet builder.
module tcf_corrector
  import tcf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          centroid_valid,
  input  map_point_t    in_point,
  input  logic          in_valid,
  input  displacement_t in_displacement,
  output logic          out_valid,
  output logic [63:0]   out_cluster,
  output logic [1:0]    out_lane,
  output logic [13:0]   out_pad,
  output logic [23:0]   out_time,
  output logic [7:0]    out_bin
);

  // Point delay, cycles 2 to 10
  localparam int DELAY = CORRECTION_LATENCY - 2;

  map_point_t point [DELAY];

  always_ff @(posedge clk) begin
    point[0] <= in_point;
    for (int stage = 1; stage < DELAY; stage++) begin
      point[stage] <= point[stage-1];
    end
  end

  // Add and saturate
  map_point_t         delayed;
  logic signed [13:0] row_sum;
  logic signed [16:0] pad_sum;
  logic [7:0]         row_corrected;
  logic [13:0]        pad_corrected;
  logic               row_clamped;
  logic               pad_clamped;

  assign delayed = point[DELAY-1];
  assign row_sum = $signed({6'b000000, delayed.row}) + 14'(in_displacement.dr >>> 3);
  assign pad_sum = 17'(delayed.pad_pos) + 17'(in_displacement.dp);
  assign row_clamped = row_sum < 0 || row_sum > 14'sd255;
  assign pad_clamped = pad_sum < 0 || pad_sum > 17'sd16383;

  always_comb begin
    if (row_sum < 0) begin
      row_corrected = '0;
    end else if (row_sum > 14'sd255) begin
      row_corrected = '1;
    end else begin
      row_corrected = row_sum[7:0];
    end
  end

  always_comb begin
    if (pad_sum < 0) begin
      pad_corrected = '0;
    end else if (pad_sum > 17'sd16383) begin
      pad_corrected = '1;
    end else begin
      pad_corrected = pad_sum[13:0];
    end
  end

  // Time modulo 2^24
  // The upper byte moves by the carry of the low half minus the sign of Dt, so its three
  // outcomes are formed beside the 16-bit add and picked by the carry, which keeps the
  // 24-bit ripple out of the cycle.
  logic [16:0] time_low;
  logic [7:0]  time_high;
  logic [7:0]  time_high_up;
  logic [7:0]  time_high_down;
  logic [7:0]  time_high_corrected;
  logic        time_carry;
  logic        time_sign;

  assign time_low = {1'b0, delayed.time_pos[15:0]} + {1'b0, in_displacement.dt};
  assign time_high = delayed.time_pos[23:16];
  assign time_high_up = time_high + 8'd1;
  assign time_high_down = time_high - 8'd1;
  assign time_carry = time_low[16];
  assign time_sign = in_displacement.dt[15];

  always_comb begin
    if (time_carry == time_sign) begin
      time_high_corrected = time_high;
    end else if (time_carry) begin
      time_high_corrected = time_high_up;
    end else begin
      time_high_corrected = time_high_down;
    end
  end

  // Output register
  logic        saturated;
  logic [13:0] charge;
  logic [7:0]  row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    saturated <= row_clamped | pad_clamped;
    out_lane <= delayed.lane;
    charge <= delayed.charge;
    row <= row_corrected;
    out_pad <= pad_corrected;
    out_time <= {time_high_corrected, time_low[15:0]};
    out_bin <= delayed.bin_low;
  end

  assign out_cluster = {saturated, 1'b0, out_lane, charge, row, out_pad, out_time};

  // Corrected point exactly CORRECTION_LATENCY cycles after the centroid output register
  // A core reset in between flushes the point, so the forward check asks for the reset to have
  // stayed released over the ten cycles between. Verilator takes no sequence after an
  // implication, so those cycles are listed one by one and must follow the latency.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      latency_from_centroid: assert (out_valid | !$past(centroid_valid, CORRECTION_LATENCY)
        | !$past(rst_n, 1) | !$past(rst_n, 2) | !$past(rst_n, 3) | !$past(rst_n, 4)
        | !$past(rst_n, 5) | !$past(rst_n, 6) | !$past(rst_n, 7) | !$past(rst_n, 8)
        | !$past(rst_n, 9) | !$past(rst_n, 10));
      no_point_without_centroid: assert (!out_valid | $past(centroid_valid, CORRECTION_LATENCY));
    end
  end

endmodule
