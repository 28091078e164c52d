// Function of the kit's clock-gating cell: the enable passes while the clock is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module seed_slot_props (
  input logic       line_clk,
  input logic       rst,
  input logic [4:0] line_slot
);

`ifdef SLOT_BOUND
  localparam int SLOT_BOUND = `SLOT_BOUND;
`else
  localparam int SLOT_BOUND = 17;
`endif

  logic reset_seen = 1'b0;

  always_ff @(posedge line_clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // LINE INDEX
  always_comb begin
    if (reset_seen) begin
      assert (line_slot < 5'(SLOT_BOUND));
    end
  end

endmodule

bind fb_seed seed_slot_props u_slot_props (
  .line_clk  (line_clk),
  .rst       (rst),
  .line_slot (line_slot)
);
