// Middle pointer of one row of the tracklet builder
//
// The advancer keeps the middle pointer on the first entry of its row whose bin is not older than the
// target, the bin of the next group for the row's stage. It reads ahead on port A in cycles without a
// write and moves the pointer past each entry that its registered compare finds older. The pointer is
// in place once an entry is not older or the pointer has reached the write pointer.
module tcf_row_advancer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       target_valid,
  input  logic [7:0] target_bin,
  input  logic [7:0] write_pointer,
  input  logic [7:0] oldest,
  input  logic       write,
  input  logic       drop,
  output logic       read_valid,
  output logic [7:0] read_address,
  input  logic [7:0] read_bin,
  output logic [7:0] middle,
  output logic       in_place
);

  logic       target_set;
  logic [7:0] target;
  logic       checked;
  logic [7:0] read_pointer;
  logic       sent;
  logic       sampled;
  logic       captured;
  logic       decided;
  logic       older;
  logic [7:0] step;

  logic       retarget;
  logic       advance;
  logic       found;
  logic       drop_at_middle;
  logic       restart;
  logic [7:0] middle_next;

  assign retarget = target_valid != target_set | target_bin != target;
  assign advance = decided & older;
  assign found = decided & !older;
  assign drop_at_middle = drop & middle == oldest;
  assign restart = retarget | found | drop_at_middle;
  assign middle_next = middle + 8'(advance | drop_at_middle);

  assign read_valid = target_set & !checked & !write & read_pointer != write_pointer;
  assign read_address = read_pointer;
  assign in_place = target_set & (checked | middle == write_pointer);

  // A new target, a drop of the entry under the pointer and the entry that places it discard the
  // reads in flight. Entries arrive in bin order, so the entry after a dropped one that was not
  // older is not older either, and the pointer stays checked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_set <= 1'b0;
      target <= '0;
      checked <= 1'b0;
      middle <= '0;
      read_pointer <= '0;
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      decided <= 1'b0;
    end else if (clear) begin
      target_set <= 1'b0;
      checked <= 1'b0;
      middle <= '0;
      read_pointer <= '0;
      sent <= 1'b0;
      sampled <= 1'b0;
      captured <= 1'b0;
      decided <= 1'b0;
    end else begin
      target_set <= target_valid;
      target <= target_bin;
      checked <= !retarget & (checked | found);
      middle <= middle_next;
      read_pointer <= restart ? middle_next : read_pointer + 8'(read_valid);
      sent <= read_valid & !restart;
      sampled <= sent & !restart;
      captured <= sampled & !restart;
      decided <= captured & !restart;
    end
  end

  assign step = read_bin - target;

  always_ff @(posedge clk) begin
    older <= step[7];
  end

endmodule
