// Front-end lane: pad counter, sample history and local-maximum test
//
// The lane registers its front-end stream by the pins, counts pads within each time bin and shifts
// every accepted sample into a history of 2P+3 samples with a valid count. In the cycle after a sample
// is accepted, the 3x3 window centred P+1 samples back is read from fixed taps of the history, with
// taps older than the valid count or beyond the first and last pad read as zero, and a window whose
// centre is a local maximum above threshold is registered for the queue. The run states start every
// lane at the same bin start (arm) and stop it at the first bin start after run falls.
module tcf_lane
  import tcf_pkg::*;
#(
  parameter int P = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  sample,
  input  logic        sample_valid,
  input  logic        bin_start,
  input  logic        run,
  input  logic        start,
  input  logic        arm,
  input  logic [9:0]  threshold,
  input  logic        clear,
  input  logic        counter_clear,
  output logic        window_valid,
  output window_t     window,
  output logic        stopped,
  output logic        waiting,
  output logic        mid_bin,
  output logic [15:0] time_bin,
  output logic [15:0] bin_errors
);

  localparam int HISTORY = 2 * P + 3;
  localparam int COUNT_WIDTH = $clog2(HISTORY + 1);
  localparam int PAD_WIDTH = $clog2(P + 2);

  // The pad count holds P + 1 while the lane waits for a bin start: after reset,
  // after a clear and for the rest of a bin that ran past P samples.
  localparam logic [PAD_WIDTH-1:0] PAD_FULL = PAD_WIDTH'(P);
  localparam logic [PAD_WIDTH-1:0] PAD_SKIP = PAD_WIDTH'(P + 1);
  localparam logic [PAD_WIDTH-1:0] PAD_HALF = PAD_WIDTH'(P / 2);

  typedef enum logic [2:0] {
    STOPPED,
    WAIT,
    ARMED,
    RUNNING,
    STOPPING
  } state_t;

  // Input register
  logic       in_valid;
  logic       in_start;
  logic [9:0] in_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_sample <= '0;
    end else begin
      in_valid <= sample_valid;
      in_start <= sample_valid & bin_start;
      in_sample <= sample;
    end
  end

  // Bin length check
  logic [PAD_WIDTH-1:0] pad_count;
  logic                 in_bin;
  logic                 short_error;
  logic                 long_error;
  logic                 bin_error;

  assign in_bin = in_start | (in_valid & pad_count < PAD_FULL);
  assign short_error = in_start & pad_count < PAD_FULL;
  assign long_error = in_valid & !in_start & pad_count == PAD_FULL;
  assign bin_error = short_error | long_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_count <= PAD_SKIP;
    end else if (clear) begin
      pad_count <= PAD_SKIP;
    end else if (in_start) begin
      pad_count <= PAD_WIDTH'(1);
    end else if (in_valid & pad_count != PAD_SKIP) begin
      pad_count <= pad_count + 1'b1;
    end
  end

  // Run states
  state_t state;
  logic   run_start;
  logic   accept;

  assign run_start = state == ARMED & run & in_start;
  assign accept = run_start | ((state == RUNNING | state == STOPPING) & in_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
    end else if (clear) begin
      state <= STOPPED;
    end else begin
      case (state)
        STOPPED: begin
          if (run & start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!run) begin
            state <= STOPPED;
          end else if (arm) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!run) begin
            state <= STOPPED;
          end else if (in_start) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!run) begin
            state <= STOPPING;
          end
        end
        default: begin
          if (in_start) begin
            state <= STOPPED;
          end
        end
      endcase
    end
  end

  assign stopped = state == STOPPED;
  assign waiting = state == WAIT;
  assign mid_bin = pad_count >= PAD_HALF & pad_count <= PAD_FULL;

  // Time-bin count and late flag
  logic [15:0] bin_count;
  logic [15:0] bin_next;
  logic        late;

  assign bin_next = bin_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
      late <= 1'b0;
    end else if (run_start) begin
      bin_count <= '0;
      late <= 1'b0;
    end else if (accept & in_start) begin
      bin_count <= bin_next;
      late <= late | bin_next[9];
    end
  end

  assign time_bin = bin_count;

  // History valid count
  logic [COUNT_WIDTH-1:0] valid_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_count <= '0;
    end else if (clear) begin
      valid_count <= '0;
    end else if (bin_error | run_start) begin
      valid_count <= COUNT_WIDTH'(accept);
    end else if (accept & valid_count != COUNT_WIDTH'(HISTORY)) begin
      valid_count <= valid_count + 1'b1;
    end
  end

  // History, clocked only when a sample is accepted
  logic                    history_clock;
  logic [HISTORY-1:0][9:0] history;

  tcf_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history <= {history[HISTORY-2:0], in_sample};
  end

  // Window centre of the accepted sample
  logic                 evaluate;
  logic [4:0]           centre_pad;
  logic                 centre_first;
  logic                 centre_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
      centre_pad <= '0;
      centre_first <= 1'b0;
      centre_last <= 1'b0;
    end else begin
      evaluate <= accept;
      centre_pad <= in_start ? 5'(P - 1) : 5'(pad_count - 1'b1);
      centre_first <= !in_start & pad_count == PAD_WIDTH'(1);
      centre_last <= in_start;
    end
  end

  // Window taps
  // Tap 3 * (dt + 1) + (dp + 1) lies (P + 1) - dt * P - dp samples back.
  logic [8:0][9:0] taps;

  for (genvar dt = -1; dt <= 1; dt++) begin : g_time
    for (genvar dp = -1; dp <= 1; dp++) begin : g_pad
      localparam int AGE = (P + 1) - dt * P - dp;
      logic present;

      if (dp < 0) begin : g_lower
        assign present = valid_count > COUNT_WIDTH'(AGE) & !centre_first;
      end else if (dp > 0) begin : g_upper
        assign present = valid_count > COUNT_WIDTH'(AGE) & !centre_last;
      end else begin : g_centre
        assign present = valid_count > COUNT_WIDTH'(AGE);
      end

      assign taps[3 * (dt + 1) + (dp + 1)] = present ? history[AGE] : 10'd0;
    end
  end

  // Local maximum
  // The centre must beat the earlier neighbours and at least equal the later ones.
  // An invalid centre reads zero and never exceeds the threshold.
  logic [8:0] beaten;
  logic       found;

  for (genvar tap = 0; tap < 9; tap++) begin : g_compare
    if (tap < 4) begin : g_earlier
      assign beaten[tap] = taps[4] > taps[tap];
    end else if (tap > 4) begin : g_later
      assign beaten[tap] = taps[4] >= taps[tap];
    end else begin : g_threshold
      assign beaten[tap] = taps[4] > threshold;
    end
  end

  assign found = evaluate & &beaten;

  // Window register, clocked only for a found window
  logic window_clock;

  tcf_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (found),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= found;
    end
  end

  always_ff @(posedge window_clock) begin
    window.samples <= taps;
    window.pad <= centre_pad;
    window.bin <= bin_count - (centre_last ? 16'd2 : 16'd1);
    window.late <= late;
  end

  // Bin-error counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_errors <= '0;
    end else if (counter_clear) begin
      bin_errors <= '0;
    end else if (bin_error & ~&bin_errors) begin
      bin_errors <= bin_errors + 1'b1;
    end
  end

endmodule
