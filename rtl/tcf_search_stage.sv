// Search stage of the tracklet builder, one for each of rows 1 to 3
//
// The stage takes a group of seeds of one bin and sweeps its row on port B, one entry per cycle, and
// every slot compares each entry at once. The forward part reads upwards from the start entry until an
// entry lies past the span or the newest entry has been read. The backward part then reads downwards
// from below the start entry for the slots still without a candidate, and the sweep stops as soon as
// every slot is locked.
module tcf_search_stage
  import tcf_pkg::*;
#(
  parameter int SLOTS = 10,
  parameter int CHAIN_WIDTH = 24,
  parameter bit TIME_BASE = 1'b0,
  parameter bit CANDIDATE_BASE = 1'b1,
  parameter int CANDIDATE_TIME_WIDTH = 14
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      clear,
  input  logic [6:0]                                pad_window,
  input  logic [6:0]                                time_window,
  input  logic [4:0]                                span,

  // Row
  input  logic [7:0]                                write_pointer,
  input  logic [7:0]                                oldest,
  input  logic [7:0]                                oldest_next,
  input  logic                                      drop,
  output logic                                      read_request,
  output logic [7:0]                                read_address,
  input  logic                                      read_issued,
  input  buffer_entry_t                             read_entry,

  // Group in
  input  logic                                      load,
  input  logic [7:0]                                load_bin,
  input  logic [7:0]                                load_start,
  input  logic [SLOTS-1:0]                          load_valid,
  input  logic [SLOTS-1:0][CHAIN_WIDTH-1:0]         load_chain,

  // Group out
  output logic                                      holding,
  output logic                                      finished,
  output logic                                      free,
  output logic [7:0]                                group_bin,
  input  logic [SLOTS-1:0]                          release_slots,
  output logic [SLOTS-1:0]                          match,
  output logic [SLOTS-1:0][CHAIN_WIDTH-1:0]         chain,
  output logic [SLOTS-1:0][9:0]                     candidate_pad,
  output logic [SLOTS-1:0][CANDIDATE_TIME_WIDTH-1:0] candidate_time
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FORWARD = 2'd1;
  localparam logic [1:0] BACKWARD = 2'd2;
  localparam logic [1:0] FINISHED = 2'd3;

  logic [1:0] state;
  logic       forward;
  logic       backward;
  logic       sweeping;

  assign forward = state == FORWARD;
  assign backward = state == BACKWARD;
  assign sweeping = forward | backward;
  assign finished = state == FINISHED;

  // Entry in the capture register against the group's bin
  // The offset is delta + 128, so the span bounds are 128 + G and 127 - G without an adder.
  logic [7:0] bin_offset;
  logic       beyond;
  logic       behind;

  assign bin_offset = (read_entry.bin - group_bin) ^ 8'h80;
  assign beyond = bin_offset > {3'b100, span};
  assign behind = !bin_offset[7] & bin_offset > {3'b011, ~span};

  // Reads in flight and the decision
  // A read is issued ahead, compared in the cycle its word arrives and decided one cycle later.
  logic          sent;
  logic          sampled;
  logic          captured;
  logic          decided;
  logic [7:0]    sent_address;
  logic [7:0]    sampled_address;
  logic [7:0]    captured_address;
  logic          in_range;
  logic          ends_part;
  logic          new_bin;
  logic [7:0]    last_bin;
  buffer_entry_t decided_entry;

  logic [SLOTS-1:0] slot_done;
  logic             open;
  logic [7:0]       start;
  logic [7:0]       read_pointer;
  logic             in_flight;
  logic             exhausted;
  logic             part_end;
  logic             decide;
  logic             all_locked;
  logic             discard;

  assign in_flight = sent | sampled | captured | decided;
  assign exhausted = !in_flight & (forward & read_pointer == write_pointer | backward & !open);
  assign part_end = decided & ends_part | exhausted;
  assign decide = decided & in_range;
  assign all_locked = &slot_done;
  assign discard = !sweeping | part_end | all_locked;

  // A read of an entry that its full row drops before the decision is discarded, as if the drop had
  // come first. One dropped in the cycle of its decision is still decided.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      decided <= 1'b0;
    end else if (clear) begin
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      decided <= 1'b0;
    end else begin
      sent <= read_issued & !discard & !(drop & read_pointer == oldest);
      sampled <= sent & !discard & !(drop & sent_address == oldest);
      captured <= sampled & !discard & !(drop & sampled_address == oldest);
      decided <= captured & !discard & !(drop & captured_address == oldest);
    end
  end

  // The last bin is forwarded from the decision, so an entry is judged against the one decided
  // before it.
  always_ff @(posedge clk) begin
    sent_address <= read_pointer;
    sampled_address <= sent_address;
    captured_address <= sampled_address;
    in_range <= forward ? bin_offset[7] & !beyond : behind;
    ends_part <= forward ? beyond : !behind;
    new_bin <= read_entry.bin != (decided ? decided_entry.bin : last_bin);
    decided_entry <= read_entry;
    if (decided) begin
      last_bin <= decided_entry.bin;
    end
  end

  // Requests
  assign read_request = forward & read_pointer != write_pointer
                      | backward & open & !(drop & read_pointer == oldest);
  assign read_address = read_pointer;

  // Pointers
  // A start entry that its full row drops moves one entry on, which closes an empty backward part.
  logic [7:0] start_loaded;
  logic [7:0] start_next;

  assign start_loaded = load_start + 8'(drop & load_start == oldest);
  assign start_next = start + 8'(drop & start == oldest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group_bin <= '0;
      start <= '0;
      read_pointer <= '0;
      open <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      open <= 1'b0;
    end else begin
      if (load) begin
        state <= FORWARD;
      end else if (free) begin
        state <= IDLE;
      end else if (forward & all_locked | backward & (part_end | all_locked)) begin
        state <= FINISHED;
      end else if (forward & part_end) begin
        state <= BACKWARD;
      end

      if (load) begin
        group_bin <= load_bin;
      end

      if (load) begin
        start <= start_loaded;
      end else begin
        start <= start_next;
      end

      if (load) begin
        read_pointer <= start_loaded;
      end else if (forward & part_end) begin
        read_pointer <= start - 1'b1;
      end else if (read_issued & forward) begin
        read_pointer <= read_pointer + 1'b1;
      end else if (read_issued & backward) begin
        read_pointer <= read_pointer - 1'b1;
      end

      // The backward part goes on while the entry below its last read is still live.
      if (forward & part_end) begin
        open <= start_next != oldest_next;
      end else begin
        open <= read_issued & backward & read_pointer != oldest_next;
      end
    end
  end

  // A candidate that the next stage compares keeps its time less Wt.
  logic [13:0] decided_time;

  assign decided_time = decided_entry.timestamp - (CANDIDATE_BASE ? 14'(time_window) : 14'd0);

  // Slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    tcf_search_slot #(
      .CHAIN_WIDTH          (CHAIN_WIDTH),
      .TIME_BASE            (TIME_BASE),
      .CANDIDATE_TIME_WIDTH (CANDIDATE_TIME_WIDTH)
    ) u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (clear),
      .pad_window     (pad_window),
      .time_window    (time_window),
      .load           (load),
      .load_valid     (load_valid[slot]),
      .load_chain     (load_chain[slot]),
      .release_slot   (release_slots[slot]),
      .entry_pad      (read_entry.pad),
      .entry_time     (read_entry.timestamp),
      .decide         (decide),
      .new_bin        (new_bin),
      .part_end       (part_end),
      .backward       (backward),
      .decided_pad    (decided_entry.pad),
      .decided_time   (decided_time[CANDIDATE_TIME_WIDTH-1:0]),
      .done           (slot_done[slot]),
      .match          (match[slot]),
      .chain          (chain[slot]),
      .candidate_pad  (candidate_pad[slot]),
      .candidate_time (candidate_time[slot])
    );
  end

  // Hand-over
  // A finished group leaves when the next stage takes its matches, and one without a match is dropped.
  assign holding = sweeping | finished & |match;
  assign free = state == IDLE | finished & !(|(match & ~release_slots));

endmodule
