// Reset synchronizer: the port clears the first stage at once, and the reset is released on clk.
module fb_reset_sync (
  input  logic clk,
  input  logic rst_n,        // reset port, asynchronous
  input  logic scan_mode,
  output logic rst           // active high, asserted and released on clk
);

  logic stage1;
  logic stage2;

  // The first stage catches a reset pulse shorter than a clock period. The second stage has no
  // clear, so the port reaches the registers behind it only through the two-flop chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // In test the reset comes straight from the pin
  assign rst = scan_mode ? !rst_n : !stage2;

endmodule
