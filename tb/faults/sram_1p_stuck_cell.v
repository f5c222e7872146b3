// Single-port SRAM core with one stuck cell, in place of the kit's core model in the fault build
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

  localparam STUCK_WORD = 90;
  localparam STUCK_BIT = 17;
  localparam CLEAN_SESSIONS = 2;
  localparam SESSION_CYCLES = 256;

  // Fault site
  // +sram_fault=TEXT picks every instance whose path contains TEXT, and +sram_stuck gives the
  // level of the cell (1 unless given). +sram_faults=rotate instead gives SRAM k (map bank k,
  // point buffer r as 8 + r) its stuck cell in BIST session k + 3 alone, stuck at 1 for even k
  // and at 0 for odd k. Without these plusargs this is the kit's core.
  reg     fixed_fault = 1'b0;
  reg     rotate = 1'b0;
  reg     stuck_level = 1'b1;
  integer index = -1;

  function automatic integer find(input string text, input string part);
    find = -1;
    for (int first = 0; first + part.len() <= text.len(); first++) begin
      if (find < 0 && text.substr(first, first + part.len() - 1) == part) begin
        find = first;
      end
    end
  endfunction

  initial begin : pick
    string path;
    string choice;
    int    level;
    int    position;
    path = $sformatf("%m");
    position = find(path, "g_bank[");
    if (position >= 0) begin
      index = path.substr(position + 7, path.len() - 1).atoi();
    end

    if ($value$plusargs("sram_fault=%s", choice)) begin
      fixed_fault = find(path, choice) >= 0;
    end
    if ($value$plusargs("sram_stuck=%d", level)) begin
      stuck_level = level[0];
    end
    if ($value$plusargs("sram_faults=%s", choice)) begin
      if (choice != "rotate") begin
        $error("%m: unknown +sram_faults=%s", choice);
      end
      if (index < 0) begin
        $error("%m: no SRAM index in the instance path");
      end
      rotate = 1'b1;
      fixed_fault = 1'b0;
      stuck_level = !index[0];
    end

    if (fixed_fault) begin
      $display("%m: bit %0d of word %0d stuck at %0d", STUCK_BIT, STUCK_WORD, stuck_level);
    end
    if (rotate) begin
      $display("%m: bit %0d of word %0d stuck at %0d in BIST session %0d", STUCK_BIT, STUCK_WORD,
               stuck_level, index + CLEAN_SESSIONS + 1);
    end
  end

  // BIST sessions
  // A random start can raise BIST_EN for a few cycles before the core reset arrives. Only a
  // session that held BIST_EN for at least SESSION_CYCLES is counted, to skip those.
  integer sessions = 0;
  integer high_cycles = 0;

  always @(posedge A_BIST_CLK) begin
    high_cycles <= A_BIST_EN ? high_cycles + 1 : 0;
  end

  always @(negedge A_BIST_EN) begin
    if (high_cycles >= SESSION_CYCLES) begin
      sessions = sessions + 1;
    end
  end

  wire faulty = fixed_fault | rotate & A_BIST_EN & sessions == index + CLEAN_SESSIONS;

  function [P_DATA_WIDTH-1:0] seen(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
    seen = word;
    if (faulty && address == STUCK_WORD) begin
      seen[STUCK_BIT] = stuck_level;
    end
  endfunction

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

  // A write with read enabled passes the new word through, past the stuck cell.
  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= stored;
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= seen(address, words[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
