// Counts the accesses at one SRAM port and checks them against the march
`timescale 1ns/1ps

module sram_access_counter #(
  parameter int EXPECTED_WRITES = 0,
  parameter int EXPECTED_READS = 0
) (
  input logic clock,
  input logic bist_enable,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  int writes = 0;
  int reads = 0;

  always @(posedge clock) begin
    if (bist_enable === 1'b1 && memory_enable === 1'b1) begin
      if (write_enable === 1'b1) begin
        writes <= writes + 1;
      end
      if (read_enable === 1'b1) begin
        reads <= reads + 1;
      end
    end
  end

  // The testbench raises report once BIST is done.
  always @(posedge mbist_tb.report) begin
    $display("%m: %0d writes, %0d reads", writes, reads);
    if (writes != EXPECTED_WRITES || reads != EXPECTED_READS) begin
      $error("%m: %0d writes and %0d reads, %0d and %0d expected", writes, reads, EXPECTED_WRITES,
             EXPECTED_READS);
      mbist_tb.port_errors++;
    end
    mbist_tb.ports_reported++;
  end

endmodule
