// Trilinear interpolation of the map displacement
//
// The eight corners arrive from the capture registers three cycles after the cell fractions.
// Each column of two banks interpolates along drift, each half of two columns along pad, and the
// two halves along the row at the spine. Every lerp takes two cycles, the swap and difference in
// the first and the product in the second, and the row lerp's first cycle is also the transport
// to the spine. Where the lower corner of an axis lies in the odd bank, its swap bit exchanges the
// two inputs of the lerp.
module tcf_interpolator
  import tcf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  map_weight_t         in_weight,
  input  displacement_t [7:0] corner,
  output logic                out_valid,
  output displacement_t       out_displacement,
  output logic                busy
);

  // Valid bits, cycles 2 to 10
  logic [10:2] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:2], in_valid};
    end
  end

  assign out_valid = valid[10];
  assign busy = |valid;

  // Fractions and swaps until their lerp
  map_weight_t     weight_2;
  map_weight_t     weight_3;
  logic [5:4][4:0] pad_frac;
  logic [5:4]      pad_swap;
  logic [8:4][4:0] row_frac;
  logic [8:4]      row_swap;

  always_ff @(posedge clk) begin
    weight_2 <= in_weight;
    weight_3 <= weight_2;
    pad_frac[4] <= weight_3.pad_frac;
    pad_swap[4] <= weight_3.pad_swap;
    pad_frac[5] <= pad_frac[4];
    pad_swap[5] <= pad_swap[4];
    row_frac[4] <= weight_3.row_frac;
    row_swap[4] <= weight_3.row_swap;
    row_frac[8:5] <= row_frac[7:4];
    row_swap[8:5] <= row_swap[7:4];
  end

  // Drift lerp of each column, difference in cycle 5, product in cycle 6
  // Each column and each half keeps its own copy of fraction and swap, so that their broadcast
  // along the bank rows takes a cycle of its own and stays off the lerp paths.
  displacement_t [3:0] column;

  for (genvar col = 0; col < 4; col++) begin : g_column
    logic [4:0]    fraction;
    logic          swap;
    displacement_t lower;
    displacement_t upper;
    displacement_t lerped;

    always_ff @(posedge clk) begin
      fraction <= weight_3.drift_frac;
      swap <= weight_3.drift_swap;
      column[col] <= lerped;
    end

    assign lower = swap ? corner[2*col+1] : corner[2*col];
    assign upper = swap ? corner[2*col] : corner[2*col+1];

    tcf_lerp u_lerp (
      .clk      (clk),
      .lower    (lower),
      .upper    (upper),
      .fraction (fraction),
      .result   (lerped)
    );
  end

  // Pad lerp of each half, difference in cycle 7, product in cycle 8
  displacement_t [1:0] half;

  for (genvar side = 0; side < 2; side++) begin : g_half
    logic [4:0]    fraction;
    logic          swap;
    displacement_t lower;
    displacement_t upper;
    displacement_t lerped;

    always_ff @(posedge clk) begin
      fraction <= pad_frac[5];
      swap <= pad_swap[5];
      half[side] <= lerped;
    end

    assign lower = swap ? column[2*side+1] : column[2*side];
    assign upper = swap ? column[2*side] : column[2*side+1];

    tcf_lerp u_lerp (
      .clk      (clk),
      .lower    (lower),
      .upper    (upper),
      .fraction (fraction),
      .result   (lerped)
    );
  end

  // Row lerp, transport to the spine and difference in cycle 9, product in cycle 10
  displacement_t lower;
  displacement_t upper;
  displacement_t lerped;

  assign lower = row_swap[8] ? half[1] : half[0];
  assign upper = row_swap[8] ? half[0] : half[1];

  tcf_lerp u_row_lerp (
    .clk      (clk),
    .lower    (lower),
    .upper    (upper),
    .fraction (row_frac[8]),
    .result   (lerped)
  );

  always_ff @(posedge clk) begin
    out_displacement <= lerped;
  end

endmodule
