// Map cell of a centroid and the address of its corner in each bank
//
// The radial position of the lane, the pad position and the drift time are clamped to the map
// and split into a node index and a 5-bit fraction. Along each axis the lower corner lies in the
// bank of its own parity and the upper one in the other, so the bank of even parity reads half
// index x0[top:1] + x0[0] and the bank of odd parity x0[top:1]. An upper corner one past the last
// node wraps, which is harmless because its weight is zero there.
module tcf_map_address
  import tcf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  centroid_t       in,
  input  logic [3:0][7:0] radial,
  output logic            out_valid,
  output logic [7:0][7:0] bank_addr,
  output map_weight_t     out_weight,
  output map_point_t      out_point
);

  localparam logic [7:0] ROW_LIMIT = 8'd224;
  localparam logic [8:0] AXIS_LIMIT = 9'd480;

  // Row
  logic [7:0] row_selected;
  logic [7:0] row;

  assign row_selected = radial[in.lane];
  assign row = row_selected > ROW_LIMIT ? ROW_LIMIT : row_selected;

  // Pad, 1/16 pad is 1/32 node
  // Centre pads end at 27, so the pad coordinate stays below 448 and needs no upper clamp.
  logic [8:0] pad;

  assign pad = in.pad_pos[13] ? '0 : in.pad_pos[12:4];

  // Drift, whole bins are 1/32 node
  logic signed [15:0] drift_coarse;
  logic [8:0]         drift;

  assign drift_coarse = in.time_pos[23:8];

  always_comb begin
    if (in.late) begin
      drift = AXIS_LIMIT;
    end else if (drift_coarse < 0) begin
      drift = '0;
    end else if (drift_coarse > $signed(16'(AXIS_LIMIT))) begin
      drift = AXIS_LIMIT;
    end else begin
      drift = drift_coarse[8:0];
    end
  end

  // Half indices per bank parity
  logic [1:0] row_even;
  logic [1:0] row_odd;
  logic [2:0] pad_even;
  logic [2:0] pad_odd;
  logic [2:0] drift_even;
  logic [2:0] drift_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_odd <= row[7:6];
    row_even <= row[7:6] + 2'(row[5]);
    pad_odd <= pad[8:6];
    pad_even <= pad[8:6] + 3'(pad[5]);
    drift_odd <= drift[8:6];
    drift_even <= drift[8:6] + 3'(drift[5]);

    out_weight.row_frac <= row[4:0];
    out_weight.pad_frac <= pad[4:0];
    out_weight.drift_frac <= drift[4:0];
    out_weight.row_swap <= row[5];
    out_weight.pad_swap <= pad[5];
    out_weight.drift_swap <= drift[5];

    out_point.lane <= in.lane;
    out_point.charge <= in.charge;
    out_point.row <= row;
    out_point.pad_pos <= in.pad_pos;
    out_point.time_pos <= in.time_pos;
    out_point.bin_low <= in.bin_low;
  end

  // Bank {r[0], p[0], d[0]} reads address {r[2:1], p[3:1], d[3:1]}
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_addr[bank] = {
      bank[2] ? row_odd : row_even,
      bank[1] ? pad_odd : pad_even,
      bank[0] ? drift_odd : drift_even
    };
  end

endmodule
