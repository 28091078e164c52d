// Chip enable of the window memories at frame-clock edges where the warp and merge gate is closed.
module window_clock_check;

  int gated_edges;
  int enabled_edges;

  // The enable register and port registers change in the NBA region of the same edge, so an
  // always block reads the values that the clock gate and the memories see at that edge.
  always @(posedge fb_tb.dut.frame_clk) begin
    if (!(fb_tb.dut.u_warp_merge.unit_enable || fb_tb.dut.u_warp_merge.scan_en)) begin
      gated_edges++;
      if (fb_tb.dut.u_warp_merge.port_ce != '0) begin
        if (enabled_edges == 0)
          $display("window_clock: chip enable %b at a gated edge at %0t", fb_tb.dut.u_warp_merge.port_ce, $time);
        enabled_edges++;
      end
    end
  end

  final begin
    if (gated_edges == 0)
      $display("window_clock: NONE no frame-clock edge with the warp and merge gate closed");
    else if (enabled_edges != 0)
      $display("window_clock: FAIL chip enable high at %0d of %0d gated edges", enabled_edges, gated_edges);
    else
      $display("window_clock: PASS chip enable low at all %0d gated edges", gated_edges);
  end

endmodule

bind fb_tb window_clock_check u_window_clock_check ();
