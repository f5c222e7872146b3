// Two-port SRAM core with one stuck cell, in place of the kit's core model in the fault build
module SRAM_2P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 20,
  parameter P_ADDR_WIDTH = 9
) (
  input                     A_CLK,
  input                     A_DLY,
  input                     A_MEN,
  input  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  [P_DATA_WIDTH-1:0] A_DIN,
  input  [P_DATA_WIDTH-1:0] A_BM,
  input                     A_WEN,
  input                     A_REN,
  output [P_DATA_WIDTH-1:0] A_DOUT,
  input                     A_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input                     A_BIST_CLK,
  input                     B_CLK,
  input                     B_DLY,
  input                     B_MEN,
  input  [P_ADDR_WIDTH-1:0] B_ADDR,
  input  [P_DATA_WIDTH-1:0] B_DIN,
  input  [P_DATA_WIDTH-1:0] B_BM,
  input                     B_WEN,
  input                     B_REN,
  output [P_DATA_WIDTH-1:0] B_DOUT,
  input                     B_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] B_BIST_BM,
  input                     B_BIST_MEN,
  input                     B_BIST_WEN,
  input                     B_BIST_REN,
  input                     B_BIST_CLK
);

  localparam STUCK_WORD = 90;
  localparam STUCK_BIT = 17;
  localparam CLEAN_SESSIONS = 2;
  localparam SESSION_CYCLES = 256;

  // Fault site, as in the single-port core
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
    position = find(path, "g_row[");
    if (position >= 0) begin
      index = 8 + path.substr(position + 6, path.len() - 1).atoi();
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

  // BIST ports or functional ports
  wire                    a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_ADDR_WIDTH-1:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire [P_ADDR_WIDTH-1:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  wire                    b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire                    b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire                    b_read = B_BIST_EN ? B_BIST_REN : B_REN;

  reg [P_DATA_WIDTH-1:0] words [0:(1 << P_ADDR_WIDTH) - 1];
  reg [P_DATA_WIDTH-1:0] a_read_data;
  reg [P_DATA_WIDTH-1:0] b_read_data;

  wire [P_DATA_WIDTH-1:0] a_stored = (words[a_address] & ~a_mask) | (a_data & a_mask);
  wire [P_DATA_WIDTH-1:0] b_stored = (words[b_address] & ~b_mask) | (b_data & b_mask);

  // A write with read enabled passes the new word through, past the stuck cell.
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      words[a_address] <= a_stored;
      if (a_read) begin
        a_read_data <= a_stored;
      end
    end else if (a_enable && a_read) begin
      a_read_data <= seen(a_address, words[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      words[b_address] <= b_stored;
      if (b_read) begin
        b_read_data <= b_stored;
      end
    end else if (b_enable && b_read) begin
      b_read_data <= seen(b_address, words[b_address]);
    end
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
