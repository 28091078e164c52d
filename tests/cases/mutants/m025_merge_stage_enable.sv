// Lemmas for warp and merge with the reset term of the stage 12 gate enable inverted.
module lemmas (
  (* probe = "clk" *)                 input        clk,
  (* probe = "reset" *)               input        reset,
  (* probe = "compared" *)            input        compared,
  (* probe = "gold.state" *)          input [2:0]  state,
  (* probe = "gold.merging" *)        input        merging,
  (* probe = "gold.unit_enable" *)    input        unit_enable,
  (* probe = "gold.valid" *)          input [15:1] valid,
  (* probe = "gold.stage_enable" *)   input [15:2] stage_enable,
  (* probe = "mutant.stage_enable" *) input [15:2] mutant_stage_enable,
  (* probe = "gold.issue_ptr" *)      input [3:0]  issue_ptr,
  (* probe = "gold.done_ptr" *)       input [3:0]  done_ptr,
  (* probe = "gold.read_ptr" *)       input [3:0]  read_ptr,
  (* probe = "gold.queue_full" *)     input        queue_full,
  (* probe = "gold.s12_high" *)       input [15:0] s12_high,
  (* probe = "mutant.s12_high" *)     input [15:0] mutant_s12_high,
  (* probe = "gold.s12_low" *)        input [15:0] s12_low,
  (* probe = "mutant.s12_low" *)      input [15:0] mutant_s12_low,
  (* probe = "gold.s12_short" *)      input [9:0]  s12_short,
  (* probe = "mutant.s12_short" *)    input [9:0]  mutant_s12_short,
  (* probe = "gold.s13_long" *)       input [9:0]  s13_long,
  (* probe = "mutant.s13_long" *)     input [9:0]  mutant_s13_long,
  (* probe = "gold.s13_short" *)      input [9:0]  s13_short,
  (* probe = "mutant.s13_short" *)    input [9:0]  mutant_s13_short,
  (* probe = "gold.s14_diff" *)       input [10:0] s14_diff,
  (* probe = "mutant.s14_diff" *)     input [10:0] mutant_s14_diff,
  (* probe = "gold.s14_weight" *)     input [4:0]  s14_weight,
  (* probe = "mutant.s14_weight" *)   input [4:0]  mutant_s14_weight,
  (* probe = "gold.s14_short" *)      input [9:0]  s14_short,
  (* probe = "mutant.s14_short" *)    input [9:0]  mutant_s14_short,
  (* probe = "gold.s15_product" *)    input [15:0] s15_product,
  (* probe = "mutant.s15_product" *)  input [15:0] mutant_s15_product,
  (* probe = "gold.s15_short" *)      input [9:0]  s15_short,
  (* probe = "mutant.s15_short" *)    input [9:0]  mutant_s15_short
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] MERGE = 3'd5;
  localparam [2:0] DRAIN = 3'd6;

  // PREVIOUS CYCLE
  reg reset_before;
  reg valid10_before;

  always @(posedge clk) begin
    reset_before   <= reset;
    valid10_before <= valid[10];
  end

  // CONTROL OF THE FROZEN UNIT
  wire [3:0] in_queue    = issue_ptr - read_ptr;
  wire [3:0] in_pipeline = issue_ptr - done_ptr;
  wire [3:0] waiting     = done_ptr - read_ptr;
  integer count;

  always @* begin
    count = 0;
    for (integer k = 1; k <= 15; k = k + 1) begin
      count = count + valid[k];
    end
  end

  always @* begin
    if (compared) begin
      assert (merging == (state == MERGE));
      assert (unit_enable == (reset_before || state != IDLE));
      assert (count == in_pipeline);
      assert (waiting <= in_queue && in_queue <= 4'd8);
      assert (queue_full == (in_queue == 4'd8));
      assert (state == MERGE || state == DRAIN || valid == 15'd0);
      assert (stage_enable == ({14{reset_before}} | valid[14:1]));
    end
  end

  // MUTANT GATE AND STAGES 12 TO 15
  always @* begin
    if (compared) begin
      assert (mutant_stage_enable[12] == (!reset_before || valid10_before));
      assert (!valid[12] || {mutant_s12_high, mutant_s12_low, mutant_s12_short}
              == {s12_high, s12_low, s12_short});
      assert (!valid[13] || {mutant_s13_long, mutant_s13_short} == {s13_long, s13_short});
      assert (!valid[14] || {mutant_s14_diff, mutant_s14_weight, mutant_s14_short}
              == {s14_diff, s14_weight, s14_short});
      assert (!valid[15] || {mutant_s15_product, mutant_s15_short} == {s15_product, s15_short});
    end
  end

endmodule
