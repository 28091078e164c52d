module seed_slot_bad_l6;

  // The derivative sits behind the bench's adapter, one level below fb_tb.dut. The index is forced
  // after the first line clock edge outside reset, so the next edge, the first upsampling beat,
  // reads slot 17.
  initial begin
    if ($test$plusargs("seed_slot_bad")) begin
      @(posedge fb_tb.dut.dut.u_seed.line_clk iff !fb_tb.dut.dut.u_seed.rst);
      force fb_tb.dut.dut.u_seed.line_slot = 5'd17;
    end
  end

endmodule

bind fb_tb seed_slot_bad_l6 u_seed_slot_bad ();
