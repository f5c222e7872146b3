// Lane arbiter with output credits
//
// Each cycle one lane queue that holds a window is granted round robin, starting after the lane
// granted last, as long as a credit for the cluster queue is left. The pop goes back to the queue in
// the same cycle and the window is registered here for the centroid. Every pop of the cluster queue
// returns its credit through CREDIT_RETURN_STAGES registers.
module tcf_arbiter
  import tcf_pkg::*;
#(
  parameter int CREDITS = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] head_valid,
  input  window_t    head_window [4],
  input  logic       credit_return,
  output logic [3:0] pop,
  output logic       grant_valid,
  output logic [1:0] grant_lane,
  output window_t    grant_window,
  output logic       busy
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // Credit return from the cluster queue
  logic [CREDIT_RETURN_STAGES-1:0] returning;
  logic                            returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning[0] <= credit_return;
      for (int stage = 1; stage < CREDIT_RETURN_STAGES; stage++) begin
        returning[stage] <= returning[stage-1];
      end
    end
  end

  assign returned = returning[CREDIT_RETURN_STAGES-1];

  // Round robin from the lane after the last grant
  logic [1:0] last_lane;
  logic [1:0] next_lane;
  logic       any_window;
  logic       grant;
  logic [CREDIT_WIDTH-1:0] credits;

  always_comb begin
    any_window = 1'b0;
    next_lane = last_lane;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_lane + 2'(offset))]) begin
        any_window = 1'b1;
        next_lane = 2'(last_lane + 2'(offset));
      end
    end
  end

  assign grant = any_window & credits != '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pop
    assign pop[lane] = grant & next_lane == 2'(lane);
  end

  // Credits and grant state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
      last_lane <= 2'd3;
      grant_valid <= 1'b0;
      grant_lane <= '0;
    end else begin
      if (grant & !returned) begin
        credits <= credits - 1'b1;
      end else if (returned & !grant) begin
        credits <= credits + 1'b1;
      end
      if (grant) begin
        last_lane <= next_lane;
      end
      grant_valid <= grant;
      grant_lane <= next_lane;

      // A credit comes back only for a cluster that took one.
      credit_bound: assert (credits <= CREDIT_WIDTH'(CREDITS));
    end
  end

  // Granted window, loaded only on a grant
  always_ff @(posedge clk) begin
    if (grant) begin
      grant_window <= head_window[next_lane];
    end
  end

  assign busy = grant_valid;

endmodule
