// Value change dump of the nets at the top of the design under test.
module power_dump;

  string path;
  int levels = 1;

  initial begin
    if (!$value$plusargs("activity=%s", path))
      $fatal(1, "power_dump: no +activity=FILE");
    // A bench adapter holds the netlist one level further down, so +activity_levels=2 is given to
    // reach its nets. The adapter's own ports are dumped with them and not read.
    void'($value$plusargs("activity_levels=%d", levels));
    $dumpfile(path);
    $dumpvars(levels, fb_tb.dut);
  end

endmodule

bind fb_tb power_dump u_power_dump ();
