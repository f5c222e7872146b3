// Value change dump of a whole netlist simulation, written when +dump=FILE is given
module activity_dump;

  string file;

  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars;
    end
  end

endmodule

// The block under test, tcf_top unless a file ahead of this one names another
`ifndef TB_DUT
`define TB_DUT tcf_top
`endif

bind `TB_DUT activity_dump dump ();
