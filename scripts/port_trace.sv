// Trace of the ports of the design under test at each rising edge of its two clocks.
module port_trace;

  timeunit 1ps;
  timeprecision 1ps;

  string path;
  int file;

  // HEADER
  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port_trace: %s can't be written", path);
    $fdisplay(file, "# time_ps clock",
      " clk cfg_clk rst_n cfg_rst_n",
      " pyr_tdata pyr_tvalid pyr_tready pyr_tlast pyr_tuser",
      " mos_tdata mos_tvalid mos_tready mos_tlast mos_tuser",
      " flow_in_tdata flow_in_tvalid flow_in_tready flow_in_tlast flow_in_tuser flow_in_tdest",
      " flow_out_tdata flow_out_tvalid flow_out_tready flow_out_tlast flow_out_tuser",
      " bayer_tdata bayer_tvalid bayer_tready bayer_tlast bayer_tuser",
      " cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata",
      " scan_en scan_mode scan_in scan_out");
  end

  // SAMPLES
  // The values are written in the postponed region, as they stand once the edge has settled. The
  // bench changes cfg_req and its kin by blocking assignments at falling edges of cfg_clk, which
  // can share a time step with a rising edge of clk, and a read at the edge itself would race them.
  `define PORT_TRACE_SAMPLE(CLOCK) \
    $fstrobe(file, "%0d %s", $time, CLOCK, \
      " %h %h %h %h", fb_tb.dut.clk, fb_tb.dut.cfg_clk, fb_tb.dut.rst_n, fb_tb.dut.cfg_rst_n, \
      " %h %h %h %h %h", fb_tb.dut.pyr_tdata, fb_tb.dut.pyr_tvalid, fb_tb.dut.pyr_tready, fb_tb.dut.pyr_tlast, \
        fb_tb.dut.pyr_tuser, \
      " %h %h %h %h %h", fb_tb.dut.mos_tdata, fb_tb.dut.mos_tvalid, fb_tb.dut.mos_tready, fb_tb.dut.mos_tlast, \
        fb_tb.dut.mos_tuser, \
      " %h %h %h %h %h %h", fb_tb.dut.flow_in_tdata, fb_tb.dut.flow_in_tvalid, fb_tb.dut.flow_in_tready, \
        fb_tb.dut.flow_in_tlast, fb_tb.dut.flow_in_tuser, fb_tb.dut.flow_in_tdest, \
      " %h %h %h %h %h", fb_tb.dut.flow_out_tdata, fb_tb.dut.flow_out_tvalid, fb_tb.dut.flow_out_tready, \
        fb_tb.dut.flow_out_tlast, fb_tb.dut.flow_out_tuser, \
      " %h %h %h %h %h", fb_tb.dut.bayer_tdata, fb_tb.dut.bayer_tvalid, fb_tb.dut.bayer_tready, \
        fb_tb.dut.bayer_tlast, fb_tb.dut.bayer_tuser, \
      " %h %h %h %h %h %h", fb_tb.dut.cfg_req, fb_tb.dut.cfg_write, fb_tb.dut.cfg_addr, fb_tb.dut.cfg_wdata, \
        fb_tb.dut.cfg_ack, fb_tb.dut.cfg_rdata, \
      " %h %h %h %h", fb_tb.dut.scan_en, fb_tb.dut.scan_mode, fb_tb.dut.scan_in, fb_tb.dut.scan_out)

  always @(posedge fb_tb.dut.clk)
    `PORT_TRACE_SAMPLE("clk");

  always @(posedge fb_tb.dut.cfg_clk)
    `PORT_TRACE_SAMPLE("cfg_clk");

  `undef PORT_TRACE_SAMPLE

  // A trace without this line was cut short.
  final begin
    $fdisplay(file, "# end %0d", $time);
    $fclose(file);
  end

endmodule

bind fb_tb port_trace u_port_trace ();
