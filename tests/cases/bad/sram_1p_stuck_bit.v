// Single-port SRAM core with bit 17 of every word stuck at 0, in place of the kit's core model
module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 24,
  parameter P_ADDR_WIDTH = 14
) (
  input  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  [P_DATA_WIDTH-1:0] A_DIN,
  input  [P_DATA_WIDTH-1:0] A_BM,
  input                     A_MEN,
  input                     A_WEN,
  input                     A_REN,
  input                     A_CLK,
  input                     A_DLY,
  output [P_DATA_WIDTH-1:0] A_DOUT,
  input                     A_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input                     A_BIST_CLK
);

  localparam STUCK_BIT = 17;

  // BIST port or functional port
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;

  reg [P_DATA_WIDTH-1:0] words [0:(1 << P_ADDR_WIDTH) - 1];
  reg [P_DATA_WIDTH-1:0] read_data;

  wire [P_DATA_WIDTH-1:0] stored = (words[address] & ~mask) | (data & mask);
  wire [P_DATA_WIDTH-1:0] stuck = ~({{(P_DATA_WIDTH - 1){1'b0}}, 1'b1} << STUCK_BIT);

  // A write with read enabled passes the new word through.
  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= stored & stuck;
      if (read) begin
        read_data <= stored & stuck;
      end
    end else if (enable && read) begin
      read_data <= words[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
