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

bind tcf_top activity_dump dump ();
