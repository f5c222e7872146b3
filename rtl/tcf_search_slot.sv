// One seed of a search stage
//
// The slot holds its seed's chain so far, whose last point is the previous match, and compares every
// entry of the sweep with the pad and time windows around that point. The comparison is registered
// and decided one cycle later. The slot keeps the candidate nearest in pad and locks it when the
// stage reports an entry of another bin or the end of a part.
module tcf_search_slot #(
  parameter int CHAIN_WIDTH = 24,
  parameter bit TIME_BASE = 1'b0,
  parameter int CANDIDATE_TIME_WIDTH = 14
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic [6:0]                      pad_window,
  input  logic [6:0]                      time_window,
  input  logic                            load,
  input  logic                            load_valid,
  input  logic [CHAIN_WIDTH-1:0]          load_chain,
  input  logic                            release_slot,
  input  logic [9:0]                      entry_pad,
  input  logic [13:0]                     entry_time,
  input  logic                            decide,
  input  logic                            new_bin,
  input  logic                            part_end,
  input  logic                            backward,
  input  logic [9:0]                      decided_pad,
  input  logic [CANDIDATE_TIME_WIDTH-1:0] decided_time,
  output logic                            done,
  output logic                            match,
  output logic [CHAIN_WIDTH-1:0]          chain,
  output logic [9:0]                      candidate_pad,
  output logic [CANDIDATE_TIME_WIDTH-1:0] candidate_time
);

  // The chain ends with the previous match's pad and time. Stages 2 and 3 get that time less Wt.
  logic [9:0]  previous_pad;
  logic [13:0] previous_time;

  assign previous_pad = chain[23:14];
  assign previous_time = chain[13:0];

  // Windows around the previous match
  // The pad distance is taken from 8-bit differences, which are exact while the full step lies
  // within -128 to 127, and the step's high bits check that. The time offset is counted from the low
  // end of the time window, modulo 2^14, so one compare with 2 Wt covers both sides.
  logic [10:0] pad_step;
  logic [7:0]  pad_up;
  logic [7:0]  pad_down;
  logic [7:0]  pad_distance;
  logic        pad_inside;
  logic [13:0] time_offset;
  logic        time_inside;

  assign pad_step = {1'b0, entry_pad} - {1'b0, previous_pad};
  assign pad_up = entry_pad[7:0] - previous_pad[7:0];
  assign pad_down = previous_pad[7:0] - entry_pad[7:0];
  assign pad_distance = pad_up[7] ? pad_down : pad_up;
  assign pad_inside = (pad_step[10:7] == '0 | pad_step[10:7] == '1) & pad_distance <= {1'b0, pad_window};

  assign time_offset = entry_time - previous_time + (TIME_BASE ? 14'd0 : 14'(time_window));
  assign time_inside = time_offset <= {6'b0, time_window, 1'b0};

  logic       in_window;
  logic [6:0] distance;

  always_ff @(posedge clk) begin
    in_window <= pad_inside & time_inside;
    distance <= pad_distance[6:0];
  end

  // Decision
  // Read downwards, the later of two equally near entries is the earlier one in arrival order, so an
  // equal distance replaces the candidate there.
  logic       valid;
  logic       found;
  logic       locked;
  logic [6:0] best;
  logic       closer;
  logic       lock;
  logic       take;

  assign closer = backward ? distance <= best : distance < best;
  assign lock = found & !locked & (part_end | decide & new_bin);
  assign take = valid & !locked & decide & !(found & new_bin) & in_window & (!found | closer);
  assign done = !valid | locked;
  assign match = valid & found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      found <= 1'b0;
      locked <= 1'b0;
    end else if (clear) begin
      valid <= 1'b0;
      found <= 1'b0;
      locked <= 1'b0;
    end else if (load) begin
      valid <= load_valid;
      found <= 1'b0;
      locked <= 1'b0;
    end else begin
      valid <= valid & !release_slot;
      found <= found | take;
      locked <= locked | lock;
    end
  end

  // Chain and candidate, each clocked only when written
  logic chain_clock;
  logic candidate_clock;

  tcf_clock_gate u_chain_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain <= load_chain;
  end

  tcf_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_pad <= decided_pad;
    candidate_time <= decided_time;
    best <= distance;
  end

endmodule
