// Reset synchronizer with asynchronous assertion and synchronous release.
module fb_reset_sync (
  input  logic clk,
  input  logic rst_n,        // reset port, asynchronous
  input  logic scan_mode,
  output logic rst           // active high, released on clk
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test the reset comes straight from the pin
  assign rst = scan_mode ? !rst_n : !stage2;

endmodule
