// Seed loader of the tracklet builder
//
// The loader reads row 0 on port B in arrival order and gathers the seeds of one bin into a group. A
// seed of a later bin closes the group and waits, and an eligible group also closes once row 0 has run
// dry. A group is eligible when the front end is G + LAG bins past it, or at once while flushing, and
// it is discarded 96 bins behind the front end. At most two seeds are read ahead, because a seed of
// the next group can wait only here and in the capture register.
module tcf_seed_loader
  import tcf_pkg::*;
#(
  parameter int SLOTS = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,
  input  logic                         flush,
  input  logic [7:0]                   front_bin,
  input  logic [4:0]                   span,
  input  logic                         seed_ready,
  output logic                         seed_take,
  input  buffer_entry_t                seed_entry,
  output logic                         group_valid,
  output logic [7:0]                   group_bin,
  output logic                         group_ready,
  input  logic                         group_leave,
  output logic [SLOTS-1:0]             group_slots,
  output logic [SLOTS-1:0][23:0]       group_seeds,
  output logic [$clog2(SLOTS + 1)-1:0] discarded,
  output logic                         idle
);

  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  // Row 0 reads in flight, a seed left in the capture register and the next seed
  logic          sent;
  logic          sampled;
  logic          captured;
  logic          waiting;
  logic          held_valid;
  logic          held_same;
  buffer_entry_t held;
  logic [2:0]    ahead;

  assign ahead = 3'(sent) + 3'(sampled) + 3'(captured) + 3'(waiting) + 3'(held_valid);
  assign seed_take = seed_ready & ahead < 3'd2;

  // Group
  logic [COUNT_WIDTH-1:0] count;
  logic                   eligible;
  logic                   expired;
  logic                   full;
  logic                   closed;
  logic                   dry;
  logic                   discard;
  logic                   opening;
  logic                   consume;
  logic                   hold;
  logic [7:0]             age;
  logic [7:0]             bin_after;

  assign group_valid = count != '0;
  assign full = count == COUNT_WIDTH'(SLOTS);
  assign closed = full | held_valid & !held_same;
  assign dry = !seed_ready & !sent & !sampled & !captured & !waiting & !held_valid;
  assign group_ready = group_valid & eligible & !expired & (closed | dry);
  assign discard = group_valid & expired;
  assign opening = held_valid & (!group_valid | group_leave | discard);
  assign consume = opening | held_valid & held_same & !full;
  assign hold = (captured | waiting) & (!held_valid | consume);
  assign bin_after = opening ? held.bin : group_bin;
  assign age = front_bin - group_bin;
  assign discarded = discard ? count : '0;
  assign idle = !group_valid & !sent & !sampled & !captured & !waiting & !held_valid;

  // The age flags are cleared when a group opens and follow its bin from the next cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      waiting <= 1'b0;
      held_valid <= 1'b0;
      held_same <= 1'b0;
      count <= '0;
      group_bin <= '0;
      eligible <= 1'b0;
      expired <= 1'b0;
    end else if (clear) begin
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      waiting <= 1'b0;
      held_valid <= 1'b0;
      count <= '0;
      eligible <= 1'b0;
      expired <= 1'b0;
    end else begin
      sent <= seed_take;
      sampled <= sent;
      captured <= sampled;
      waiting <= (captured | waiting) & !hold;

      if (hold) begin
        held_valid <= 1'b1;
        held_same <= seed_entry.bin == bin_after;
      end else if (consume) begin
        held_valid <= 1'b0;
      end

      if (opening) begin
        count <= COUNT_WIDTH'(1);
        group_bin <= held.bin;
      end else if (consume) begin
        count <= count + 1'b1;
      end else if (group_leave | discard) begin
        count <= '0;
      end

      eligible <= !opening & (flush | {1'b0, age} >= 9'(span) + 9'(LINK_LAG));
      expired <= !opening & age >= 8'd96;
    end
  end

  // Next seed, clocked only when loaded
  logic held_clock;

  tcf_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (hold),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= seed_entry;
  end

  // Seeds of the group, one slot each
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clock;
    logic [23:0] seed;

    tcf_clock_gate u_gate (
      .clk     (clk),
      .enable  (consume & (opening ? slot == 0 : count == COUNT_WIDTH'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      seed <= {held.pad, held.timestamp};
    end

    assign group_seeds[slot] = seed;

    assign group_slots[slot] = count > COUNT_WIDTH'(slot);
  end

endmodule
