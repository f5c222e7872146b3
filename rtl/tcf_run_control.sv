// Common run origin of the four lanes
module tcf_run_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       drained,
  input  logic [3:0] lane_waiting,
  input  logic [3:0] lane_mid_bin,
  output logic       start,
  output logic       arm
);

  // Lane reports, registered at the spine
  logic [3:0] waiting_seen;
  logic [3:0] mid_bin_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_seen <= '0;
      mid_bin_seen <= '0;
      start <= 1'b0;
      arm <= 1'b0;
    end else begin
      waiting_seen <= lane_waiting;
      mid_bin_seen <= lane_mid_bin;
      start <= run & drained;
      arm <= &waiting_seen & &mid_bin_seen;
    end
  end

endmodule
