// Tracklet builder
//
// Every corrected point is written in arrival order into the ring buffer of its row. The seed loader
// gathers the row 0 points of one bin into a group, and the group passes three search stages, one
// each for rows 1, 2 and 3, which read their row once for all seeds of the group. An advancer per row
// keeps a middle pointer on the first entry of the next group's bin, where the stage starts. Stage 3
// pushes the tracklets of a group in slot order into the tracklet queue.
module tcf_tracklet_builder
  import tcf_pkg::*;
#(
  parameter int PADS = 20
) (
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

  // No two maxima of one bin are adjacent, so a bin holds at most ceil(P/2) seeds.
  localparam int SLOTS = (PADS + 1) / 2;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  // Row occupancy
  // A row keeps at most 255 live entries, from its oldest entry up to the write pointer, so the write
  // slot is never live. A point into a full row drops the oldest entry. Row 0's oldest entry is the
  // next seed, and a seed taken by the loader in the same cycle makes room instead.
  buffer_entry_t point;
  logic [7:0]    write_pointer [4];
  logic [7:0]    oldest [4];
  logic [7:0]    oldest_next [4];
  logic [3:0]    write_row;
  logic [3:0]    full;
  logic [3:0]    drop;
  logic [3:0]    row_empty;
  logic [3:0]    taken;
  logic          seed_take;
  logic          flush_done;

  assign point = '{pad: point_pad, timestamp: point_time, bin: point_bin};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_row[k] = point_valid & point_lane == 2'(k);
      full[k] = oldest[k] == write_pointer[k] + 1'b1;
      row_empty[k] = oldest[k] == write_pointer[k];
      taken[k] = k == 0 & seed_take;
      drop[k] = write_row[k] & full[k] & !taken[k];
      oldest_next[k] = oldest[k] + 8'(drop[k] | taken[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        oldest[k] <= '0;
      end
    end else if (clear | flush_done) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        oldest[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= write_pointer[k] + 8'(write_row[k]);
        oldest[k] <= oldest_next[k];
      end
    end
  end

  // Point buffers
  logic [3:0]    advance_read;
  logic [7:0]    advance_address [4];
  logic [7:0]    advance_bin [4];
  logic [3:0]    search_request;
  logic [3:0]    search_issued;
  logic [7:0]    search_address [4];
  buffer_entry_t search_entry [4];

  // The loader reads only a live seed, so row 0 never meets its write address. A stage read at the
  // write address of the same cycle is not issued, which can only concern an entry just dropped.
  assign advance_read[0] = 1'b0;
  assign advance_address[0] = '0;
  assign search_request[0] = seed_take;
  assign search_address[0] = oldest[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      search_issued[k] = search_request[k]
                       & !(k != 0 & write_row[k] & search_address[k] == write_pointer[k]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_row
    tcf_point_buffer #(
      .PORT_A_READS (k != 0)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .write_valid    (write_row[k]),
      .write_address  (write_pointer[k]),
      .write_data     (point),
      .a_read_valid   (advance_read[k]),
      .a_read_address (advance_address[k]),
      .a_read_bin     (advance_bin[k]),
      .b_read_valid   (search_issued[k]),
      .b_read_address (search_address[k]),
      .b_read_data    (search_entry[k]),
      .bist           (bist),
      .bist_fail      (bist_fail[k])
    );
  end

  // Seed loader
  logic                        loader_valid;
  logic [7:0]                  loader_bin;
  logic                        loader_ready;
  logic                        loader_idle;
  logic [SLOTS-1:0]            loader_slots;
  logic [SLOTS-1:0][23:0]      loader_seeds;
  logic [COUNT_WIDTH-1:0]      discarded;
  logic [3:1]                  load;

  tcf_seed_loader #(
    .SLOTS (SLOTS)
  ) u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .flush       (flush),
    .front_bin   (front_bin),
    .span        (span),
    .seed_ready  (!row_empty[0]),
    .seed_take   (seed_take),
    .seed_entry  (search_entry[0]),
    .group_valid (loader_valid),
    .group_bin   (loader_bin),
    .group_ready (loader_ready),
    .group_leave (load[1]),
    .group_slots (loader_slots),
    .group_seeds (loader_seeds),
    .discarded   (discarded),
    .idle        (loader_idle)
  );

  // Middle pointers
  // Each row's target is the bin of the next group for its stage, in the nearest earlier stage or in
  // the loader. With no group anywhere and row 0 empty it is F - LAG, which no later seed can be older
  // than. While the loader fetches a seed there is no target and the pointer waits.
  logic [3:1]       holding;
  logic [7:0]       stage_bin [3:1];
  logic [3:1]       target_valid;
  logic [7:0]       target_bin [3:1];
  logic [7:0]       middle [3:1];
  logic [3:1]       in_place;

  assign target_valid[1] = loader_valid | loader_idle & row_empty[0];
  assign target_bin[1] = loader_valid ? loader_bin : front_bin - 8'(LINK_LAG);
  assign target_valid[2] = holding[1] | target_valid[1];
  assign target_bin[2] = holding[1] ? stage_bin[1] : target_bin[1];
  assign target_valid[3] = holding[2] | target_valid[2];
  assign target_bin[3] = holding[2] ? stage_bin[2] : target_bin[2];

  for (genvar k = 1; k < 4; k++) begin : g_advancer
    tcf_row_advancer u_advancer (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear | flush_done),
      .target_valid  (target_valid[k]),
      .target_bin    (target_bin[k]),
      .write_pointer (write_pointer[k]),
      .oldest        (oldest[k]),
      .write         (write_row[k]),
      .drop          (drop[k]),
      .read_valid    (advance_read[k]),
      .read_address  (advance_address[k]),
      .read_bin      (advance_bin[k]),
      .middle        (middle[k]),
      .in_place      (in_place[k])
    );
  end

  // Search stages
  // A chain holds the points found so far for the tracklet word, ending with the previous match:
  // seed in stage 1, seed and row 1 in stage 2, seed, row 1 pad and row 2 in stage 3. Only the
  // seed's time is kept as it is, and the later times are kept less Wt for the next window.
  logic [3:1]                  finished;
  logic [3:1]                  free;
  logic [SLOTS-1:0]            match [3:1];
  logic [SLOTS-1:0]            release_first;
  logic [SLOTS-1:0]            release_second;
  logic [SLOTS-1:0]            push_slot;
  logic [SLOTS-1:0][23:0]      chain_first;
  logic [SLOTS-1:0][47:0]      chain_second;
  logic [SLOTS-1:0][57:0]      chain_third;
  logic [SLOTS-1:0][47:0]      load_second;
  logic [SLOTS-1:0][57:0]      load_third;
  logic [SLOTS-1:0][9:0]       candidate_pad [3:1];
  logic [SLOTS-1:0][13:0]      candidate_time_first;
  logic [SLOTS-1:0][13:0]      candidate_time_second;
  logic [SLOTS-1:0][9:0]       candidate_time_third;

  assign load[1] = loader_ready & free[1] & in_place[1];
  assign load[2] = finished[1] & |match[1] & free[2] & in_place[2];
  assign load[3] = finished[2] & |match[2] & free[3] & in_place[3];
  assign release_first = {SLOTS{load[2]}};
  assign release_second = {SLOTS{load[3]}};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_second[slot] = {chain_first[slot], candidate_pad[1][slot], candidate_time_first[slot]};
      load_third[slot] = {chain_second[slot][47:14], candidate_pad[2][slot], candidate_time_second[slot]};
    end
  end

  tcf_search_stage #(
    .SLOTS                (SLOTS),
    .CHAIN_WIDTH          (24),
    .TIME_BASE            (1'b0),
    .CANDIDATE_BASE       (1'b1),
    .CANDIDATE_TIME_WIDTH (14)
  ) u_stage1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .pad_window     (pad_window),
    .time_window    (time_window),
    .span           (span),
    .write_pointer  (write_pointer[1]),
    .oldest         (oldest[1]),
    .oldest_next    (oldest_next[1]),
    .drop           (drop[1]),
    .read_request   (search_request[1]),
    .read_address   (search_address[1]),
    .read_issued    (search_issued[1]),
    .read_entry     (search_entry[1]),
    .load           (load[1]),
    .load_bin       (loader_bin),
    .load_start     (middle[1]),
    .load_valid     (loader_slots),
    .load_chain     (loader_seeds),
    .holding        (holding[1]),
    .finished       (finished[1]),
    .free           (free[1]),
    .group_bin      (stage_bin[1]),
    .release_slots  (release_first),
    .match          (match[1]),
    .chain          (chain_first),
    .candidate_pad  (candidate_pad[1]),
    .candidate_time (candidate_time_first)
  );

  tcf_search_stage #(
    .SLOTS                (SLOTS),
    .CHAIN_WIDTH          (48),
    .TIME_BASE            (1'b1),
    .CANDIDATE_BASE       (1'b1),
    .CANDIDATE_TIME_WIDTH (14)
  ) u_stage2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .pad_window     (pad_window),
    .time_window    (time_window),
    .span           (span),
    .write_pointer  (write_pointer[2]),
    .oldest         (oldest[2]),
    .oldest_next    (oldest_next[2]),
    .drop           (drop[2]),
    .read_request   (search_request[2]),
    .read_address   (search_address[2]),
    .read_issued    (search_issued[2]),
    .read_entry     (search_entry[2]),
    .load           (load[2]),
    .load_bin       (stage_bin[1]),
    .load_start     (middle[2]),
    .load_valid     (match[1]),
    .load_chain     (load_second),
    .holding        (holding[2]),
    .finished       (finished[2]),
    .free           (free[2]),
    .group_bin      (stage_bin[2]),
    .release_slots  (release_second),
    .match          (match[2]),
    .chain          (chain_second),
    .candidate_pad  (candidate_pad[2]),
    .candidate_time (candidate_time_second)
  );

  // Only the low ten bits of the row 3 time enter the tracklet word.
  tcf_search_stage #(
    .SLOTS                (SLOTS),
    .CHAIN_WIDTH          (58),
    .TIME_BASE            (1'b1),
    .CANDIDATE_BASE       (1'b0),
    .CANDIDATE_TIME_WIDTH (10)
  ) u_stage3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .pad_window     (pad_window),
    .time_window    (time_window),
    .span           (span),
    .write_pointer  (write_pointer[3]),
    .oldest         (oldest[3]),
    .oldest_next    (oldest_next[3]),
    .drop           (drop[3]),
    .read_request   (search_request[3]),
    .read_address   (search_address[3]),
    .read_issued    (search_issued[3]),
    .read_entry     (search_entry[3]),
    .load           (load[3]),
    .load_bin       (stage_bin[2]),
    .load_start     (middle[3]),
    .load_valid     (match[2]),
    .load_chain     (load_third),
    .holding        (holding[3]),
    .finished       (finished[3]),
    .free           (free[3]),
    .group_bin      (stage_bin[3]),
    .release_slots  (push_slot),
    .match          (match[3]),
    .chain          (chain_third),
    .candidate_pad  (candidate_pad[3]),
    .candidate_time (candidate_time_third)
  );

  // Tracklets of stage 3, one per cycle in slot order
  logic        produce;
  logic [57:0] chosen_chain;
  logic [9:0]  chosen_pad;
  logic [9:0]  chosen_time;
  logic [63:0] tracklet;

  always_comb begin
    push_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (finished[3] & match[3][slot]) begin
        push_slot = SLOTS'(1) << slot;
      end
    end
    chosen_chain = '0;
    chosen_pad = '0;
    chosen_time = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (push_slot[slot]) begin
        chosen_chain = chosen_chain | chain_third[slot];
        chosen_pad = chosen_pad | candidate_pad[3][slot];
        chosen_time = chosen_time | candidate_time_third[slot];
      end
    end
  end

  assign produce = |push_slot;
  assign tracklet = {chosen_chain[57:14], chosen_pad, chosen_time - chosen_chain[43:34]};

  // Tracklet queue
  logic       queue_push;
  logic       queue_popped;
  logic       queue_empty;
  logic [2:0] queue_count;

  assign queue_push = produce & queue_count != 3'd4;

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

  // Drained and flushed
  // Once flushing and with every seed done, the rows are emptied for the next run.
  logic search_idle;

  assign search_idle = loader_idle & !(|holding);
  assign flush_done = flush & row_empty[0] & search_idle;
  assign empty = &row_empty & search_idle & queue_empty;

  // Counters
  logic [16:0] seeds_sum;

  assign seeds_sum = {1'b0, seeds_dropped} + 17'(drop[0]) + 17'(discarded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_dropped <= '0;
      tracklet_overflows <= '0;
    end else if (counter_clear) begin
      seeds_dropped <= '0;
      tracklet_overflows <= '0;
    end else begin
      seeds_dropped <= seeds_sum[16] ? 16'hFFFF : seeds_sum[15:0];
      if (produce & queue_count == 3'd4 & tracklet_overflows != 16'hFFFF) begin
        tracklet_overflows <= tracklet_overflows + 1'b1;
      end
    end
  end

  // The rows are emptied at the end of a flush, so no point may arrive during one.
  flush_without_points: assert property (@(posedge clk) disable iff (!rst_n) flush |-> !point_valid);

  // A group enters a stage only when the row's middle pointer was placed for its bin.
  stage1_target: assert property (@(posedge clk) disable iff (!rst_n)
    load[1] |-> $past(target_valid[1]) & $past(target_bin[1]) == loader_bin);
  stage2_target: assert property (@(posedge clk) disable iff (!rst_n)
    load[2] |-> $past(target_valid[2]) & $past(target_bin[2]) == stage_bin[1]);
  stage3_target: assert property (@(posedge clk) disable iff (!rst_n)
    load[3] |-> $past(target_valid[3]) & $past(target_bin[3]) == stage_bin[2]);

endmodule
