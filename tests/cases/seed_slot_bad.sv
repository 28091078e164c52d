module seed_slot_bad;

  // The first line clock edge after reset comes from the registered reset enable and reads slot 0,
  // so the index is forced after it and the next edge, the first upsampling beat, reads slot 17.
  initial begin
    if ($test$plusargs("seed_slot_bad")) begin
      @(posedge fb_tb.dut.u_seed.line_clk iff !fb_tb.dut.u_seed.rst);
      force fb_tb.dut.u_seed.line_slot = 5'd17;
    end
  end

endmodule

bind fb_tb seed_slot_bad u_seed_slot_bad ();
