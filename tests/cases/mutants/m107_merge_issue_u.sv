// Lemmas for warp and merge with s1_u loaded in every cycle instead of at issue.
module lemmas (
  (* probe = "clk" *)                  input        clk,
  (* probe = "reset" *)                input        reset,
  (* probe = "compared" *)             input        compared,
  (* probe = "later" *)                input        later,
  (* probe = "gold.state" *)           input [2:0]  state,
  (* probe = "gold.merging" *)         input        merging,
  (* probe = "gold.unit_enable" *)     input        unit_enable,
  (* probe = "gold.valid" *)           input [15:1] valid,
  (* probe = "gold.stage_enable" *)    input [15:2] stage_enable,
  (* probe = "gold.issue_ptr" *)       input [3:0]  issue_ptr,
  (* probe = "gold.done_ptr" *)        input [3:0]  done_ptr,
  (* probe = "gold.read_ptr" *)        input [3:0]  read_ptr,
  (* probe = "gold.queue_full" *)      input        queue_full,
  (* probe = "gold.s1_u" *)            input [13:0] s1_u,
  (* probe = "mutant.s1_u" *)          input [13:0] mutant_s1_u,
  (* probe = "gold.s3_core" *)         input        s3_core,
  (* probe = "mutant.s3_core" *)       input        mutant_s3_core,
  (* probe = "gold.s2_core" *)         input        s2_core,
  (* probe = "mutant.s2_core" *)       input        mutant_s2_core,
  (* probe = "gold.s2_x" *)            input [6:0]  s2_x,
  (* probe = "mutant.s2_x" *)          input [6:0]  mutant_s2_x,
  (* probe = "gold.s2_x_next" *)       input [5:0]  s2_x_next,
  (* probe = "mutant.s2_x_next" *)     input [5:0]  mutant_s2_x_next,
  (* probe = "gold.s2_y" *)            input [5:0]  s2_y,
  (* probe = "mutant.s2_y" *)          input [5:0]  mutant_s2_y,
  (* probe = "gold.s2_y_next" *)       input [4:0]  s2_y_next,
  (* probe = "mutant.s2_y_next" *)     input [4:0]  mutant_s2_y_next,
  (* probe = "gold.s2_fx" *)           input [9:0]  s2_fx,
  (* probe = "mutant.s2_fx" *)         input [9:0]  mutant_s2_fx,
  (* probe = "gold.s2_fy" *)           input [9:0]  s2_fy,
  (* probe = "mutant.s2_fy" *)         input [9:0]  mutant_s2_fy,
  (* probe = "gold.s2_short" *)        input [9:0]  s2_short,
  (* probe = "mutant.s2_short" *)      input [9:0]  mutant_s2_short,
  (* probe = "gold.s3_x_odd" *)        input        s3_x_odd,
  (* probe = "mutant.s3_x_odd" *)      input        mutant_s3_x_odd,
  (* probe = "gold.s3_y_odd" *)        input        s3_y_odd,
  (* probe = "mutant.s3_y_odd" *)      input        mutant_s3_y_odd,
  (* probe = "gold.s3_place" *)        input [11:0] s3_place,
  (* probe = "mutant.s3_place" *)      input [11:0] mutant_s3_place,
  (* probe = "gold.s3_fx" *)           input [9:0]  s3_fx,
  (* probe = "mutant.s3_fx" *)         input [9:0]  mutant_s3_fx,
  (* probe = "gold.s3_fy" *)           input [9:0]  s3_fy,
  (* probe = "mutant.s3_fy" *)         input [9:0]  mutant_s3_fy,
  (* probe = "gold.s3_short" *)        input [9:0]  s3_short,
  (* probe = "mutant.s3_short" *)      input [9:0]  mutant_s3_short,
  (* probe = "gold.s4_x_odd" *)        input        s4_x_odd,
  (* probe = "mutant.s4_x_odd" *)      input        mutant_s4_x_odd,
  (* probe = "gold.s4_y_odd" *)        input        s4_y_odd,
  (* probe = "mutant.s4_y_odd" *)      input        mutant_s4_y_odd,
  (* probe = "gold.s4_place" *)        input [11:0] s4_place,
  (* probe = "mutant.s4_place" *)      input [11:0] mutant_s4_place,
  (* probe = "gold.s4_fx" *)           input [9:0]  s4_fx,
  (* probe = "mutant.s4_fx" *)         input [9:0]  mutant_s4_fx,
  (* probe = "gold.s4_fy" *)           input [9:0]  s4_fy,
  (* probe = "mutant.s4_fy" *)         input [9:0]  mutant_s4_fy,
  (* probe = "gold.s4_short" *)        input [9:0]  s4_short,
  (* probe = "mutant.s4_short" *)      input [9:0]  mutant_s4_short,
  (* probe = "gold.s5_x_odd" *)        input        s5_x_odd,
  (* probe = "mutant.s5_x_odd" *)      input        mutant_s5_x_odd,
  (* probe = "gold.s5_y_odd" *)        input        s5_y_odd,
  (* probe = "mutant.s5_y_odd" *)      input        mutant_s5_y_odd,
  (* probe = "gold.s5_place" *)        input [11:0] s5_place,
  (* probe = "mutant.s5_place" *)      input [11:0] mutant_s5_place,
  (* probe = "gold.s5_fx" *)           input [9:0]  s5_fx,
  (* probe = "mutant.s5_fx" *)         input [9:0]  mutant_s5_fx,
  (* probe = "gold.s5_fy" *)           input [9:0]  s5_fy,
  (* probe = "mutant.s5_fy" *)         input [9:0]  mutant_s5_fy,
  (* probe = "gold.s5_short" *)        input [9:0]  s5_short,
  (* probe = "mutant.s5_short" *)      input [9:0]  mutant_s5_short,
  (* probe = "gold.s6_tl" *)           input [9:0]  s6_tl,
  (* probe = "mutant.s6_tl" *)         input [9:0]  mutant_s6_tl,
  (* probe = "gold.s6_tr" *)           input [9:0]  s6_tr,
  (* probe = "mutant.s6_tr" *)         input [9:0]  mutant_s6_tr,
  (* probe = "gold.s6_bl" *)           input [9:0]  s6_bl,
  (* probe = "mutant.s6_bl" *)         input [9:0]  mutant_s6_bl,
  (* probe = "gold.s6_br" *)           input [9:0]  s6_br,
  (* probe = "mutant.s6_br" *)         input [9:0]  mutant_s6_br,
  (* probe = "gold.s6_fx" *)           input [9:0]  s6_fx,
  (* probe = "mutant.s6_fx" *)         input [9:0]  mutant_s6_fx,
  (* probe = "gold.s6_fy" *)           input [9:0]  s6_fy,
  (* probe = "mutant.s6_fy" *)         input [9:0]  mutant_s6_fy,
  (* probe = "gold.s6_short" *)        input [9:0]  s6_short,
  (* probe = "mutant.s6_short" *)      input [9:0]  mutant_s6_short,
  (* probe = "gold.s7_tl" *)           input [9:0]  s7_tl,
  (* probe = "mutant.s7_tl" *)         input [9:0]  mutant_s7_tl,
  (* probe = "gold.s7_dt" *)           input [10:0] s7_dt,
  (* probe = "mutant.s7_dt" *)         input [10:0] mutant_s7_dt,
  (* probe = "gold.s7_dl" *)           input [10:0] s7_dl,
  (* probe = "mutant.s7_dl" *)         input [10:0] mutant_s7_dl,
  (* probe = "gold.s7_dd" *)           input [11:0] s7_dd,
  (* probe = "mutant.s7_dd" *)         input [11:0] mutant_s7_dd,
  (* probe = "gold.s7_fx" *)           input [9:0]  s7_fx,
  (* probe = "mutant.s7_fx" *)         input [9:0]  mutant_s7_fx,
  (* probe = "gold.s7_fy" *)           input [9:0]  s7_fy,
  (* probe = "mutant.s7_fy" *)         input [9:0]  mutant_s7_fy,
  (* probe = "gold.s7_short" *)        input [9:0]  s7_short,
  (* probe = "mutant.s7_short" *)      input [9:0]  mutant_s7_short,
  (* probe = "gold.s8_top_high" *)     input [15:0] s8_top_high,
  (* probe = "mutant.s8_top_high" *)   input [15:0] mutant_s8_top_high,
  (* probe = "gold.s8_top_low" *)      input [15:0] s8_top_low,
  (* probe = "mutant.s8_top_low" *)    input [15:0] mutant_s8_top_low,
  (* probe = "gold.s8_delta_high" *)   input [16:0] s8_delta_high,
  (* probe = "mutant.s8_delta_high" *) input [16:0] mutant_s8_delta_high,
  (* probe = "gold.s8_delta_low" *)    input [16:0] s8_delta_low,
  (* probe = "mutant.s8_delta_low" *)  input [16:0] mutant_s8_delta_low,
  (* probe = "gold.s8_tl" *)           input [9:0]  s8_tl,
  (* probe = "mutant.s8_tl" *)         input [9:0]  mutant_s8_tl,
  (* probe = "gold.s8_dl" *)           input [10:0] s8_dl,
  (* probe = "mutant.s8_dl" *)         input [10:0] mutant_s8_dl,
  (* probe = "gold.s8_fy" *)           input [9:0]  s8_fy,
  (* probe = "mutant.s8_fy" *)         input [9:0]  mutant_s8_fy,
  (* probe = "gold.s8_short" *)        input [9:0]  s8_short,
  (* probe = "mutant.s8_short" *)      input [9:0]  mutant_s8_short,
  (* probe = "gold.s9_top" *)          input [19:0] s9_top,
  (* probe = "mutant.s9_top" *)        input [19:0] mutant_s9_top,
  (* probe = "gold.s9_delta" *)        input [21:0] s9_delta,
  (* probe = "mutant.s9_delta" *)      input [21:0] mutant_s9_delta,
  (* probe = "gold.s9_fy" *)           input [9:0]  s9_fy,
  (* probe = "mutant.s9_fy" *)         input [9:0]  mutant_s9_fy,
  (* probe = "gold.s9_short" *)        input [9:0]  s9_short,
  (* probe = "mutant.s9_short" *)      input [9:0]  mutant_s9_short,
  (* probe = "gold.s10_high" *)        input [26:0] s10_high,
  (* probe = "mutant.s10_high" *)      input [26:0] mutant_s10_high,
  (* probe = "gold.s10_low" *)         input [26:0] s10_low,
  (* probe = "mutant.s10_low" *)       input [26:0] mutant_s10_low,
  (* probe = "gold.s10_top" *)         input [19:0] s10_top,
  (* probe = "mutant.s10_top" *)       input [19:0] mutant_s10_top,
  (* probe = "gold.s10_short" *)       input [9:0]  s10_short,
  (* probe = "mutant.s10_short" *)     input [9:0]  mutant_s10_short,
  (* probe = "gold.s11_warped" *)      input [9:0]  s11_warped,
  (* probe = "mutant.s11_warped" *)    input [9:0]  mutant_s11_warped,
  (* probe = "gold.s11_short" *)       input [9:0]  s11_short,
  (* probe = "mutant.s11_short" *)     input [9:0]  mutant_s11_short,
  (* probe = "gold.s12_high" *)        input [15:0] s12_high,
  (* probe = "mutant.s12_high" *)      input [15:0] mutant_s12_high,
  (* probe = "gold.s12_low" *)         input [15:0] s12_low,
  (* probe = "mutant.s12_low" *)       input [15:0] mutant_s12_low,
  (* probe = "gold.s12_short" *)       input [9:0]  s12_short,
  (* probe = "mutant.s12_short" *)     input [9:0]  mutant_s12_short,
  (* probe = "gold.s13_long" *)        input [9:0]  s13_long,
  (* probe = "mutant.s13_long" *)      input [9:0]  mutant_s13_long,
  (* probe = "gold.s13_short" *)       input [9:0]  s13_short,
  (* probe = "mutant.s13_short" *)     input [9:0]  mutant_s13_short,
  (* probe = "gold.s14_diff" *)        input [10:0] s14_diff,
  (* probe = "mutant.s14_diff" *)      input [10:0] mutant_s14_diff,
  (* probe = "gold.s14_weight" *)      input [4:0]  s14_weight,
  (* probe = "mutant.s14_weight" *)    input [4:0]  mutant_s14_weight,
  (* probe = "gold.s14_short" *)       input [9:0]  s14_short,
  (* probe = "mutant.s14_short" *)     input [9:0]  mutant_s14_short,
  (* probe = "gold.s15_product" *)     input [15:0] s15_product,
  (* probe = "mutant.s15_product" *)   input [15:0] mutant_s15_product,
  (* probe = "gold.s15_short" *)       input [9:0]  s15_short,
  (* probe = "mutant.s15_short" *)     input [9:0]  mutant_s15_short
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] MERGE = 3'd5;
  localparam [2:0] DRAIN = 3'd6;

  // PREVIOUS CYCLE
  reg reset_before;

  always @(posedge clk) begin
    reset_before <= reset;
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
      assert (!reset_before || valid == 15'd0);
      assert (stage_enable == ({14{reset_before}} | valid[14:1]));
    end
  end

  // ISSUED FLOW AND THE STAGES THAT CARRY IT
  // Stage 2 takes s1_u in the cycle after an issue, when both copies hold the issued value. These
  // hold from the first cycle on, because both copies power up alike.
  always @* begin
    if (later) begin
      assert (!(stage_enable[2] && !reset_before) || mutant_s1_u == s1_u);
      assert (!valid[2] || {mutant_s2_core, mutant_s2_x, mutant_s2_x_next, mutant_s2_y,
                            mutant_s2_y_next, mutant_s2_fx, mutant_s2_fy, mutant_s2_short}
              == {s2_core, s2_x, s2_x_next, s2_y, s2_y_next, s2_fx, s2_fy, s2_short});
      assert (!valid[3] || {mutant_s3_core, mutant_s3_x_odd, mutant_s3_y_odd, mutant_s3_place,
                            mutant_s3_fx, mutant_s3_fy, mutant_s3_short}
              == {s3_core, s3_x_odd, s3_y_odd, s3_place, s3_fx, s3_fy, s3_short});
      assert (!valid[4] || {mutant_s4_x_odd, mutant_s4_y_odd, mutant_s4_place, mutant_s4_fx,
                            mutant_s4_fy, mutant_s4_short}
              == {s4_x_odd, s4_y_odd, s4_place, s4_fx, s4_fy, s4_short});
      assert (!valid[5] || {mutant_s5_x_odd, mutant_s5_y_odd, mutant_s5_place, mutant_s5_fx,
                            mutant_s5_fy, mutant_s5_short}
              == {s5_x_odd, s5_y_odd, s5_place, s5_fx, s5_fy, s5_short});
      assert (!valid[6] || {mutant_s6_tl, mutant_s6_tr, mutant_s6_bl, mutant_s6_br, mutant_s6_fx,
                            mutant_s6_fy, mutant_s6_short}
              == {s6_tl, s6_tr, s6_bl, s6_br, s6_fx, s6_fy, s6_short});
      assert (!valid[7] || {mutant_s7_tl, mutant_s7_dt, mutant_s7_dl, mutant_s7_dd, mutant_s7_fx,
                            mutant_s7_fy, mutant_s7_short}
              == {s7_tl, s7_dt, s7_dl, s7_dd, s7_fx, s7_fy, s7_short});
      assert (!valid[8] || {mutant_s8_top_high, mutant_s8_top_low, mutant_s8_delta_high,
                            mutant_s8_delta_low, mutant_s8_tl, mutant_s8_dl, mutant_s8_fy,
                            mutant_s8_short}
              == {s8_top_high, s8_top_low, s8_delta_high, s8_delta_low, s8_tl, s8_dl, s8_fy,
                  s8_short});
      assert (!valid[9] || {mutant_s9_top, mutant_s9_delta, mutant_s9_fy, mutant_s9_short}
              == {s9_top, s9_delta, s9_fy, s9_short});
      assert (!valid[10] || {mutant_s10_high, mutant_s10_low, mutant_s10_top, mutant_s10_short}
              == {s10_high, s10_low, s10_top, s10_short});
      assert (!valid[11] || {mutant_s11_warped, mutant_s11_short} == {s11_warped, s11_short});
      assert (!valid[12] || {mutant_s12_high, mutant_s12_low, mutant_s12_short}
              == {s12_high, s12_low, s12_short});
      assert (!valid[13] || {mutant_s13_long, mutant_s13_short} == {s13_long, s13_short});
      assert (!valid[14] || {mutant_s14_diff, mutant_s14_weight, mutant_s14_short}
              == {s14_diff, s14_weight, s14_short});
      assert (!valid[15] || {mutant_s15_product, mutant_s15_short} == {s15_product, s15_short});
    end
  end

endmodule
