module fb_seed_checks (
  input logic       line_clk,
  input logic       rst,
  input logic [4:0] line_slot
);

  localparam int LINE_SLOTS = 17;

  logic reset_seen = 1'b0;

  always @(posedge line_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // LINE BUFFER INDEX
  // Every line clock edge loads above from line[line_slot]. Only edges outside the reset, after a
  // reset edge has cleared the index, can load a value that a word uses.
  assert property (@(posedge line_clk) !rst && reset_seen |-> line_slot < 5'(LINE_SLOTS))
    else $error("seed line buffer read past its %0d slots: line_slot %0d", LINE_SLOTS, $sampled(line_slot));

endmodule

bind fb_seed fb_seed_checks u_seed_checks (
  .line_clk  (line_clk),
  .rst       (rst),
  .line_slot (line_slot)
);
