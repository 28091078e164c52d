// Value change dump of the nets at the top of the design under test.
module power_dump;

  string path;

  initial begin
    if (!$value$plusargs("activity=%s", path))
      $fatal(1, "power_dump: no +activity=FILE");
    $dumpfile(path);
    $dumpvars(1, fb_tb.dut);
  end

endmodule

bind fb_tb power_dump u_power_dump ();
