// Run start of the four lanes against the arming rule, on the run control and lanes alone
//
// Every trial lays bins with a given skew between the lanes, raises run in a chosen cycle and
// records, for each lane, the cycle in which it became ARMED and the bin at which its run
// started. The bench works out the arming cycle from the lanes' own reports by the rule of the
// specification (first cycle of a common middle with all four waiting, or the 128th consecutive
// waiting cycle without a common middle, then three cycles), and checks the first bins against
// the skew bound.
`timescale 1ns/1ps

module tcf_run_start_tb;

`ifdef PADS
  localparam int P = `PADS;
`else
  localparam int P = 28;
`endif

  localparam int TIMEOUT = 128;
  localparam int LATENCY = 3;
  localparam int NO_FAULT = 0;
  localparam int LOST_SAMPLE = 1;
  localparam int LOST_FLAG = 2;
  localparam int LONG_BIN = 3;
  localparam int NO_FLAGS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  // Front end and run
  logic [9:0] sample [4];
  logic [3:0] valid;
  logic [3:0] bin_start;
  logic       run;
  logic       drained;
  logic       start;
  logic       arm;
  logic [3:0] stopped;
  logic [3:0] waiting;
  logic [3:0] mid_bin;
  logic       clear;

  tcf_run_control u_run_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .drained      (drained),
    .lane_waiting (waiting),
    .lane_mid_bin (mid_bin),
    .start        (start),
    .arm          (arm)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tcf_lane #(
      .P (P)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .sample        (sample[lane]),
      .sample_valid  (valid[lane]),
      .bin_start     (bin_start[lane]),
      .run           (run),
      .start         (start),
      .arm           (arm),
      .threshold     (10'd1023),
      .clear         (clear),
      .counter_clear (1'b0),
      .window_valid  (),
      .window        (),
      .stopped       (stopped[lane]),
      .waiting       (waiting[lane]),
      .mid_bin       (mid_bin[lane]),
      .time_bin      (),
      .bin_errors    ()
    );
  end

  // Drained two cycles after all lanes show STOPPED, as the configuration unit has it
  logic stopped_before;
  logic stopped_twice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_before <= 1'b0;
      stopped_twice <= 1'b0;
    end else begin
      stopped_before <= &stopped;
      stopped_twice <= &stopped & stopped_before;
    end
  end

  assign drained = stopped_twice;

  // Lane states and run starts, through the hierarchy
  logic [3:0] armed_now;
  logic [3:0] run_start_now;
  logic [9:0] start_sample [4];

  assign armed_now[0] = g_lane[0].u_lane.state == 3'd2;
  assign armed_now[1] = g_lane[1].u_lane.state == 3'd2;
  assign armed_now[2] = g_lane[2].u_lane.state == 3'd2;
  assign armed_now[3] = g_lane[3].u_lane.state == 3'd2;
  assign run_start_now[0] = g_lane[0].u_lane.run_start;
  assign run_start_now[1] = g_lane[1].u_lane.run_start;
  assign run_start_now[2] = g_lane[2].u_lane.run_start;
  assign run_start_now[3] = g_lane[3].u_lane.run_start;
  assign start_sample[0] = g_lane[0].u_lane.in_sample;
  assign start_sample[1] = g_lane[1].u_lane.in_sample;
  assign start_sample[2] = g_lane[2].u_lane.in_sample;
  assign start_sample[3] = g_lane[3].u_lane.in_sample;

  // Trial settings
  int skew [4];
  int period;
  int pause_bin;
  int pause_at;
  int pause_cycles;
  int fault;
  int fault_lane;
  int fault_bin;
  int run_at;
  int run_low_at;
  int run_high_again_at;
  int reset_at;
  int trial_bins;
  int early_idle;
  logic [3:0] idle_lanes;
  int cycle;

  // Recorded per trial
  int wait_entry;
  int armed_at [4];
  int first_bin [4];
  int expected_armed;
  int waited;
  logic middle_before;
  logic started_before;
  logic armed_at_reset;

  // Front-end stream of one lane: bin n starts at skew + n * period, after a pause for the
  // bins from pause_bin on, and a long bin delays all later ones by a cycle. A pause from
  // cycle pause_at holds every lane wherever it is, inside a bin or between bins. The lanes of
  // idle_lanes send early_idle of a bin's idle cycles right after its bin start sample and
  // the rest after its last sample. The sample value is the bin number, so the sample of a
  // run start names its bin.
  function automatic void drive(input int lane, input int at, output logic v, output logic s,
                                output logic [9:0] value);
    int offset;
    int number;
    int pad;
    int delay;
    int now;
    v = 1'b0;
    s = 1'b0;
    value = '0;
    now = at;
    if (pause_at >= 0 && at >= pause_at) begin
      if (at < pause_at + pause_cycles) return;
      now = at - pause_cycles;
    end
    for (number = 0; number < 4096; number++) begin
      delay = 0;
      if (pause_bin >= 0 && number >= pause_bin) delay += pause_cycles;
      if (fault == LONG_BIN && lane == fault_lane && number > fault_bin) delay += 1;
      offset = skew[lane] + number * period + delay;
      if (offset > now) break;
      pad = now - offset;
      if (idle_lanes[lane] && pad > 0 && pad <= early_idle) continue;
      if (idle_lanes[lane] && pad > early_idle) pad -= early_idle;
      if (pad < P || (pad == P && fault == LONG_BIN && lane == fault_lane && number == fault_bin)) begin
        v = 1'b1;
        s = pad == 0;
        value = 10'(number);
        if (fault == LOST_SAMPLE && lane == fault_lane && number == fault_bin && pad == 10) v = 1'b0;
        if (fault == LOST_FLAG && lane == fault_lane && number == fault_bin && pad == 0) s = 1'b0;
        if (fault == NO_FLAGS && lane == fault_lane) s = 1'b0;
      end
    end
  endfunction

  // Cycle in which bin n of a lane reaches the input register, or -1 without a flag
  function automatic int start_cycle(input int lane, input int number);
    int delay;
    if (fault == NO_FLAGS && lane == fault_lane) return -1;
    if (fault == LOST_FLAG && lane == fault_lane && number == fault_bin) return -1;
    delay = 0;
    if (pause_bin >= 0 && number >= pause_bin) delay += pause_cycles;
    if (fault == LONG_BIN && lane == fault_lane && number > fault_bin) delay += 1;
    if (pause_at >= 0 && skew[lane] + number * period + delay >= pause_at) delay += pause_cycles;
    return skew[lane] + number * period + delay + 1;
  endfunction

  // First bin whose flag reaches a lane ARMED at the given cycle
  function automatic int own_next(input int lane, input int armed);
    for (int number = 0; number < 4096; number++) begin
      if (start_cycle(lane, number) >= armed && start_cycle(lane, number) >= 0) return number;
      if (fault == NO_FLAGS && lane == fault_lane) return -1;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    logic v;
    logic s;
    logic [9:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      drive(lane, cycle, v, s, value);
      valid[lane] = v;
      bin_start[lane] = s;
      sample[lane] = value;
    end
    run = cycle >= run_at && !(cycle >= run_low_at && cycle < run_high_again_at);
    if (cycle == reset_at) begin
      armed_at_reset = &armed_now;
      rst_n = 1'b0;
    end else if (cycle == reset_at + 4) begin
      rst_n = 1'b1;
    end

    // Records of the second run start
    if (cycle == run_high_again_at) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (first_bin[lane] >= 0) started_before = 1'b1;
      end
      wait_entry = -1;
      expected_armed = -1;
      armed_at = '{-1, -1, -1, -1};
      first_bin = '{-1, -1, -1, -1};
    end
  end

  // Arming rule and records, sampled just before each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (&waiting && wait_entry < 0) wait_entry = cycle;
      if (!(&waiting) || &mid_bin) begin
        waited = 0;
      end else begin
        waited++;
      end
      if (expected_armed < 0 && &waiting && ((&mid_bin && !middle_before) || waited == TIMEOUT)) begin
        expected_armed = cycle + LATENCY;
      end
      middle_before = &mid_bin;
      for (int lane = 0; lane < 4; lane++) begin
        if (armed_now[lane] && armed_at[lane] < 0) armed_at[lane] = cycle;
        if (run_start_now[lane] && first_bin[lane] < 0) first_bin[lane] = start_sample[lane];
      end
    end else begin
      middle_before = 1'b0;
      waited = 0;
    end
    cycle++;
  end

  // One trial, and whether its lanes started at different bins, the late ones leading the latest
  // lane by at least late_lead cycles
  int failures = 0;
  int trials = 0;
  logic split;
  int late_lead;

  task automatic trial(input string name, input int skew0, input int skew1, input int skew2,
                       input int skew3, input int run_cycle, input string outcome);
    int latest;
    int low;
    int high;
    string seen;
    logic bad;

    skew = '{skew0, skew1, skew2, skew3};
    run_at = run_cycle;
    wait_entry = -1;
    expected_armed = -1;
    waited = 0;
    middle_before = 1'b0;
    started_before = 1'b0;
    armed_at_reset = 1'b0;
    armed_at = '{-1, -1, -1, -1};
    first_bin = '{-1, -1, -1, -1};
    rst_n = 1'b0;
    cycle = -4;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (cycle < run_cycle + trial_bins * period + pause_cycles) @(posedge clk);

    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (skew[lane] > skew[latest]) latest = lane;
    end
    low = first_bin[0];
    high = first_bin[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (first_bin[lane] < low) low = first_bin[lane];
      if (first_bin[lane] > high) high = first_bin[lane];
    end
    $sformat(seen, "first bins %0d %0d %0d %0d, WAIT %0d, ARMED %0d %0d %0d %0d, rule %0d",
             first_bin[0], first_bin[1], first_bin[2], first_bin[3], wait_entry,
             armed_at[0], armed_at[1], armed_at[2], armed_at[3], expected_armed);

    bad = 1'b0;
    begin
      for (int lane = 0; lane < 4; lane++) begin
        if (armed_at[lane] != expected_armed) bad = 1'b1;
      end
    end
    case (outcome)
      "same": bad |= low < 0 || low != high;
      "ahead_late": begin
        for (int lane = 0; lane < 4; lane++) begin
          if (skew[latest] - skew[lane] > bound(period)) bad |= first_bin[lane] != high;
          else bad |= first_bin[lane] != low;
        end
        bad |= high != low + 1;
      end
      "within_one": bad |= high > low + 1;

      // Past the bound: the same first bin, or the earliest lanes one bin after the others
      "ordered": begin
        bad |= low < 0 || high > low + 1;
        for (int lane = 0; lane < 4; lane++) begin
          for (int other = 0; other < 4; other++) begin
            if (skew[lane] < skew[other] && first_bin[lane] < first_bin[other]) bad = 1'b1;
          end
        end
      end
      "own_next": begin
        for (int lane = 0; lane < 4; lane++) bad |= first_bin[lane] != own_next(lane, expected_armed);
      end
      "timed_out": begin
        bad |= expected_armed - wait_entry < TIMEOUT;
        for (int lane = 0; lane < 4; lane++) bad |= first_bin[lane] != own_next(lane, expected_armed);
      end
      "same_next": begin
        bad |= low < 0 || low != high;
        for (int lane = 0; lane < 4; lane++) bad |= first_bin[lane] != own_next(lane, expected_armed);
      end
      "reset": bad |= !armed_at_reset || started_before || low < 0 || low != high;
      default: bad = 1'b1;
    endcase
    trials++;
    split = low >= 0 && high != low;
    late_lead = 1 << 30;
    for (int lane = 0; lane < 4; lane++) begin
      if (split && first_bin[lane] == high && skew[latest] - skew[lane] < late_lead) begin
        late_lead = skew[latest] - skew[lane];
      end
    end
    if (bad) begin
      failures++;
      $display("FAIL %s: skew %0d %0d %0d %0d, run at %0d: %s", name, skew0, skew1, skew2, skew3,
               run_cycle, seen);
    end else if ($test$plusargs("verbose")) begin
      $display("pass %s: skew %0d %0d %0d %0d, run at %0d: %s", name, skew0, skew1, skew2, skew3,
               run_cycle, seen);
    end
  endtask

  // Bound of the skew for the bin period in use
  function automatic int bound(input int bin_period);
    return bin_period - P / 2 - LATENCY;
  endfunction

  string test;

  // Phase sweep: splits and the smallest lead of a late lane at each spread
  int expected_bound;
  int spread_trials [64];
  int spread_splits [64];
  int spread_lead [64];
  int measured_bound;
  int largest_spread;

  initial begin
    valid = '0;
    bin_start = '0;
    run = 1'b0;
    clear = 1'b0;
    cycle = -4;
    period = 28;
    pause_bin = -1;
    pause_at = -1;
    pause_cycles = 0;
    fault = NO_FAULT;
    fault_lane = 0;
    fault_bin = 0;
    run_low_at = 1 << 30;
    run_high_again_at = 1 << 30;
    reset_at = -100;
    if (!$value$plusargs("trial_bins=%d", trial_bins)) trial_bins = 40;
    if (!$value$plusargs("early_idle=%d", early_idle)) early_idle = 0;
    if (!$value$plusargs("idle_lanes=%h", idle_lanes)) idle_lanes = 4'hF;
    if (!$value$plusargs("test=%s", test)) test = "sweep";
    if (!$value$plusargs("period=%d", period)) period = 28;

    case (test)
      // A run start in every cycle of two bins, skews from 0 to one past the bound and up to
      // the end of a common middle
      "sweep": begin
        for (int spread = 0; spread <= period - P / 2; spread++) begin
          for (int offset = 0; offset < 2 * period; offset++) begin
            trial("sweep", 0, spread, spread / 2, spread == 0 ? 0 : 1, 2 * period + offset,
                  spread <= bound(period) ? "same" : "ahead_late");
          end
        end
      end

      // Every placement of four bin starts within a spread (lane 0 earliest, lane 1 latest,
      // lanes 2 and 3 anywhere between), with a run start in each cycle of a bin. The bound is
      // measured as the largest spread up to which no trial splits the first bins, and must
      // equal +bound. Past it a trial may split, but only with the earliest lanes one bin late.
      "sweep_phases": begin
        if (!$value$plusargs("bound=%d", expected_bound)) expected_bound = bound(period) - early_idle;
        if (!$value$plusargs("spread=%d", largest_spread)) largest_spread = period - P / 2 - early_idle;
        measured_bound = -1;
        for (int spread = 0; spread <= largest_spread; spread++) begin
          spread_trials[spread] = 0;
          spread_splits[spread] = 0;
          spread_lead[spread] = 1 << 30;
          for (int second = 0; second <= spread; second++) begin
            for (int third = second; third <= spread; third++) begin
              for (int offset = 0; offset < period; offset++) begin
                trial("phases", 0, spread, second, third, 2 * period + offset,
                      spread <= expected_bound ? "same" : "ordered");
                spread_trials[spread]++;
                if (split) begin
                  spread_splits[spread]++;
                  if (late_lead < spread_lead[spread]) spread_lead[spread] = late_lead;
                end
              end
            end
          end
          if (spread_splits[spread] == 0 && measured_bound == spread - 1) measured_bound = spread;
          if (spread_splits[spread] == 0) begin
            $display("spread %0d: %0d trials, none split", spread, spread_trials[spread]);
          end else begin
            $display("spread %0d: %0d trials, %0d split, late lanes at least %0d cycles ahead of the latest",
                     spread, spread_trials[spread], spread_splits[spread], spread_lead[spread]);
          end
        end
        $display("measured bound %0d cycles with %0d idle cycles before pad %0d on lanes %h, stated %0d",
                 measured_bound, early_idle, P / 2, idle_lanes, expected_bound);
        if (measured_bound != expected_bound) failures++;
      end

      // Lanes that share no middle and a lane without bin starts are armed by the time-out.
      "timeout": begin
        for (int offset = 0; offset < period; offset++) begin
          trial("no_middle", 0, 10, 20, 5, 2 * period + offset, "own_next");
        end
        fault = NO_FLAGS;
        fault_lane = 3;
        for (int offset = 0; offset < period; offset++) begin
          trial("no_flags", 0, 0, 0, 0, 2 * period + offset, "own_next");
        end
      end

      // Bin starts spread evenly over a bin, so that some lane is outside its middle in every
      // cycle. Only the time-out arms the lanes.
      "timeout_spread": begin
        for (int offset = 0; offset < period; offset++) begin
          trial("spread", 0, period / 4, period / 2, 3 * period / 4, 2 * period + offset, "timed_out");
        end
      end

      // Bin errors in the bin of arming, for each cycle of run = 1 in the bin before
      "bin_errors": begin
        for (int kind = LOST_SAMPLE; kind <= LONG_BIN; kind++) begin
          fault = kind;
          fault_lane = 1;
          fault_bin = 3;
          for (int offset = 0; offset < period; offset++) begin
            trial(kind == LOST_SAMPLE ? "lost_sample" : kind == LOST_FLAG ? "lost_flag" : "long_bin",
                  0, 5, 2, 3, 2 * period + offset, kind == LOST_FLAG ? "own_next" : "same");
          end
        end
      end

      // run falls in a running bin and rises in the next, and the restart is armed again
      "restart": begin
        for (int offset = 0; offset < period; offset++) begin
          run_low_at = 6 * period + 3;
          run_high_again_at = 7 * period + offset;
          trial("stop_start", 0, 11, 4, 7, period + 2, "same");
        end
      end

      // A reset while the lanes are ARMED and their bin start has not come
      // The lanes are ARMED from 3 cycles after lane 1's pad count 14 until lane 0's next bin.
      "reset": begin
        for (int offset = 0; offset < 6; offset++) begin
          reset_at = 2 * period + 5 + 1 + P / 2 + LATENCY + offset;
          run_low_at = reset_at;
          run_high_again_at = reset_at + 40;
          trial("reset_armed", 0, 5, 2, 3, 2 * period + 1, "reset");
        end
      end

      // A pause of the front end between two bins, with run = 1 in each cycle of the bin
      // before it. Every pad count holds at P through the pause, so the time-out never runs.
      // Lanes that reach WAIT after the middle has begun start at the second bin after the
      // pause, those before it at the first.
      "pause_short": begin
        pause_bin = 4;
        for (pause_cycles = 100; pause_cycles <= 126; pause_cycles += 2) begin
          for (int offset = 0; offset < period; offset++) begin
            trial("pause_short", 0, 5, 2, 3, 3 * period + offset, "same_next");
          end
        end
      end

      "pause_long": begin
        pause_bin = 4;
        for (pause_cycles = 130; pause_cycles <= 190; pause_cycles += 20) begin
          for (int offset = 0; offset < period; offset++) begin
            trial("pause_long", 0, 5, 2, 3, 3 * period + offset, "same_next");
          end
        end
      end

      // A pause of every lane at once, at pad 8 of lane 0's bin 4 and pad 3 of lane 1's, with
      // run = 1 in each of 28 cycles from the middle of bin 3 into the pause. The time-out
      // expires in the pause or just after its end, before the middle of bin 4 begins.
      // A pause of every lane at once that begins between the lanes' bin starts of bin 4, when
      // lanes 0 and 2 have taken theirs and lanes 1 and 3 not. The count runs from lane 0's bin
      // start, so a pause that lets 128 cycles pass from there lets it expire before lanes 1 and 3
      // take theirs.
      "pause_in_skew": begin
        pause_at = 4 * period + 2;
        for (pause_cycles = 100; pause_cycles <= 160; pause_cycles += 4) begin
          for (int offset = 0; offset < period; offset++) begin
            trial("pause_in_skew", 0, 5, 2, 3, 3 * period + 20 + offset, "same_next");
          end
        end
      end

      "pause_mid_bin": begin
        pause_at = 4 * period + 8;
        for (pause_cycles = 100; pause_cycles <= 160; pause_cycles += 4) begin
          for (int offset = 0; offset < period; offset++) begin
            trial("pause_mid_bin", 0, 5, 2, 3, 3 * period + 20 + offset, "same_next");
          end
        end
      end

      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    if (failures == 0) begin
      $display("BENCH PASS %s: %0d trials at P = %0d, bins every %0d cycles", test, trials, P, period);
    end else begin
      $display("BENCH FAIL %s: %0d of %0d trials at P = %0d, bins every %0d cycles", test, failures,
               trials, P, period);
    end
    $finish;
  end

endmodule
