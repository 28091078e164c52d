package fb_bench_pkg;
  import fb_model_pkg::*;

  // OUTCOME
  bit failed = 1'b0;

  function automatic void bench_fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_SLOT_PERIOD = 8'h04;
  localparam logic [7:0] ADDR_ITERATIONS  = 8'h08;
  localparam logic [7:0] ADDR_RATIO       = 8'h0C;
  localparam logic [7:0] ADDR_ALPHA       = 8'h10;
  localparam logic [7:0] ADDR_MERGE_SHIFT = 8'h14;
  localparam logic [7:0] ADDR_LEVEL0_SIZE = 8'h18;
  localparam logic [7:0] ADDR_LEVEL1_SIZE = 8'h1C;
  localparam logic [7:0] ADDR_LEVEL2_SIZE = 8'h20;
  localparam logic [7:0] ADDR_STATUS      = 8'h30;
  localparam logic [7:0] ADDR_ERROR       = 8'h34;

  // ERROR bit 4s + e
  localparam int INPUT_PYR = 0;
  localparam int INPUT_MOS = 1;
  localparam int INPUT_SEED = 2;
  localparam int INPUT_MERGE = 3;
  localparam int ERROR_STALE = 0;
  localparam int ERROR_SHORT = 1;
  localparam int ERROR_LONG = 2;
  localparam int ERROR_MISSING = 3;

  // REGISTER SETTINGS OF ONE FRAME
  typedef struct {
    logic [31:0] ctrl;
    logic [31:0] slot_period;
    logic [31:0] iterations;
    logic [31:0] ratio;
    logic [31:0] alpha;
    logic [31:0] merge_shift;
    logic [31:0] size [3];
  } fb_settings_t;

  function automatic logic [31:0] size_word(input int width, input int height);
    return {5'd0, height[10:0], 5'd0, width[10:0]};
  endfunction

  function automatic fb_settings_t make_settings(input int levels, input bit merge, input int seed_mode,
                                                 input int period, input int iterations0, iterations1, iterations2,
                                                 input int width0, height0, width1, height1, width2, height2);
    fb_settings_t s;

    s.ctrl = {25'd0, seed_mode[2:0], merge, levels[1:0], 1'b1};
    s.slot_period = period;
    s.iterations = {8'd0, iterations2[7:0], iterations1[7:0], iterations0[7:0]};
    s.ratio = 1024;
    s.alpha = 64;
    s.merge_shift = 3;
    s.size[0] = size_word(width0, height0);
    s.size[1] = size_word(width1, height1);
    s.size[2] = size_word(width2, height2);
    return s;
  endfunction

  function automatic fb_config_t settings_config(input fb_settings_t s);
    return config_from_registers(s.ctrl, s.slot_period, s.iterations, s.ratio, s.alpha, s.merge_shift,
                                 s.size[0], s.size[1], s.size[2]);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that both simulators see the same stimulus for a seed.
  class fb_random;
    int unsigned state;

    function new(input int unsigned seed);
      state = seed * 32'd2654435761 ^ 32'h6A09E667;
      if (state == 0)
        state = 32'd1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(input int low, input int high);
      int unsigned span;

      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(input int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c, input int unsigned d);
    int unsigned h;

    h = 32'h811C9DC5;
    h = (h ^ a) * 32'h01000193;
    h = (h ^ b) * 32'h01000193;
    h = (h ^ c) * 32'h01000193;
    h = (h ^ d) * 32'h01000193;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  // SCENE
  // Smooth value noise for the short exposure, and the long exposure as the same
  // texture moved by a few pixels and four times brighter, with a ghost block that
  // does not match.
  localparam int STYLE_SCENE = 0;
  localparam int STYLE_NOISE = 1;
  localparam int STYLE_EXTREME = 2;
  localparam int STYLE_STRIPES = 3;
  localparam int STYLE_SINES = 4;

  localparam int SEED_DERIVED = 0;
  localparam int SEED_RANDOM = 1;
  localparam int SEED_EXTREME = 2;

  function automatic int clamp_int(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int texture(input int scene, input int plane, input int x, input int y);
    int gx, gy, fx, fy;
    int c00, c10, c01, c11;

    gx = x >>> 3;
    gy = y >>> 3;
    fx = x & 7;
    fy = y & 7;
    c00 = int'(mix(scene, plane, gx, gy) % 224);
    c10 = int'(mix(scene, plane, gx + 1, gy) % 224);
    c01 = int'(mix(scene, plane, gx, gy + 1) % 224);
    c11 = int'(mix(scene, plane, gx + 1, gy + 1) % 224);
    return 16 + (c00 * (8 - fx) * (8 - fy) + c10 * fx * (8 - fy) + c01 * (8 - fx) * fy + c11 * fx * fy) / 64;
  endfunction

  // Stripes are two columns at 0 and two at 1000 in both exposures. With
  // RATIO 4095 every pixel off the frame edge then has Ix of 500 or -500, Iy
  // of 0 and It of 0.
  function automatic int stripe(input int x);
    return ((x & 2) != 0) ? 1000 : 0;
  endfunction

  // Texture of two sinusoids, 290 +- 160. The long exposure is twice the texture and the short one
  // is the texture moved right and down.
  localparam real SINES_MOTION_X = 0.47;
  localparam real SINES_MOTION_Y = 0.35;
  localparam real TWO_PI = 6.283185307179586;

  function automatic real sines(input real x, input real y);
    return 290.0 + 80.0 * $sin(TWO_PI * (x / 29.0 + y / 47.0)) + 80.0 * $sin(TWO_PI * (x / 53.0 - y / 23.0) + 1.0);
  endfunction

  // Level L is the box average of 2^L x 2^L pixels of level 0
  function automatic int sines_w(input bit long_exposure, input int level, input int x, input int y);
    int size;
    int sum;
    real fine_x;
    real fine_y;

    size = 1 << level;
    sum = 0;
    for (int dy = 0; dy < size; dy++) begin
      for (int dx = 0; dx < size; dx++) begin
        fine_x = $itor(size * x + dx);
        fine_y = $itor(size * y + dy);
        if (long_exposure)
          sum += clamp_int($rtoi(2.0 * sines(fine_x, fine_y) + 0.5), 0, 1023);
        else
          sum += clamp_int($rtoi(sines(fine_x - SINES_MOTION_X, fine_y - SINES_MOTION_Y) + 0.5), 0, 1023);
      end
    end
    return (sum + size * size / 2) / (size * size);
  endfunction

  function automatic int short_w(input int style, input int scene, input int level, input int x, input int y);
    int h;

    h = int'(mix(scene, 100 + level, x, y));
    case (style)
      STYLE_NOISE: return h & 1023;
      STYLE_STRIPES: return stripe(x);
      STYLE_SINES: return sines_w(1'b0, level, x, y);
      STYLE_EXTREME: return ((h & 3) == 0) ? (h >> 2) & 1023 : ((h & 4) != 0) ? 1023 : 0;
      default: return clamp_int(texture(scene, level, x, y) + (h & 7) - 4, 0, 1023);
    endcase
  endfunction

  function automatic int long_w(input int style, input int scene, input int level, input int x, input int y);
    int h;
    int shift;

    h = int'(mix(scene, 200 + level, x, y));
    case (style)
      STYLE_NOISE: return h & 1023;
      STYLE_STRIPES: return stripe(x);
      STYLE_SINES: return sines_w(1'b1, level, x, y);
      STYLE_EXTREME: return ((h & 3) == 0) ? (h >> 2) & 1023 : ((h & 8) != 0) ? 1023 : 0;
      default: begin
        shift = 3 >> level;
        if (x >= 20 && x < 36 && y >= 6 && y < 18)
          return clamp_int(4 * texture(scene, 7, x, y) + (h & 15), 0, 1023);
        return clamp_int(4 * texture(scene, level, x - shift - 1, y + shift) + (h & 15) - 8, 0, 1023);
      end
    endcase
  endfunction

  // Colour sample of a mosaic quad, channel 0 top right, 1 bottom left
  function automatic int colour(input int style, input int scene, input int channel, input int x, input int y);
    int h;

    h = int'(mix(scene, 300 + channel, x, y));
    case (style)
      STYLE_NOISE: return h & 1023;
      STYLE_EXTREME: return ((h & 1) != 0) ? 1023 : 0;
      default: return clamp_int(texture(scene, 10 + channel, x, y) * 3 + (h & 31), 0, 1023);
    endcase
  endfunction

  // FLOW IMAGE OF ONE LEVEL
  class fb_flow_image;
    int width;
    int height;
    int u [];
    int v [];

    function new(input int w, input int h);
      width = w;
      height = h;
      u = new[w * h];
      v = new[w * h];
      foreach (u[n]) begin
        u[n] = 0;
        v[n] = 0;
      end
    endfunction

    function int position(input int x, input int y);
      return clamp_int(y, 0, height - 1) * width + clamp_int(x, 0, width - 1);
    endfunction
  endclass

  // PACKETS
  localparam int CONTENT_PYR = 0;
  localparam int CONTENT_SEED = 1;
  localparam int CONTENT_MERGE = 2;
  localparam int CONTENT_MOS = 3;
  localparam int CONTENT_JUNK = 4;
  localparam int CONTENT_RAW = 5;

  class fb_offer;
    int index;
    int kind;
    int beats;
    int content;
    int tile;
    logic [127:0] data [$];
    bit ready;
    bit pushed;                   // already queued at the DMA

    function new(input int index_value, input int kind_value, input int beats_value, input int content_value, input int tile_value);
      index = index_value;
      kind = kind_value;
      beats = beats_value;
      content = content_value;
      tile = tile_value;
      ready = 1'b0;
      pushed = 1'b0;
    endfunction
  endclass

  class fb_tile_data;
    logic [127:0] pyr [$];
    logic [63:0] seed [$];
    logic [127:0] mos [$];
    logic [63:0] flow [$];
    logic [63:0] merge [$];
    logic [127:0] bayer [$];
    bit seed_done;
  endclass

  // Expected beat on an output
  typedef struct {
    logic [127:0] data;
    bit last;
    int user;
    int frame;
    int beat;
    bit frame_end;
  } fb_expected_t;

  // Beat waiting in a DMA source
  typedef struct {
    logic [127:0] data;
    bit last;
    int user;
    bit dest;
    int offer;
    bit first;
  } fb_source_beat_t;

  function automatic fb_packet_t packet(input int index, input int kind, input int beats);
    fb_packet_t p;

    p.index = index;
    p.kind = kind;
    p.beats = beats;
    return p;
  endfunction

  // PACKETS OF ONE INPUT, AS OFFERED AND AS THE BLOCK RESOLVES THEM
  class fb_stream;
    int input_index;              // INPUT_PYR, INPUT_MOS, or INPUT_SEED for flow in
    fb_offer offers [$];
    fb_packet_t expected [$];
    fb_take_t takes [$];
    logic [15:0] errors_required;
    logic [15:0] errors_allowed;
    logic [15:0] errors_any [$];
    fb_input_state_t state;       // as the frame before left it, then as this one leaves it
    fb_packet_t last_follower;    // packet that follows the last one, on mosaic in
    bit last_any;                 // any other packet follows the last one, on mosaic in

    function new(input int index);
      input_index = index;
      state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    endfunction

    function void add(input int index, input int kind, input int beats, input int content, input int tile);
      fb_offer offer;

      offer = new(index, kind, beats, content, tile);
      offers.push_back(offer);
      expected.push_back(packet(index, kind, beats));
    endfunction

    // Position of the intended offer with this index and kind
    function int find(input int index, input int kind);
      foreach (offers[n])
        if (offers[n].index == index && offers[n].kind == kind && offers[n].content != CONTENT_RAW && offers[n].content != CONTENT_JUNK)
          return n;
      bench_fail($sformatf("bench: no offer of slot %0d kind %0d on input %0d", index, kind, input_index));
      return -1;
    endfunction

    function void resolve(input int frame, input fb_config_t next_cfg);
      fb_packet_t offered [$];
      fb_take_t result [$];
      int stale_count;

      foreach (offers[n])
        offered.push_back(packet(offers[n].index, offers[n].kind, offers[n].beats));
      last_any = !(next_cfg.run && next_cfg.merge);
      last_follower = packet(first_level0_slot(next_cfg), KIND_SEED, 0);
      resolve_packets(offered, expected, model_input(), next_cfg, state, result, stale_count);
      takes = result;
      foreach (takes[e])
        if (takes[e].offered == -2)
          bench_fail($sformatf("bench: frame %0d leaves packet %0d of input %0d without an offer", frame, e, input_index));
      count_errors();
    endfunction

    function int model_input();
      case (input_index)
        INPUT_PYR: return INPUT_PYRAMID;
        INPUT_MOS: return INPUT_MOSAIC;
        default: return INPUT_FLOW;
      endcase
    endfunction

    function bit passed_over(input int n, input int e);
      fb_packet_t follower;

      // The caller's bound may be evaluated together with this call, so n can lie past the end
      if (n >= offers.size())
        return 1'b0;
      if (takes[e].offered >= 0)
        return n < takes[e].offered;
      follower = expected[(e + 1 < expected.size()) ? e + 1 : 0];
      if (input_index == INPUT_MOS && e == expected.size() - 1) begin
        if (last_any)
          return 1'b0;
        follower = last_follower;
      end
      return !(offers[n].index == follower.index && offers[n].kind == follower.kind);
    endfunction

    // Walk the offers as the block does and note the error bits of each expected packet
    function void count_errors();
      int next;
      int channel;
      int stale;
      logic [15:0] group;

      errors_required = '0;
      errors_allowed = '0;
      errors_any.delete();
      next = 0;
      foreach (expected[e]) begin
        channel = (input_index == INPUT_SEED && expected[e].kind == KIND_MERGE) ? INPUT_MERGE : input_index;
        stale = 0;
        while (next < offers.size() && passed_over(next, e)) begin
          if (input_index == INPUT_SEED && offers[next].kind != expected[e].kind) begin
            // The interface leaves open whether a stale packet on flow in counts
            // against the kind that was expected or the kind that it carries.
            group = '0;
            group[4 * INPUT_SEED + ERROR_STALE] = 1'b1;
            group[4 * INPUT_MERGE + ERROR_STALE] = 1'b1;
            errors_allowed |= group;
            errors_any.push_back(group);
          end else begin
            errors_required[4 * channel + ERROR_STALE] = 1'b1;
          end
          stale++;
          next++;
        end
        if ((stale > 0) != takes[e].stale)
          bench_fail($sformatf("bench: stale count of packet %0d on input %0d disagrees with the model", e, input_index));
        if (takes[e].offered >= 0)
          next = takes[e].offered + 1;
        if (takes[e].short_pkt)
          errors_required[4 * channel + ERROR_SHORT] = 1'b1;
        if (takes[e].long_pkt)
          errors_required[4 * channel + ERROR_LONG] = 1'b1;
        if (takes[e].missing)
          errors_required[4 * channel + ERROR_MISSING] = 1'b1;
      end
      errors_allowed |= errors_required;
    endfunction
  endclass

  // ONE FRAME: TILES, PACKETS AS OFFERED, AND EXPECTED OUTPUT
  class fb_frame;
    int number;
    fb_settings_t settings;
    fb_config_t cfg;
    fb_settings_t next_settings;  // registers that the core loads as this frame's frame end begins
    bit judged_by_next;           // the last mosaic packet's verdict rests on next_settings
    bit next_checked;
    fb_tile_t tiles [$];
    int style;
    int seed_style;
    int scene;
    fb_random random;
    fb_flow_image previous [3];
    fb_flow_image current [3];
    fb_stream pyr;
    fb_stream flow;
    fb_stream mos;
    fb_tile_data data [$];
    fb_offer own_mos [int];       // each merged tile's own mosaic packet
    int seed_take [int];          // take of each tile's seed, merge and mosaic packets
    int merge_take [int];
    int mos_take [int];
    logic [15:0] errors_required;
    logic [15:0] errors_allowed;
    logic [15:0] errors_any [$];
    int first_pyr_offer;
    longint started;
    longint done;
    int flow_beats;
    int bayer_beats;

    function new(input int frame_number, input fb_settings_t frame_settings, input int pixel_style, input int seeds,
                 input int scene_seed, input fb_flow_image earlier [3]);
      fb_tile_data tile_data;

      number = frame_number;
      settings = frame_settings;
      cfg = settings_config(settings);

      // Unless a run declares another set, the next frame repeats this one with RUN set. Where the
      // verdict on the last mosaic packet rests on it, the bench checks it against the registers
      // and the next frame.
      next_settings = frame_settings;
      next_settings.ctrl[0] = 1'b1;
      judged_by_next = 1'b0;
      next_checked = 1'b0;
      style = pixel_style;
      seed_style = seeds;
      scene = scene_seed;
      random = new(scene_seed * 7 + 11);
      first_pyr_offer = -1;
      started = -1;
      done = -1;
      for (int level = 0; level < 3; level++) begin
        previous[level] = earlier[level];
        current[level] = new(cfg.width[level], cfg.height[level]);
      end
      frame_tiles(cfg, tiles);
      pyr = new(INPUT_PYR);
      flow = new(INPUT_SEED);
      mos = new(INPUT_MOS);

      // Packets in their intended order
      foreach (tiles[k]) begin
        tile_data = new();
        data.push_back(tile_data);
        pyr.add(k, 0, pyr_length(), CONTENT_PYR, k);
        flow.add(k, KIND_SEED, seed_length(cfg, tiles[k]), CONTENT_SEED, k);
        if (k > 0 && tiles[k-1].merged)
          flow.add(k - 1, KIND_MERGE, merge_length(tiles[k-1]), CONTENT_MERGE, k - 1);
        if (tiles[k].merged) begin
          mos.add(k, 0, mos_length(tiles[k]), CONTENT_MOS, k);
          own_mos[k] = mos.offers[mos.offers.size()-1];
        end
      end
      if (tiles[tiles.size()-1].merged)
        flow.add(tiles.size() - 1, KIND_MERGE, merge_length(tiles[tiles.size()-1]), CONTENT_MERGE, tiles.size() - 1);
    endfunction

    // First merged tile that the model merges with another packet than its own, or -1
    function int foreign_mosaic();
      int taken;

      foreach (tiles[k]) begin
        if (!tiles[k].merged)
          continue;
        taken = mos.takes[mos_take[k]].offered;
        if (taken < 0 || mos.offers[taken] != own_mos[k])
          return k;
      end
      return -1;
    endfunction

    function int last_merged();
      for (int k = tiles.size() - 1; k >= 0; k--)
        if (tiles[k].merged)
          return k;
      return -1;
    endfunction

    // PIXEL CONTENT
    function void make_pyr(input int k);
      fb_tile_t t;
      logic [127:0] beat;
      int x, y;

      t = tiles[k];
      data[k].pyr.delete();
      for (int q = 0; q < HALO_HEIGHT; q++) begin
        for (int b = 0; b < PYR_BEATS_PER_ROW; b++) begin
          beat = random.wide();
          for (int n = 0; n < 6; n++) begin
            x = clamp_int(STEP_X * t.tx + 6 * b + n - 1, 0, cfg.width[t.level] - 1);
            y = clamp_int(STEP_Y * t.ty + q - 1, 0, cfg.height[t.level] - 1);
            beat[20*n +: 10] = long_w(style, scene, t.level, x, y);
            beat[20*n + 10 +: 10] = short_w(style, scene, t.level, x, y);
          end
          data[k].pyr.push_back(beat);
        end
      end
    endfunction

    // The W samples of a mosaic quad scatter around the short W, except for the sines, whose
    // residual is judged against the short W itself
    function int w_noise(input int plane, input int x, input int y);
      if (style == STYLE_SINES)
        return 0;
      return int'(mix(scene, plane, x, y) & 7);
    endfunction

    function void make_mos(input int k);
      fb_tile_t t;
      logic [127:0] beat;
      int x, y;
      int x0, sw;
      int column;

      t = tiles[k];
      data[k].mos.delete();

      // Long-W window
      for (int row = 0; row < WINDOW_HEIGHT; row++) begin
        for (int b = 0; b < WINDOW_BEATS_PER_ROW; b++) begin
          beat = random.wide();
          for (int n = 0; n < 12; n++) begin
            x = clamp_int(STEP_X * t.tx + 12 * b + n - WINDOW_OFFSET, 0, cfg.width[0] - 1);
            y = clamp_int(STEP_Y * t.ty + row - WINDOW_OFFSET, 0, cfg.height[0] - 1);
            beat[10*n +: 10] = long_w(style, scene, 0, x, y);
          end
          data[k].mos.push_back(beat);
        end
      end

      // Quads strip by strip, the unused quads of a row's last beat left random
      for (int strip = 0; strip < strip_count(t); strip++) begin
        x0 = strip_start(t, strip);
        sw = strip_width(t, strip);
        for (int j = t.c0y - 1; j <= t.c1y; j++) begin
          for (int b = 0; b < quad_beats_per_row(sw); b++) begin
            beat = random.wide();
            for (int n = 0; n < 3; n++) begin
              column = x0 - 1 + 3 * b + n;
              if (column <= x0 + sw) begin
                x = clamp_int(STEP_X * t.tx + column, 0, cfg.width[0] - 1);
                y = clamp_int(STEP_Y * t.ty + j, 0, cfg.height[0] - 1);
                beat[40*n +: 10] = clamp_int(short_w(style, scene, 0, x, y) + w_noise(400, x, y), 0, 1023);
                beat[40*n + 10 +: 10] = colour(style, scene, 0, x, y);
                beat[40*n + 20 +: 10] = colour(style, scene, 1, x, y);
                beat[40*n + 30 +: 10] = clamp_int(short_w(style, scene, 0, x, y) - w_noise(500, x, y), 0, 1023);
              end
            end
            data[k].mos.push_back(beat);
          end
        end
      end
    endfunction

    function logic [15:0] seed_value(input fb_flow_image image, input bit use_u, input int x, input int y);
      int value;

      case (seed_style)
        SEED_RANDOM: value = random.range(-3000, 3000);
        SEED_EXTREME: begin
          case (random.range(0, 7))
            0: value = -32768;
            1: value = 32767;
            2: value = -8193;
            3: value = 8192;
            4: value = -8192;
            5: value = 8191;
            6: value = 0;
            default: value = random.range(-32768, 32767);
          endcase
        end
        default: begin
          if (image == null)
            value = 0;
          else
            value = use_u ? image.u[image.position(x, y)] : image.v[image.position(x, y)];
        end
      endcase
      return value[15:0];
    endfunction

    function void make_seed(input int k);
      fb_tile_t t;
      fb_flow_image source;
      logic [127:0] wide;
      logic [63:0] beat;
      int x, y;

      t = tiles[k];
      data[k].seed.delete();
      if (cfg.seed_mode[t.level]) begin
        // Coarse samples from the next coarser level of this frame, the
        // ignored second pixel of each row's last beat left random
        source = (t.level + 1 < cfg.levels) ? current[t.level + 1] : null;
        for (int b = 0; b < COARSE_HEIGHT; b++) begin
          for (int column = 0; column < SEED_COARSE_BEATS_PER_ROW; column++) begin
            wide = random.wide();
            beat = wide[63:0];
            for (int n = 0; n < 2; n++) begin
              if (2 * column + n < COARSE_WIDTH) begin
                x = (STEP_X * t.tx) / 2 + 2 * column + n;
                y = (STEP_Y * t.ty) / 2 + b;
                beat[32*n +: 16] = seed_value(source, 1'b1, x, y);
                beat[32*n + 16 +: 16] = seed_value(source, 1'b0, x, y);
              end
            end
            data[k].seed.push_back(beat);
          end
        end
      end else begin
        // Previous frame's flow at the same level
        source = previous[t.level];
        if (source != null && (source.width != cfg.width[t.level] || source.height != cfg.height[t.level]))
          source = null;
        for (int j = 0; j < TILE_HEIGHT; j++) begin
          for (int column = 0; column < TILE_WIDTH / 2; column++) begin
            for (int n = 0; n < 2; n++) begin
              x = STEP_X * t.tx + 2 * column + n;
              y = STEP_Y * t.ty + j;
              beat[32*n +: 16] = seed_value(source, 1'b1, x, y);
              beat[32*n + 16 +: 16] = seed_value(source, 1'b0, x, y);
            end
            data[k].seed.push_back(beat);
          end
        end
      end
      data[k].seed_done = 1'b1;
    endfunction

    // Merge packet: the tile's flow-out beats regrouped into strips
    function void make_merge(input int k);
      fb_tile_t t;
      int per_row;

      t = tiles[k];
      per_row = (t.c1x - t.c0x) / 2;
      data[k].merge.delete();
      for (int strip = 0; strip < strip_count(t); strip++)
        for (int row = 0; row < t.c1y - t.c0y; row++)
          for (int b = 0; b < strip_width(t, strip) / 2; b++)
            data[k].merge.push_back(data[k].flow[row * per_row + (strip_start(t, strip) - t.c0x) / 2 + b]);
    endfunction

    // Beats of an offer: its content cut or padded with random beats to its length
    function void fill(fb_offer offer);
      logic [127:0] natural [$];

      if (offer.ready)
        return;
      case (offer.content)
        CONTENT_PYR: natural = data[offer.tile].pyr;
        CONTENT_MOS: natural = data[offer.tile].mos;
        CONTENT_SEED: begin
          if (!data[offer.tile].seed_done)
            bench_fail($sformatf("bench: seed of slot %0d used before it was made", offer.tile));
          foreach (data[offer.tile].seed[n])
            natural.push_back({64'd0, data[offer.tile].seed[n]});
        end
        CONTENT_MERGE:
          foreach (data[offer.tile].merge[n])
            natural.push_back({64'd0, data[offer.tile].merge[n]});
        default: ;
      endcase
      offer.data.delete();
      for (int n = 0; n < offer.beats; n++)
        offer.data.push_back((n < natural.size()) ? natural[n] : random.wide());
      offer.ready = 1'b1;
    endfunction

    // Beats that the block takes for one expected packet, real ones only
    function void taken(input fb_stream stream, input int e, ref logic [127:0] beats [$]);
      fb_offer offer;

      beats.delete();
      if (stream.takes[e].offered < 0)
        return;
      offer = stream.offers[stream.takes[e].offered];
      fill(offer);
      for (int n = 0; n < stream.takes[e].real_beats; n++)
        beats.push_back(offer.data[n]);
    endfunction

    function void finish();
      logic [127:0] wide [$];
      logic [127:0] pyr_beats [$];
      logic [127:0] mos_beats [$];
      logic [63:0] narrow [$];
      logic [63:0] flow_result [$];
      logic [127:0] bayer_result [$];
      fb_tile_t t;
      fb_flow_image image;
      int position;
      int at;

      pyr.resolve(number, cfg);
      flow.resolve(number, cfg);
      mos.resolve(number, settings_config(next_settings));
      judged_by_next = mos.state.judged_by_next;
      errors_required = pyr.errors_required | flow.errors_required | mos.errors_required;
      errors_allowed = pyr.errors_allowed | flow.errors_allowed | mos.errors_allowed;
      errors_any = flow.errors_any;
      foreach (flow.expected[e])
        if (flow.expected[e].kind == KIND_SEED)
          seed_take[flow.expected[e].index] = e;
        else
          merge_take[flow.expected[e].index] = e;
      foreach (mos.expected[e])
        mos_take[mos.expected[e].index] = e;

      foreach (tiles[k]) begin
        make_pyr(k);
        if (tiles[k].merged)
          make_mos(k);
      end

      // Flow, coarse levels first, so that upsampled seeds can use them
      flow_beats = 0;
      foreach (tiles[k]) begin
        t = tiles[k];
        make_seed(k);
        taken(pyr, k, pyr_beats);
        taken(flow, seed_take[k], wide);
        narrow.delete();
        foreach (wide[n])
          narrow.push_back(wide[n][63:0]);
        tile_flow(cfg, t, pyr_beats, narrow, flow_result);
        data[k].flow = flow_result;
        flow_beats += flow_result.size();

        // Written through a handle of its own, because Verilator 5.046 loses a write to an element
        // of a member array reached through a fixed array of handles, which left every derived
        // seed at zero
        image = current[t.level];
        position = 0;
        for (int j = t.c0y; j < t.c1y; j++) begin
          for (int i = t.c0x; i < t.c1x; i += 2) begin
            for (int n = 0; n < 2; n++) begin
              at = image.position(STEP_X * t.tx + i + n, STEP_Y * t.ty + j);
              image.u[at] = int'($signed(flow_result[position][32*n +: 16]));
              image.v[at] = int'($signed(flow_result[position][32*n + 16 +: 16]));
            end
            position++;
          end
        end
        if (t.merged)
          make_merge(k);
      end

      // Bayer of merged tiles
      bayer_beats = 0;
      foreach (tiles[k]) begin
        if (!tiles[k].merged)
          continue;
        taken(flow, merge_take[k], wide);
        narrow.delete();
        foreach (wide[n])
          narrow.push_back(wide[n][63:0]);
        taken(mos, mos_take[k], mos_beats);
        tile_bayer(cfg, tiles[k], narrow, mos_beats, bayer_result);
        data[k].bayer = bayer_result;
        bayer_beats += bayer_result.size();
      end

      foreach (pyr.offers[n])
        fill(pyr.offers[n]);
      foreach (flow.offers[n])
        fill(flow.offers[n]);
      foreach (mos.offers[n])
        fill(mos.offers[n]);
    endfunction
  endclass

endpackage
