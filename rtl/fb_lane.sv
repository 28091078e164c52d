// One pixel of the Jacobi flow update per cycle, stages 2 to 9.
module fb_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [9:2]  stage_enable,   // leaf gate enables, registered one cycle ahead
  input  logic [27:0] left,           // {v, u} of each neighbour
  input  logic [27:0] right,
  input  logic [27:0] up,
  input  logic [27:0] down,
  input  logic [50:0] grad,           // {E, M, It, Iy, Ix} as stored in G0 and G1
  output logic [27:0] flow            // {v', u'}
);

  // LEAF CLOCK GATES
  logic [9:2] stage_clk;

  for (genvar s = 2; s <= 9; s++) begin : gen_stage_gate
    fb_clock_gate u_cg (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 2 NEIGHBOUR MEANS
  logic signed [15:0] sum_u;
  logic signed [15:0] sum_v;
  logic signed [13:0] s2_ub;
  logic signed [13:0] s2_vb;
  logic signed [9:0]  s2_ix;
  logic signed [9:0]  s2_iy;
  logic signed [9:0]  s2_it;
  logic        [15:0] s2_m;
  logic        [4:0]  s2_e;

  assign sum_u = 16'(signed'(left[13:0])) + 16'(signed'(right[13:0]))
               + 16'(signed'(up[13:0])) + 16'(signed'(down[13:0])) + 16'sd2;
  assign sum_v = 16'(signed'(left[27:14])) + 16'(signed'(right[27:14]))
               + 16'(signed'(up[27:14])) + 16'(signed'(down[27:14])) + 16'sd2;

  always_ff @(posedge stage_clk[2]) begin
    s2_ub <= 14'(sum_u >>> 2);
    s2_vb <= 14'(sum_v >>> 2);
    s2_ix <= grad[9:0];
    s2_iy <= grad[19:10];
    s2_it <= grad[29:20];
    s2_m  <= grad[45:30];
    s2_e  <= grad[50:46];
  end

  // STAGE 3 GRADIENT PRODUCTS
  logic signed [23:0] s3_xu;
  logic signed [23:0] s3_yv;
  logic signed [13:0] s3_ub;
  logic signed [13:0] s3_vb;
  logic signed [9:0]  s3_ix;
  logic signed [9:0]  s3_iy;
  logic signed [9:0]  s3_it;
  logic        [15:0] s3_m;
  logic        [4:0]  s3_e;

  always_ff @(posedge stage_clk[3]) begin
    s3_xu <= s2_ix * s2_ub;
    s3_yv <= s2_iy * s2_vb;
    s3_ub <= s2_ub;
    s3_vb <= s2_vb;
    s3_ix <= s2_ix;
    s3_iy <= s2_iy;
    s3_it <= s2_it;
    s3_m  <= s2_m;
    s3_e  <= s2_e;
  end

  // STAGE 4 CONSTRAINT TERM
  logic signed [24:0] s4_t;
  logic signed [13:0] s4_ub;
  logic signed [13:0] s4_vb;
  logic signed [9:0]  s4_ix;
  logic signed [9:0]  s4_iy;
  logic        [15:0] s4_m;
  logic        [4:0]  s4_e;

  always_ff @(posedge stage_clk[4]) begin
    s4_t  <= 25'(s3_xu) + 25'(s3_yv) + (25'(s3_it) <<< 10);
    s4_ub <= s3_ub;
    s4_vb <= s3_vb;
    s4_ix <= s3_ix;
    s4_iy <= s3_iy;
    s4_m  <= s3_m;
    s4_e  <= s3_e;
  end

  // STAGE 5 PARTIAL PRODUCTS OF T * M
  // The 25x16 product is cut into two 25x8 halves so that each stage holds one multiply.
  logic signed [33:0] s5_low;
  logic signed [33:0] s5_high;
  logic        [5:0]  s5_shift;
  logic signed [13:0] s5_ub;
  logic signed [13:0] s5_vb;
  logic signed [9:0]  s5_ix;
  logic signed [9:0]  s5_iy;

  always_ff @(posedge stage_clk[5]) begin
    s5_low   <= s4_t * $signed({1'b0, s4_m[7:0]});
    s5_high  <= s4_t * $signed({1'b0, s4_m[15:8]});
    s5_shift <= 6'(s4_e) + 6'd7;
    s5_ub    <= s4_ub;
    s5_vb    <= s4_vb;
    s5_ix    <= s4_ix;
    s5_iy    <= s4_iy;
  end

  // STAGE 6 PRODUCT
  logic signed [40:0] s6_product;
  logic        [5:0]  s6_shift;
  logic signed [13:0] s6_ub;
  logic signed [13:0] s6_vb;
  logic signed [9:0]  s6_ix;
  logic signed [9:0]  s6_iy;

  always_ff @(posedge stage_clk[6]) begin
    s6_product <= 41'(s5_low) + (41'(s5_high) <<< 8);
    s6_shift   <= s5_shift;
    s6_ub      <= s5_ub;
    s6_vb      <= s5_vb;
    s6_ix      <= s5_ix;
    s6_iy      <= s5_iy;
  end

  // STAGE 7 SCALE AND CLAMP
  logic signed [40:0] scaled;
  logic signed [23:0] quotient;
  logic signed [23:0] s7_q;
  logic signed [13:0] s7_ub;
  logic signed [13:0] s7_vb;
  logic signed [9:0]  s7_ix;
  logic signed [9:0]  s7_iy;

  assign scaled = s6_product >>> s6_shift;

  always_comb begin
    if (scaled > 41'sd8388607)
      quotient = 24'sd8388607;
    else if (scaled < -41'sd8388608)
      quotient = -24'sd8388608;
    else
      quotient = scaled[23:0];
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_q  <= quotient;
    s7_ub <= s6_ub;
    s7_vb <= s6_vb;
    s7_ix <= s6_ix;
    s7_iy <= s6_iy;
  end

  // STAGE 8 CORRECTION PRODUCTS
  // Ix * Q and Iy * Q are kept as two halves each, split at bit 12 of Q,
  // to shorten the multiplier, and stage 9 adds them up.
  logic signed [22:0] s8_xq_low;
  logic signed [21:0] s8_xq_high;
  logic signed [22:0] s8_yq_low;
  logic signed [21:0] s8_yq_high;
  logic signed [13:0] s8_ub;
  logic signed [13:0] s8_vb;

  always_ff @(posedge stage_clk[8]) begin
    s8_xq_low  <= s7_ix * $signed({1'b0, s7_q[11:0]});
    s8_xq_high <= s7_ix * $signed(s7_q[23:12]);
    s8_yq_low  <= s7_iy * $signed({1'b0, s7_q[11:0]});
    s8_yq_high <= s7_iy * $signed(s7_q[23:12]);
    s8_ub      <= s7_ub;
    s8_vb      <= s7_vb;
  end

  // STAGE 9 ROUND AND SATURATE
  logic signed [35:0] full_u;
  logic signed [35:0] full_v;
  logic signed [27:0] round_u;
  logic signed [27:0] round_v;
  logic        [13:0] new_u;
  logic        [13:0] new_v;

  assign full_u = (36'(s8_ub) <<< 8) + 36'sd128 - 36'(s8_xq_low) - (36'(s8_xq_high) <<< 12);
  assign full_v = (36'(s8_vb) <<< 8) + 36'sd128 - 36'(s8_yq_low) - (36'(s8_yq_high) <<< 12);
  assign round_u = 28'(full_u >>> 8);
  assign round_v = 28'(full_v >>> 8);

  always_comb begin
    if (round_u > 28'sd8191)
      new_u = 14'h1fff;
    else if (round_u < -28'sd8192)
      new_u = 14'h2000;
    else
      new_u = round_u[13:0];

    if (round_v > 28'sd8191)
      new_v = 14'h1fff;
    else if (round_v < -28'sd8192)
      new_v = 14'h2000;
    else
      new_v = round_v[13:0];
  end

  always_ff @(posedge stage_clk[9]) begin
    flow <= {new_v, new_u};
  end

endmodule
