// Tracklet builder
//
// Every corrected point is written in arrival order into the ring buffer of its row, and the row-0
// points are seeds, searched one at a time once the front end is G + 6 bins past them (at once while
// flushing). A search scans rows 1, 2 and 3 in turn from their low pointers, reading one entry per
// cycle ahead of the decisions, and takes the first entry inside the pad and time windows of the
// previous match. Three matches give a tracklet word for the output queue, and a flush that has
// searched every seed empties the rows.
module tcf_tracklet_builder
  import tcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        flush,
  input  logic        point_valid,
  input  logic [1:0]  point_lane,
  input  logic [9:0]  point_pad,
  input  logic [13:0] point_time,
  input  logic [7:0]  point_bin,
  input  logic [7:0]  front_bin,
  input  logic [6:0]  pad_window,
  input  logic [6:0]  time_window,
  input  logic [4:0]  span,
  input  logic        counter_clear,
  input  logic        tracklet_ready,
  output logic        tracklet_valid,
  output logic [63:0] tracklet_data,
  output logic        empty,
  output logic [15:0] seeds_dropped,
  output logic [15:0] tracklet_overflows,
  input  bist_bus_t   bist,
  output logic [3:0]  bist_fail
);

  // Bins between a seed and the front end beyond the span, to cover the pipeline
  localparam int LAG = 6;
  localparam logic [7:0] ROW_FULL = 8'd255;

  typedef struct packed {
    logic [9:0]  pad;
    logic [13:0] timestamp;
    logic [7:0]  bin;
  } entry_t;

  // Row occupancy
  // A row keeps at most 255 live entries, so its write slot is never one that a search may read.
  // While a row is full, the slot after the write pointer holds its oldest entry.
  logic [7:0] write_pointer [4];
  logic [7:0] live [4];
  logic [7:0] oldest [4];
  logic [3:0] write_row;
  logic [3:0] drop;
  logic [3:0] row_empty;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_row[k] = point_valid & point_lane == 2'(k);
      drop[k] = write_row[k] & live[k] == ROW_FULL;
      oldest[k] = write_pointer[k] + 1'b1;
      row_empty[k] = live[k] == '0;
    end
  end

  // Point buffers
  entry_t     point;
  logic [3:0] read_valid;
  logic [7:0] issue_address;
  logic [7:0] seed_pointer;
  entry_t     read_data [4];

  assign point = {point_pad, point_time, point_bin};

  for (genvar k = 0; k < 4; k++) begin : g_row
    tcf_point_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_valid   (write_row[k]),
      .write_address (write_pointer[k]),
      .write_data    (point),
      .read_valid    (read_valid[k]),
      .read_address  (k == 0 ? seed_pointer : issue_address),
      .read_data     (read_data[k]),
      .bist          (bist),
      .bist_fail     (bist_fail[k])
    );
  end

  // Seed prefetch
  // The oldest unsearched row-0 entry is read ahead into the seed register. It still counts as
  // unsearched there, and if a full row 0 drops it before its search starts, the load is abandoned.
  logic [7:0] unsearched;
  logic       seed_read_sent;
  logic       seed_read_sampled;
  logic       seed_read_captured;
  logic       seed_loaded;
  logic       seed_eligible;
  entry_t     seed_next;
  logic       seed_busy;
  logic       seed_issue;
  logic       seed_lost;
  logic       start;
  logic       flush_done;

  assign seed_busy = seed_read_sent | seed_read_sampled | seed_read_captured | seed_loaded;
  assign seed_issue = !seed_busy & unsearched != '0;
  assign seed_lost = drop[0] & unsearched == ROW_FULL & !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_read_sent <= 1'b0;
      seed_read_sampled <= 1'b0;
      seed_read_captured <= 1'b0;
      seed_loaded <= 1'b0;
      seed_eligible <= 1'b0;
      seed_next <= '0;
    end else if (clear) begin
      seed_read_sent <= 1'b0;
      seed_read_sampled <= 1'b0;
      seed_read_captured <= 1'b0;
      seed_loaded <= 1'b0;
      seed_eligible <= 1'b0;
    end else begin
      seed_read_sent <= seed_issue & !seed_lost;
      seed_read_sampled <= seed_read_sent & !seed_lost;
      seed_read_captured <= seed_read_sampled & !seed_lost;
      seed_loaded <= (seed_read_captured | seed_loaded & !start) & !seed_lost;
      seed_eligible <= seed_loaded & (flush | front_bin - seed_next.bin >= 8'(span) + 8'(LAG));
      if (seed_read_captured) begin
        seed_next <= read_data[0];
      end
    end
  end

  // Search state
  logic       active;
  logic [1:0] scan_row;
  logic [7:0] scan_pointer;
  logic [7:0] low_pointer [1:3];
  entry_t     seed;

  // Window around the previous match
  logic signed [10:0] pad_low;
  logic [10:0]        pad_high;
  logic [13:0]        time_base;
  logic [9:0]         pad_first;
  logic [9:0]         pad_second;

  // Reads in flight and the decision stage
  logic        sent_valid;
  logic        sampled_valid;
  logic        captured_valid;
  logic        decided_valid;
  logic [7:0]  sent_address;
  logic [7:0]  sampled_address;
  logic [7:0]  captured_address;
  logic [7:0]  decided_address;
  logic        decided_old;
  logic        decided_new;
  logic        decided_window;
  logic [9:0]  decided_pad;
  logic [13:0] decided_time;

  // Window around each decided entry, formed while it is evaluated
  logic signed [10:0] decided_pad_low;
  logic [10:0]        decided_pad_high;
  logic [13:0]        decided_time_base;

  // Evaluation of the captured entry
  // The bin offset is delta + 128, so the span bounds are 127 - G and 128 + G without an adder.
  // The time base is the previous time less Wt, so the modular window is one compare with 2 Wt.
  entry_t      candidate;
  logic [7:0]  bin_offset;
  logic [13:0] time_offset;
  logic        too_old;
  logic        too_new;
  logic        in_window;

  assign candidate = read_data[scan_row];
  assign bin_offset = (candidate.bin - seed.bin) ^ 8'h80;
  assign too_old = bin_offset <= {3'b011, ~span};
  assign too_new = bin_offset > {3'b100, span};
  assign time_offset = candidate.timestamp - time_base;
  assign in_window = $signed({1'b0, candidate.pad}) >= pad_low
                   & {1'b0, candidate.pad} <= pad_high
                   & time_offset <= {6'b0, time_window, 1'b0};

  // Decision
  // An entry that a full row drops while its read is in flight is skipped, as if the drop had come
  // first. One dropped in the cycle of its decision is still decided, which moves the low pointer
  // the same way.
  logic       take;
  logic       stop;
  logic       in_flight;
  logic       row_finished;
  logic       last_row;
  logic       seed_end;
  logic       next_row;
  logic       redirect;
  logic [1:0] following_row;
  logic [7:0] following_low;

  assign take = decided_valid & !decided_old & !decided_new & decided_window;
  assign stop = decided_valid & decided_new;
  assign in_flight = sent_valid | sampled_valid | captured_valid | decided_valid;
  assign last_row = scan_row == 2'd3;
  assign seed_end = stop | row_finished | take & last_row;
  assign next_row = take & !last_row;
  assign redirect = seed_end | next_row;
  assign following_row = scan_row + 1'b1;
  assign following_low = scan_row == 2'd1 ? low_pointer[2] : low_pointer[3];
  assign start = seed_loaded & seed_eligible & (!active | seed_end);
  assign flush_done = flush & unsearched == '0 & !active;

  // Read request
  // The three requests that a cycle can make are checked against their rows from registers alone,
  // and the late decision only selects among them.
  logic       continue_ready;
  logic       following_ready;
  logic       first_ready;
  logic       continue_dropped;
  logic       following_dropped;
  logic       first_dropped;
  logic       scan_on;
  logic [1:0] issue_row;
  logic       issue;
  logic       issue_dropped;
  logic [7:0] scan_pointer_next;

  assign continue_ready = scan_pointer != write_pointer[scan_row];
  assign following_ready = following_low != write_pointer[following_row];
  assign first_ready = low_pointer[1] != write_pointer[1];
  assign continue_dropped = drop[scan_row] & scan_pointer == oldest[scan_row];
  assign following_dropped = drop[following_row] & following_low == oldest[following_row];
  assign first_dropped = drop[1] & low_pointer[1] == oldest[1];
  assign scan_on = next_row | start | active & !redirect;

  always_comb begin
    if (next_row) begin
      issue_row = following_row;
      issue_address = following_low;
      issue = following_ready;
      issue_dropped = following_dropped;
      scan_pointer_next = following_low + 8'(following_ready);
    end else if (start) begin
      issue_row = 2'd1;
      issue_address = low_pointer[1];
      issue = first_ready;
      issue_dropped = first_dropped;
      scan_pointer_next = low_pointer[1] + 8'(first_ready);
    end else begin
      issue_row = scan_row;
      issue_address = scan_pointer;
      issue = active & !redirect & continue_ready;
      issue_dropped = continue_dropped;
      scan_pointer_next = scan_pointer + 8'(continue_ready);
    end
  end

  always_comb begin
    read_valid[0] = seed_issue;
    for (int k = 1; k < 4; k++) begin
      read_valid[k] = issue & issue_row == 2'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row_finished <= 1'b0;
      scan_row <= 2'd1;
      scan_pointer <= '0;
      sent_valid <= 1'b0;
      sampled_valid <= 1'b0;
      captured_valid <= 1'b0;
      decided_valid <= 1'b0;
      sent_address <= '0;
      sampled_address <= '0;
      captured_address <= '0;
      decided_address <= '0;
      decided_old <= 1'b0;
      decided_new <= 1'b0;
      decided_window <= 1'b0;
      decided_pad <= '0;
      decided_time <= '0;
      decided_pad_low <= '0;
      decided_pad_high <= '0;
      decided_time_base <= '0;
    end else if (clear) begin
      active <= 1'b0;
      row_finished <= 1'b0;
      sent_valid <= 1'b0;
      sampled_valid <= 1'b0;
      captured_valid <= 1'b0;
      decided_valid <= 1'b0;
    end else begin
      active <= start | active & !seed_end;
      // Registered to keep the end of a row off the request path: a row whose scan caught up with
      // its newest entry ends one cycle later, and an entry written in between is left out.
      row_finished <= active & !redirect & !in_flight & !continue_ready;
      if (next_row | start) begin
        scan_row <= issue_row;
      end
      if (scan_on) begin
        scan_pointer <= scan_pointer_next;
      end

      sent_valid <= issue & !issue_dropped;
      sampled_valid <= sent_valid & !redirect & !(drop[scan_row] & sent_address == oldest[scan_row]);
      captured_valid <= sampled_valid & !redirect & !(drop[scan_row] & sampled_address == oldest[scan_row]);
      decided_valid <= captured_valid & !redirect & !(drop[scan_row] & captured_address == oldest[scan_row]);
      sent_address <= issue_address;
      sampled_address <= sent_address;
      captured_address <= sampled_address;
      decided_address <= captured_address;
      decided_old <= too_old;
      decided_new <= too_new;
      decided_window <= in_window;
      decided_pad <= candidate.pad;
      decided_time <= candidate.timestamp;
      decided_pad_low <= $signed({1'b0, candidate.pad}) - $signed({4'b0, pad_window});
      decided_pad_high <= {1'b0, candidate.pad} + {4'b0, pad_window};
      decided_time_base <= candidate.timestamp - {7'b0, time_window};
    end
  end

  // Seed and window of the previous match
  // The match's window comes from the decision stage, so the late select meets no adder.
  logic signed [10:0] seed_pad_low;
  logic [10:0]        seed_pad_high;
  logic [13:0]        seed_time_base;

  assign seed_pad_low = $signed({1'b0, seed_next.pad}) - $signed({4'b0, pad_window});
  assign seed_pad_high = {1'b0, seed_next.pad} + {4'b0, pad_window};
  assign seed_time_base = seed_next.timestamp - {7'b0, time_window};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
      pad_low <= '0;
      pad_high <= '0;
      time_base <= '0;
      pad_first <= '0;
      pad_second <= '0;
    end else begin
      if (start) begin
        seed <= seed_next;
      end
      if (start | take) begin
        pad_low <= start ? seed_pad_low : decided_pad_low;
        pad_high <= start ? seed_pad_high : decided_pad_high;
        time_base <= start ? seed_time_base : decided_time_base;
      end
      if (take & scan_row == 2'd1) begin
        pad_first <= decided_pad;
      end
      if (take & scan_row == 2'd2) begin
        pad_second <= decided_pad;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        live[k] <= '0;
      end
      for (int k = 1; k < 4; k++) begin
        low_pointer[k] <= '0;
      end
      seed_pointer <= '0;
      unsearched <= '0;
    end else if (clear | flush_done) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        live[k] <= '0;
      end
      for (int k = 1; k < 4; k++) begin
        low_pointer[k] <= '0;
      end
      seed_pointer <= '0;
      unsearched <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write_row[k]) begin
          write_pointer[k] <= write_pointer[k] + 1'b1;
        end
        if (write_row[k] & !drop[k]) begin
          live[k] <= live[k] + 1'b1;
        end
      end

      // An entry too old for this seed is too old for every later one.
      for (int k = 1; k < 4; k++) begin
        if (decided_valid & decided_old & scan_row == 2'(k)) begin
          low_pointer[k] <= decided_address + 1'b1;
        end else if (drop[k] & low_pointer[k] == oldest[k]) begin
          low_pointer[k] <= low_pointer[k] + 1'b1;
        end
      end

      if (start | seed_lost) begin
        seed_pointer <= seed_pointer + 1'b1;
      end
      unsearched <= unsearched + 8'(write_row[0] & !seed_lost) - 8'(start);
    end
  end

  // Tracklet queue
  logic        produce;
  logic        queue_push;
  logic        queue_popped;
  logic        queue_empty;
  logic [2:0]  queue_count;
  logic [63:0] tracklet;

  assign produce = take & last_row;
  assign queue_push = produce & queue_count != 3'd4;
  assign tracklet = {seed.pad, seed.timestamp, pad_first, pad_second, decided_pad,
                     10'(decided_time - seed.timestamp)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_popped);
    end
  end

  tcf_stream_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (queue_push),
    .push_data (tracklet),
    .out_valid (tracklet_valid),
    .out_data  (tracklet_data),
    .out_ready (tracklet_ready),
    .popped    (queue_popped),
    .empty     (queue_empty)
  );

  assign empty = &row_empty & queue_empty;

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_dropped <= '0;
      tracklet_overflows <= '0;
    end else if (counter_clear) begin
      seeds_dropped <= '0;
      tracklet_overflows <= '0;
    end else begin
      if (seed_lost & seeds_dropped != 16'hFFFF) begin
        seeds_dropped <= seeds_dropped + 1'b1;
      end
      if (produce & queue_count == 3'd4 & tracklet_overflows != 16'hFFFF) begin
        tracklet_overflows <= tracklet_overflows + 1'b1;
      end
    end
  end

  // The rows are emptied at the end of a flush, so no point may arrive during one.
  flush_without_points: assert property (@(posedge clk) disable iff (!rst_n) flush |-> !point_valid);

endmodule
