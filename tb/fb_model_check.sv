// Self-test of the reference model against hand-worked vectors.
module fb_model_check;
  import fb_model_pkg::*;

  int checks = 0;
  int failures = 0;
  bit [31:0] lcg_state;

  // CHECKING
  function automatic void expect_int(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      failures++;
      $error("%s: got %0d, expected %0d", what, got, want);
    end
  endfunction

  function automatic void expect_hex(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: got %h, expected %h", what, got, want);
    end
  endfunction

  function automatic void expect_hex64(input string what, input logic [63:0] got, input logic [63:0] want);
    expect_hex(what, {64'd0, got}, {64'd0, want});
  endfunction

  // INPUT GENERATOR
  function automatic bit [31:0] draw();
    lcg_state = lcg_state * 32'd1664525 + 32'd1013904223;
    return lcg_state;
  endfunction

  function automatic int below(input int limit);
    return int'((draw() >> 8) % limit);
  endfunction

  // A quarter of the fields take a raw 16-bit value, which tests saturation on entry
  function automatic logic [15:0] flow_field(input int spread);
    logic [31:0] value;

    if (below(4) == 0) begin
      value = draw();
      return value[31:16];
    end
    value = below(2 * spread + 1) - spread;
    return value[15:0];
  endfunction

  function automatic logic [63:0] flow_beat(input int spread);
    logic [63:0] beat;

    for (int f = 0; f < 4; f++)
      beat[16*f +: 16] = flow_field(spread);
    return beat;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;

    for (int w = 0; w < 4; w++)
      beat[32*w +: 32] = draw();
    return beat;
  endfunction

  function automatic void ramp_pyramid(ref logic [127:0] pyr [$]);
    logic [127:0] beat;
    int short_w;
    int long_w;
    int p;

    pyr.delete();
    /*verilator unroll_disable*/
    for (int q = 0; q < 34; q++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 11; b++) begin
        beat = '0;
        for (int n = 0; n < 6; n++) begin
          p = 6 * b + n;
          short_w = clamp(100 + 5 * p + 3 * q + below(8), 0, 1023);
          long_w = clamp(2 * (108 + 5 * p + 3 * q) + below(8), 0, 1023);
          beat[20*n +: 10] = long_w[9:0];
          beat[20*n + 10 +: 10] = short_w[9:0];
        end
        beat[127:120] = 8'(below(256));
        pyr.push_back(beat);
      end
    end
  endfunction

  function automatic int ramp_quad_w(input int column, input int row);
    return clamp(2 * (column + 16) + (row + 16) + below(24), 0, 1023);
  endfunction

  function automatic void ramp_mosaic(input fb_tile_t t, ref logic [127:0] mos [$]);
    logic [127:0] beat;
    int value;
    int column;
    int row;
    int top_left, top_right, bottom_left, bottom_right;

    mos.delete();
    /*verilator unroll_disable*/
    for (int y = 0; y < 64; y++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 8; b++) begin
        beat = '0;
        for (int n = 0; n < 12; n++) begin
          value = clamp(8 * (12 * b + n) + 4 * y + below(64) - 100, 0, 1023);
          beat[10*n +: 10] = value[9:0];
        end
        beat[127:120] = 8'(below(256));
        mos.push_back(beat);
      end
    end
    for (int strip = 0; strip < strip_count(t); strip++) begin
      for (int r = 0; r < core_height(t) + 2; r++) begin
        for (int b = 0; b < quad_beats_per_row(strip_width(t, strip)); b++) begin
          beat = '0;
          for (int n = 0; n < 3; n++) begin
            column = strip_start(t, strip) - 1 + 3 * b + n;
            row = t.c0y - 1 + r;
            top_left = ramp_quad_w(column, row);
            top_right = below(1024);
            bottom_left = below(1024);
            bottom_right = ramp_quad_w(column, row);
            beat[40*n +: 40] = {bottom_right[9:0], bottom_left[9:0], top_right[9:0], top_left[9:0]};
          end
          beat[127:120] = 8'(below(256));
          mos.push_back(beat);
        end
      end
    end
  endfunction

  function automatic bit [63:0] fold(input bit [63:0] hash, input logic [127:0] beats [$], input int words);
    for (int n = 0; n < beats.size(); n++) begin
      for (int w = 0; w < words; w++) begin
        hash ^= {32'd0, beats[n][32*w +: 32]};
        hash = hash * 64'd1099511628211;
      end
    end
    return hash;
  endfunction

  function automatic bit [63:0] fold_flow(input logic [63:0] beats [$]);
    logic [127:0] wide [$];

    foreach (beats[n])
      wide.push_back({64'd0, beats[n]});
    return fold(64'hcbf29ce484222325, wide, 2);
  endfunction

  function automatic fb_tile_t find_tile(input fb_tile_t tiles [$], input int level, tx, ty);
    foreach (tiles[n])
      if (tiles[n].level == level && tiles[n].tx == tx && tiles[n].ty == ty)
        return tiles[n];
    $fatal(1, "no tile %0d %0d %0d", level, tx, ty);
  endfunction

  // ARITHMETIC VECTORS
  task automatic check_normalize_and_gradient();
    fb_gradient_t g;
    int m, e;

    expect_int("normalize 1023 by 4095", normalize(1023, 4095), 1023);
    expect_int("normalize 100 by 256", normalize(100, 256), 6);
    expect_int("normalize 8 by 2048", normalize(8, 2048), 4);
    expect_int("normalize half up", normalize(1, 2048), 1);
    expect_int("normalize below half", normalize(1, 2047), 0);

    reciprocal(1, m, e);
    expect_int("reciprocal 1 M", m, 65535);
    expect_int("reciprocal 1 E", e, 1);
    reciprocal(3, m, e);
    expect_int("reciprocal 3 M", m, 43690);
    expect_int("reciprocal 3 E", e, 2);
    reciprocal(256, m, e);
    expect_int("reciprocal 256 M", m, 65535);
    expect_int("reciprocal 256 E", e, 9);
    reciprocal(257, m, e);
    expect_int("reciprocal 257 M", m, 65280);
    expect_int("reciprocal 257 E", e, 9);
    reciprocal(589823, m, e);
    expect_int("reciprocal 589823 M", m, 58254);
    expect_int("reciprocal 589823 E", e, 20);
    reciprocal(1048575, m, e);
    expect_int("reciprocal 1048575 M", m, 32768);
    expect_int("reciprocal 1048575 E", e, 20);

    g = gradient(100, 300, 50, 10, 7, 20, 28, 600, 1, 900, 256);
    expect_int("gradient a Ix", g.ix, 52);
    expect_int("gradient a Iy", g.iy, -160);
    expect_int("gradient a It", g.it, 511);
    expect_int("gradient a M", g.m, 37596);
    expect_int("gradient a E", g.e, 15);

    // Ix reaches -512, one below the stated range
    g = gradient(1023, 0, 0, 1023, 1023, 1023, 0, 0, 1023, 0, 65535);
    expect_int("gradient b Ix", g.ix, -512);
    expect_int("gradient b Iy", g.iy, 511);
    expect_int("gradient b It", g.it, -512);
    expect_int("gradient b M", g.m, 58355);
    expect_int("gradient b E", g.e, 20);

    // D of 0 taken as 1
    g = gradient(0, 3, 0, 0, 900, 0, 0, 0, 0, 100, 0);
    expect_int("gradient d Ix", g.ix, 0);
    expect_int("gradient d It", g.it, -512);
    expect_int("gradient d M", g.m, 65535);
    expect_int("gradient d E", g.e, 1);
  endtask

  task automatic check_lane_update();
    fb_gradient_t g;
    int u, v;

    g = '{ix: 10, iy: -5, it: 20, m: 44034, e: 9};
    lane_update(g, 1000, 1010, 990, 1003, -500, -498, -502, -501, u, v);
    expect_int("lane a U", u, 135);
    expect_int("lane a V", v, -67);

    // Q clamped, both components saturated
    g = '{ix: -512, iy: 511, it: -512, m: 65535, e: 1};
    lane_update(g, 8191, 8191, 8191, 8191, -8192, -8192, -8192, -8192, u, v);
    expect_int("lane b U", u, -8192);
    expect_int("lane b V", v, 8191);

    // Neighbour means rounded toward minus infinity
    g = '{ix: 0, iy: 0, it: 0, m: 65535, e: 1};
    lane_update(g, -1, -1, -1, 0, 1, 1, 0, 0, u, v);
    expect_int("lane c U", u, -1);
    expect_int("lane c V", v, 1);

    g = '{ix: 3, iy: 0, it: -1, m: 58254, e: 4};
    lane_update(g, 0, 0, 0, 0, 0, 0, 0, 0, u, v);
    expect_int("lane e U", u, 341);
    expect_int("lane e V", v, 0);

    g = '{ix: 511, iy: 0, it: 511, m: 32896, e: 18};
    lane_update(g, -8192, -8192, -8192, -8192, 0, 0, 0, 0, u, v);
    expect_int("lane f U", u, -1024);

    // Exact halves round up
    g = '{ix: 1, iy: 0, it: 0, m: 65535, e: 2};
    lane_update(g, -2, -2, -1, -1, 0, 0, 0, 0, u, v);
    expect_int("lane g U", u, 0);
    g = '{ix: 1, iy: 0, it: -1, m: 65535, e: 3};
    lane_update(g, 2, 2, 1, 1, 0, 0, 0, 0, u, v);
    expect_int("lane h U", u, 258);
  endtask

  task automatic check_seed();
    expect_int("seed even even", seed_pixel(0, 0, 100, 1, 2, 3), 200);
    expect_int("seed even even saturated", seed_pixel(62, 30, 5000, 0, 0, 0), 8191);
    expect_int("seed odd even", seed_pixel(1, 0, -3, -4, 9, 9), -7);
    expect_int("seed odd even saturated", seed_pixel(5, 2, -8000, -500, 0, 0), -8192);
    expect_int("seed even odd", seed_pixel(0, 1, 7, 9, -20, 0), -13);
    expect_int("seed odd odd negative", seed_pixel(1, 1, -1, -1, -1, 0), -1);
    expect_int("seed odd odd positive", seed_pixel(63, 31, 1, 1, 1, 0), 2);
    expect_int("seed odd odd saturated", seed_pixel(3, 5, 8191, 8191, 8191, 8191), 8191);

    expect_int("flow in 7FFF", flow_in_value(16'h7FFF), 8191);
    expect_int("flow in 8000", flow_in_value(16'h8000), -8192);
    expect_int("flow in E000", flow_in_value(16'hE000), -8192);
    expect_int("flow in 1FFF", flow_in_value(16'h1FFF), 8191);
    expect_int("flow in DFFF", flow_in_value(16'hDFFF), -8192);
    expect_int("flow in 2000", flow_in_value(16'h2000), 8191);
    expect_int("flow in FFFF", flow_in_value(16'hFFFF), -1);
  endtask

  task automatic check_warp_merge();
    expect_int("warp at sample", warp(100, 200, 300, 400, 0, 0), 100);
    expect_int("warp centre", warp(100, 200, 300, 400, 512, 512), 250);
    expect_int("warp half up", warp(0, 1, 0, 1, 512, 0), 1);
    expect_int("warp below half", warp(0, 1, 0, 1, 511, 0), 0);
    expect_int("warp full scale", warp(1023, 1023, 1023, 1023, 1023, 1023), 1023);
    expect_int("warp corner", warp(10, 20, 30, 40, 1, 1023), 30);

    expect_int("merge weight 16", merge_pixel(400, 100, 102, 1024, 3), 100);
    expect_int("merge weight 0", merge_pixel(400, 1000, 1000, 1024, 3), 1000);
    expect_int("merge weight 14", merge_pixel(400, 120, 120, 1024, 3), 103);
    expect_int("merge weight 6", merge_pixel(400, 109, 110, 1024, 0), 106);
    expect_int("merge shift 15", merge_pixel(1023, 0, 0, 4095, 15), 1023);
    expect_int("merge short ghost", merge_pixel(0, 1023, 1022, 256, 3), 1023);

    // U of -1.5 pixels gives fx 512, V of 700 gives fy 700
    expect_int("warp merge", warp_merge_pixel(100, 200, 300, 400, -1536, 700, 50, 60, 2048, 2), 55);
  endtask

  task automatic check_infill();
    fb_quad_t quad;

    quad = infill_quad(1'b0, 500, 300, 400, 0, 0, 350, 480, 420, 510, 0, 0);
    expect_int("infill even red", quad.top_left, 300);
    expect_int("infill even green top", quad.top_right, 405);
    expect_int("infill even green bottom", quad.bottom_left, 400);
    expect_int("infill even blue", quad.bottom_right, 370);

    quad = infill_quad(1'b1, 500, 300, 400, 280, 490, 0, 0, 0, 0, 320, 505);
    expect_int("infill odd red", quad.top_left, 290);
    expect_int("infill odd green top", quad.top_right, 300);
    expect_int("infill odd green bottom", quad.bottom_left, 307);
    expect_int("infill odd blue", quad.bottom_right, 400);

    quad = infill_quad(1'b0, 10, 900, 0, 0, 0, 0, 1000, 0, 1000, 0, 0);
    expect_int("infill even green clamped low", quad.top_right, 0);
    expect_int("infill even blue clamped low", quad.bottom_right, 0);

    quad = infill_quad(1'b1, 1000, 1023, 5, 1023, 0, 0, 0, 0, 0, 1023, 0);
    expect_int("infill odd red clamped high", quad.top_left, 1023);
    expect_int("infill odd green clamped high", quad.bottom_left, 1023);

    quad = infill_quad(1'b0, 500, 0, 501, 0, 0, 0, 0, 500, 502, 0, 0);
    expect_int("infill green mean floor", quad.top_right, 499);
  endtask

  // CONFIGURATION AND TILES
  task automatic check_tiles();
    fb_config_t cfg;
    fb_tile_t tiles [$];
    int covered [3];

    cfg = config_from_registers(32'h3E, 36052, 32'h003F3F3F, 256, 256, 3, 32'h021C03C0, 32'h010E01E0, 32'h008700F0);
    expect_int("config levels", cfg.levels, 3);
    expect_int("config merge", int'(cfg.merge), 1);
    expect_int("config seed mode", int'(cfg.seed_mode), 3);
    expect_int("config slot period", cfg.slot_period, 36052);
    expect_int("config iterations 2", cfg.iterations[2], 63);
    expect_int("config width 0", cfg.width[0], 960);
    expect_int("config height 2", cfg.height[2], 135);

    frame_tiles(cfg, tiles);
    expect_int("slots at 1080p", tiles.size(), 520);
    expect_int("tile 29 level", tiles[29].level, 2);
    expect_int("tile 29 c1x", tiles[29].c1x, 16);
    expect_int("tile 29 c1y", tiles[29].c1y, 15);
    expect_int("tile 29 merged", int'(tiles[29].merged), 0);
    expect_int("tile 129 level", tiles[129].level, 0);
    expect_int("tile 129 c0x", tiles[129].c0x, 0);
    expect_int("tile 129 c1x", tiles[129].c1x, 60);
    expect_int("tile 129 merged", int'(tiles[129].merged), 1);
    expect_int("tile 519 tx", tiles[519].tx, 16);
    expect_int("tile 519 ty", tiles[519].ty, 22);
    expect_int("tile 519 c0x", tiles[519].c0x, 4);
    expect_int("tile 519 c1x", tiles[519].c1x, 64);
    expect_int("tile 519 c1y", tiles[519].c1y, 12);

    foreach (tiles[n]) begin
      expect_int("slot index", tiles[n].k, n);
      covered[tiles[n].level] += core_width(tiles[n]) * core_height(tiles[n]);
    end
    expect_int("level 0 cores cover", covered[0], 960 * 540);
    expect_int("level 1 cores cover", covered[1], 480 * 270);
    expect_int("level 2 cores cover", covered[2], 240 * 135);

    expect_int("pyramid length", pyr_length(), 374);
    expect_int("seed length upsample", seed_length(cfg, tiles[200]), 289);
    expect_int("seed length copy", seed_length(cfg, tiles[0]), 1024);
    expect_int("merge length 56x24", merge_length(tiles[166]), 672);
    expect_int("mosaic length 56x24", mos_length(tiles[166]), 1084);
    expect_int("mosaic length 60x8", mos_length(tiles[519]), 742);
    expect_int("mosaic length 60x28", mos_length(tiles[145]), 1202);
    expect_int("flow out length 12x11", flow_out_length(tiles[29]), 66);
    expect_int("bayer length 60x8", bayer_length(tiles[519]), 240);

    cfg = config_from_registers(32'h01, 1000, 32'h00050A0F, 32'hFFFF_F123, 0, 32'h1F, 32'h002103C3, 32'h0, 32'h0);
    expect_int("levels 0 taken as 1", cfg.levels, 1);
    expect_int("no merge", int'(cfg.merge), 0);
    expect_int("width bits 1:0 dropped", cfg.width[0], 960);
    expect_int("height", cfg.height[0], 33);
    expect_int("iterations 1", cfg.iterations[1], 10);
    expect_int("ratio 12 bits", cfg.ratio, 'h123);
    expect_int("merge shift 4 bits", cfg.merge_shift, 15);
    frame_tiles(cfg, tiles);
    expect_int("one level slots", tiles.size(), 17 * 2);
    expect_int("short last row c1y", tiles[33].c1y, 9);
    expect_int("short last row core height", core_height(tiles[33]), 5);
  endtask

  // WHOLE TILES
  task automatic check_tile_flow();
    fb_config_t cfg;
    fb_tile_t tiles [$];
    fb_tile_t t;
    logic [127:0] pyr [$];
    logic [63:0] seed [$];
    logic [63:0] flow_out [$];
    logic [63:0] beat;

    cfg = config_from_registers(32'h3E, 36052, 32'h003F073F, 2048, 256, 3, 32'h021C03C0, 32'h010E01E0, 32'h008700F0);
    cfg.seed_mode = 3'b010;
    frame_tiles(cfg, tiles);

    // Copy seed, ramp image, 63 iterations
    t = find_tile(tiles, 0, 3, 2);
    lcg_state = 1;
    ramp_pyramid(pyr);
    seed.delete();
    for (int n = 0; n < 1024; n++)
      seed.push_back(flow_beat(1024));
    tile_flow(cfg, t, pyr, seed, flow_out);
    expect_int("ramp flow length", flow_out.size(), 672);
    expect_hex64("ramp flow first", flow_out[0], 64'h027603b002b3041c);
    expect_hex64("ramp flow last", flow_out[671], 64'h0374033102ee038e);
    expect_hex64("ramp flow fold", fold_flow(flow_out), 64'ha7c6031f70bed2c3);

    // No iteration passes the saturated seed through
    cfg.iterations[0] = 0;
    tile_flow(cfg, t, pyr, seed, flow_out);
    for (int n = 0; n < flow_out.size(); n++) begin
      beat = seed[(4 + n / 28) * 32 + 2 + n % 28];
      for (int f = 0; f < 4; f++)
        expect_int("copy seed passed", int'($signed(flow_out[n][16*f +: 16])), flow_in_value(beat[16*f +: 16]));
    end

    // Upsample seed, random image, 7 iterations
    cfg.ratio = 4095;
    cfg.alpha = 0;
    t = find_tile(tiles, 1, 8, 10);
    lcg_state = 2;
    pyr.delete();
    for (int n = 0; n < 374; n++)
      pyr.push_back(random_beat());
    seed.delete();
    for (int n = 0; n < 289; n++)
      seed.push_back(flow_beat(4096));
    tile_flow(cfg, t, pyr, seed, flow_out);
    expect_int("random flow length", flow_out.size(), 364);
    expect_hex64("random flow first", flow_out[0], 64'h033e0658fd29ef35);
    expect_hex64("random flow last", flow_out[363], 64'h0206f9effd8be84a);
    expect_hex64("random flow fold", fold_flow(flow_out), 64'h488beab9dd6540ef);
  endtask

  task automatic check_tile_bayer(input int tx, ty, ratio, merge_shift, seed_value,
                                  input int mos_beats, bayer_beats, input logic [127:0] first, last,
                                  input bit [63:0] want_fold);
    fb_config_t cfg;
    fb_tile_t tiles [$];
    fb_tile_t t;
    logic [63:0] merge [$];
    logic [127:0] mos [$];
    logic [127:0] bayer [$];
    string name;

    cfg = config_from_registers(32'h3E, 36052, 32'h003F3F3F, ratio, 256, merge_shift, 32'h021C03C0, 32'h010E01E0, 32'h008700F0);
    frame_tiles(cfg, tiles);
    t = find_tile(tiles, 0, tx, ty);
    name = $sformatf("bayer %0d %0d", tx, ty);
    lcg_state = seed_value;
    for (int n = 0; n < merge_length(t); n++)
      merge.push_back(flow_beat(2048));
    ramp_mosaic(t, mos);
    expect_int({name, " mosaic length"}, mos.size(), mos_beats);
    expect_int({name, " mosaic length function"}, mos_length(t), mos_beats);
    tile_bayer(cfg, t, merge, mos, bayer);
    expect_int({name, " length"}, bayer.size(), bayer_beats);
    expect_int({name, " length function"}, bayer_length(t), bayer_beats);
    expect_hex({name, " first"}, bayer[0], first);
    expect_hex({name, " last"}, bayer[bayer.size() - 1], last);
    expect_hex64({name, " fold"}, fold(64'hcbf29ce484222325, bayer, 4), want_fold);
  endtask

  // PACKET RULES
  function automatic fb_packet_t packet(input int index, kind, beats);
    fb_packet_t p;

    p.index = index;
    p.kind = kind;
    p.beats = beats;
    return p;
  endfunction

  task automatic expect_take(input string what, input fb_take_t take, input int offered, real_beats,
                             input bit stale, short_pkt, long_pkt, missing);
    expect_int({what, " offered"}, take.offered, offered);
    expect_int({what, " real beats"}, take.real_beats, real_beats);
    expect_int({what, " errors"}, int'({take.stale, take.short_pkt, take.long_pkt, take.missing}),
               int'({stale, short_pkt, long_pkt, missing}));
  endtask

  task automatic check_packet_order();
    fb_config_t cfg;
    fb_tile_t tiles [$];
    fb_packet_t expected [$];
    logic [63:0] flow_out [$];
    logic [63:0] merge [$];

    cfg = config_from_registers(32'h3E, 36052, 32'h003F3F3F, 256, 256, 3, 32'h021C03C0, 32'h010E01E0, 32'h008700F0);
    expected_packets(cfg, INPUT_PYRAMID, expected);
    expect_int("pyramid packets", expected.size(), 520);
    expect_int("pyramid last index", expected[519].index, 519);
    expected_packets(cfg, INPUT_MOSAIC, expected);
    expect_int("mosaic packets", expected.size(), 391);
    expect_int("mosaic first index", expected[0].index, 129);
    expect_int("mosaic first length", expected[0].beats, 1202);
    expected_packets(cfg, INPUT_FLOW, expected);
    expect_int("flow in packets", expected.size(), 911);
    expect_int("flow in seed 0 length", expected[0].beats, 1024);
    expect_int("flow in seed 130 index", expected[130].index, 130);
    expect_int("flow in seed 130 length", expected[130].beats, 289);
    expect_int("flow in first merge index", expected[131].index, 129);
    expect_int("flow in first merge kind", expected[131].kind, KIND_MERGE);
    expect_int("flow in first merge length", expected[131].beats, 840);
    expect_int("flow in last seed", expected[908].index, 519);
    expect_int("flow in merge 518", expected[909].index, 518);
    expect_int("flow in last merge index", expected[910].index, 519);
    expect_int("flow in last merge kind", expected[910].kind, KIND_MERGE);
    expect_int("flow in last merge length", expected[910].beats, 240);

    cfg.merge = 1'b0;
    expected_packets(cfg, INPUT_FLOW, expected);
    expect_int("flow in packets without merge", expected.size(), 520);
    expected_packets(cfg, INPUT_MOSAIC, expected);
    expect_int("mosaic packets without merge", expected.size(), 0);

    // Strips of 16, 16, 16 and 8 pixels in a 56x24 core, 28 beats a row
    frame_tiles(cfg, tiles);
    for (int n = 0; n < 672; n++)
      flow_out.push_back(64'(n));
    merge_packet(tiles[166], flow_out, merge);
    expect_int("merge packet length", merge.size(), 672);
    expect_int("merge packet strip 0 row 0", int'(merge[7]), 7);
    expect_int("merge packet strip 0 row 1", int'(merge[8]), 28);
    expect_int("merge packet strip 1", int'(merge[192]), 8);
    expect_int("merge packet strip 3", int'(merge[576]), 24);
    expect_int("merge packet strip 3 row 1", int'(merge[580]), 52);
    expect_int("merge packet end", int'(merge[671]), 671);
  endtask

  task automatic check_packets();
    fb_packet_t expected [$];
    fb_packet_t offered [$];
    fb_take_t takes [$];
    fb_input_state_t state;
    fb_config_t unloaded;
    int stale_count;

    // A next set without RUN, so that any other packet follows a last one on mosaic in
    unloaded = config_from_registers(32'h0000_000A, 32'd0, 32'd0, 32'd256, 32'd256, 32'd3, 32'h0010_0010,
                                     32'h0010_0010, 32'h0010_0010);
    for (int n = 0; n < 4; n++)
      expected.push_back(packet(n, 0, 10));

    // In order
    offered = expected;
    state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    resolve_packets(offered, expected, INPUT_PYRAMID, unloaded, state, takes, stale_count);
    expect_int("clean takes", takes.size(), 4);
    for (int n = 0; n < 4; n++)
      expect_take($sformatf("clean %0d", n), takes[n], n, 10, 0, 0, 0, 0);
    expect_int("clean stale", stale_count, 0);
    expect_int("clean consumed", state.consumed, 4);

    // Long, short, then a missing packet
    offered = '{packet(0, 0, 12), packet(1, 0, 7), packet(3, 0, 10)};
    resolve_packets(offered, expected, INPUT_PYRAMID, unloaded, state, takes, stale_count);
    expect_take("long", takes[0], 0, 10, 0, 0, 1, 0);
    expect_take("short", takes[1], 1, 7, 0, 1, 0, 0);
    expect_take("missing", takes[2], -1, 0, 0, 0, 0, 1);
    expect_take("after missing", takes[3], 2, 10, 0, 0, 0, 0);
    expect_int("length errors stale", stale_count, 0);

    // Stale index, wrong kind, duplicate, and the next frame's first packet
    offered = '{packet(5, 0, 3), packet(0, 1, 10), packet(0, 0, 10), packet(0, 0, 10),
                packet(1, 0, 10), packet(2, 0, 10), packet(9, 0, 1), packet(0, 0, 10)};
    resolve_packets(offered, expected, INPUT_PYRAMID, unloaded, state, takes, stale_count);
    expect_take("stale then taken", takes[0], 2, 10, 1, 0, 0, 0);
    expect_take("duplicate dropped", takes[1], 4, 10, 1, 0, 0, 0);
    expect_take("plain", takes[2], 5, 10, 0, 0, 0, 0);
    expect_take("last missing", takes[3], -1, 0, 1, 0, 0, 1);
    expect_int("stale count", stale_count, 4);
    expect_int("pyramid never unfollowed", state.unfollowed, 0);

    // Offers run out
    offered = '{packet(0, 0, 10)};
    resolve_packets(offered, expected, INPUT_PYRAMID, unloaded, state, takes, stale_count);
    expect_take("only", takes[0], 0, 10, 0, 0, 0, 0);
    expect_take("waiting", takes[1], -2, 0, 0, 0, 0, 0);
    expect_take("still waiting", takes[3], -2, 0, 0, 0, 0, 0);
    expect_int("pyramid never awaits an offer", state.awaits_offer, 0);

    // Flow in with seed and merge packets
    expected = '{packet(0, KIND_SEED, 1024), packet(1, KIND_SEED, 1024), packet(0, KIND_MERGE, 336),
                 packet(2, KIND_SEED, 1024), packet(1, KIND_MERGE, 336)};
    offered = '{packet(0, KIND_SEED, 1024), packet(1, KIND_SEED, 1024), packet(1, KIND_MERGE, 336),
                packet(2, KIND_SEED, 1024), packet(1, KIND_MERGE, 300)};
    resolve_packets(offered, expected, INPUT_FLOW, unloaded, state, takes, stale_count);
    expect_take("flow in seed 1", takes[1], 1, 1024, 0, 0, 0, 0);
    expect_take("flow in merge 0", takes[2], -1, 0, 1, 0, 0, 1);
    expect_take("flow in seed 2", takes[3], 3, 1024, 0, 0, 0, 0);
    expect_take("flow in merge 1", takes[4], 4, 300, 0, 1, 0, 0);
    expect_int("flow in stale", stale_count, 1);

    // Mosaic in: any other packet follows the last one, which the pyramid input would drop
    expected = '{packet(3, 0, 10), packet(4, 0, 10)};
    offered = '{packet(3, 0, 10), packet(1, 0, 10), packet(4, 0, 10)};
    state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("mosaic first", takes[0], 0, 10, 0, 0, 0, 0);
    expect_take("mosaic last followed", takes[1], -1, 0, 0, 0, 0, 1);
    expect_int("mosaic followed stale", stale_count, 0);
    expect_int("mosaic followed consumed", state.consumed, 1);
    expect_int("mosaic followed unfollowed", state.unfollowed, 1);
    expect_int("mosaic followed awaits", state.awaits_offer, 0);
    resolve_packets(offered, expected, INPUT_PYRAMID, unloaded, state, takes, stale_count);
    expect_take("pyramid last", takes[1], 2, 10, 1, 0, 0, 0);

    // The next frame judges what was left with no follower: the packet that waited is stale, and
    // so is the next frame's own second tile, until the first is taken
    expected = '{packet(1, 0, 10), packet(2, 0, 10)};
    offered = '{packet(1, 0, 10), packet(4, 0, 10), packet(2, 0, 10), packet(1, 0, 10), packet(2, 0, 10)};
    state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("mosaic fresh start", takes[0], 0, 10, 0, 0, 0, 0);
    state.unfollowed = 1'b1;
    offered = '{packet(4, 0, 10), packet(2, 0, 10), packet(1, 0, 10), packet(2, 0, 10)};
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("waiting packet stale", takes[0], 2, 10, 1, 0, 0, 0);
    expect_take("taken after the stale ones", takes[1], 3, 10, 0, 0, 0, 0);
    expect_int("unfollowed stale", stale_count, 2);
    expect_int("unfollowed cleared", state.unfollowed, 0);
    state.unfollowed = 1'b1;
    offered = '{packet(1, 0, 10), packet(2, 0, 10)};
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("waiting packet taken", takes[0], 0, 10, 0, 0, 0, 0);
    expect_take("then the last", takes[1], 1, 10, 0, 0, 0, 0);
    expect_int("taken stale", stale_count, 0);

    // A last mosaic packet with no offer left is missing once a later frame offers anything
    offered = '{packet(1, 0, 10)};
    state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("mosaic last without offer", takes[1], -1, 0, 0, 0, 0, 1);
    expect_int("mosaic awaits", state.awaits_offer, 1);
    expect_int("mosaic awaits unfollowed", state.unfollowed, 1);
    offered.delete();
    resolve_packets(offered, expected, INPUT_MOSAIC, unloaded, state, takes, stale_count);
    expect_take("unfollowed waits", takes[1], -2, 0, 0, 0, 0, 0);
    expect_int("unfollowed does not await", state.awaits_offer, 0);
  endtask

  initial begin
    check_normalize_and_gradient();
    check_lane_update();
    check_seed();
    check_warp_merge();
    check_infill();
    check_tiles();
    check_tile_flow();
    check_tile_bayer(3, 2, 1024, 3, 3, 1084, 672,
                     128'h0177022203a6021c02d6011f03390113, 128'h013a01d8013702560392017f037e0332, 64'h564b49708589be0d);
    check_tile_bayer(16, 0, 4095, 1, 4, 1202, 840,
                     128'h03a603f0039703e9015d03510174034a, 128'h00410330003a038903d9018703d10309, 64'h0ee5ef6298cf99be);
    check_tile_bayer(0, 22, 2048, 0, 5, 742, 240,
                     128'h019f03d6019303e10017019c01210193, 128'h024f012d024d022302f6024902f40105, 64'hc11eb7a08c6f2a61);
    check_packet_order();
    check_packets();

    if (failures != 0)
      $error("fb_model_check: %0d of %0d checks failed", failures, checks);
    else
      $display("fb_model_check: all %0d checks passed", checks);
    $finish;
  end

endmodule
