// Bit-exact reference model of the flow, merge and infill datapath.
package fb_model_pkg;

  // GEOMETRY
  localparam int TILE_WIDTH = 64;
  localparam int TILE_HEIGHT = 32;
  localparam int STEP_X = 56;
  localparam int STEP_Y = 24;
  localparam int HALO_WIDTH = 66;
  localparam int HALO_HEIGHT = 34;
  localparam int WINDOW_WIDTH = 96;
  localparam int WINDOW_HEIGHT = 64;
  localparam int WINDOW_OFFSET = 16;
  localparam int STRIP_WIDTH = 16;
  localparam int COARSE_WIDTH = 33;
  localparam int COARSE_HEIGHT = 17;

  // PACKET SIZES
  localparam int PYR_BEATS_PER_ROW = 11;
  localparam int PYR_BEATS = PYR_BEATS_PER_ROW * HALO_HEIGHT;
  localparam int SEED_COPY_BEATS = TILE_WIDTH / 2 * TILE_HEIGHT;
  localparam int SEED_COARSE_BEATS_PER_ROW = 17;
  localparam int SEED_COARSE_BEATS = SEED_COARSE_BEATS_PER_ROW * COARSE_HEIGHT;
  localparam int WINDOW_BEATS_PER_ROW = 8;
  localparam int WINDOW_BEATS = WINDOW_BEATS_PER_ROW * WINDOW_HEIGHT;

  // PACKET KINDS ON FLOW IN
  localparam int KIND_SEED = 0;
  localparam int KIND_MERGE = 1;

  // INPUTS
  localparam int INPUT_PYRAMID = 0;
  localparam int INPUT_MOSAIC = 1;
  localparam int INPUT_FLOW = 2;

  // TYPES
  typedef struct {
    bit run;
    int levels;          // 1..3
    bit merge;
    bit [2:0] seed_mode; // bit L set: level L upsamples
    int slot_period;
    int iterations [3];
    int ratio;
    int alpha;
    int merge_shift;
    int width [3];
    int height [3];
  } fb_config_t;

  typedef struct {
    int k;               // slot index
    int level, tx, ty;
    int c0x, c1x, c0y, c1y;
    bit merged;
  } fb_tile_t;

  typedef struct {
    int ix, iy, it;
    int m, e;            // reciprocal mantissa and bit length of D
  } fb_gradient_t;

  typedef struct {
    int top_left, top_right, bottom_left, bottom_right;
  } fb_quad_t;

  typedef struct {
    int index;
    int kind;
    int beats;
  } fb_packet_t;

  typedef struct {
    int offered;         // -1 missing, -2 still waiting when the offers ran out
    int real_beats;
    bit stale, short_pkt, long_pkt, missing;
  } fb_take_t;

  // What an input hands from one frame to the next
  typedef struct {
    bit unfollowed;      // a last packet was taken as missing on any offer, and none has been taken since
    bit awaits_offer;    // the last packet is missing only once another offer arrives
    int awaited;         // slot of that offer, or -1 for any
    bit judged_by_next;  // the verdict on the last packet rests on the next frame's set
    int consumed;        // offers taken or dropped, from the front
  } fb_input_state_t;

  // CONFIGURATION
  function automatic fb_config_t config_from_registers(input logic [31:0] ctrl, slot_period, iterations, ratio, alpha, merge_shift, level0_size, level1_size, level2_size);
    fb_config_t cfg;
    logic [31:0] size [3];

    size[0] = level0_size;
    size[1] = level1_size;
    size[2] = level2_size;
    cfg.run = ctrl[0];
    cfg.levels = (ctrl[2:1] == 2'd0) ? 1 : int'(ctrl[2:1]);
    cfg.merge = ctrl[3];
    cfg.seed_mode = ctrl[6:4];
    cfg.slot_period = int'(slot_period[19:0]);
    for (int level = 0; level < 3; level++) begin
      cfg.iterations[level] = int'(iterations[8*level +: 8]);
      cfg.width[level] = int'({size[level][10:2], 2'b00});
      cfg.height[level] = int'(size[level][26:16]);
    end
    cfg.ratio = int'(ratio[11:0]);
    cfg.alpha = int'(alpha[15:0]);
    cfg.merge_shift = int'(merge_shift[3:0]);
    return cfg;
  endfunction

  // TILES
  function automatic int tile_columns(input int width);
    return (width - 8 + STEP_X - 1) / STEP_X;
  endfunction

  function automatic int tile_rows(input int height);
    return (height - 8 + STEP_Y - 1) / STEP_Y;
  endfunction

  function automatic void frame_tiles(input fb_config_t cfg, ref fb_tile_t tiles[$]);
    int levels;
    int k;
    int columns;
    int rows;
    fb_tile_t tile;

    tiles.delete();
    levels = (cfg.levels < 1) ? 1 : (cfg.levels > 3) ? 3 : cfg.levels;
    k = 0;
    for (int level = levels - 1; level >= 0; level--) begin
      columns = tile_columns(cfg.width[level]);
      rows = tile_rows(cfg.height[level]);
      for (int ty = 0; ty < rows; ty++) begin
        for (int tx = 0; tx < columns; tx++) begin
          tile.k = k;
          tile.level = level;
          tile.tx = tx;
          tile.ty = ty;
          tile.c0x = (tx == 0) ? 0 : 4;
          tile.c1x = (tx == columns - 1) ? cfg.width[level] - STEP_X * tx : 60;
          tile.c0y = (ty == 0) ? 0 : 4;
          tile.c1y = (ty == rows - 1) ? cfg.height[level] - STEP_Y * ty : 28;
          tile.merged = (level == 0) && cfg.merge;
          tiles.push_back(tile);
          k++;
        end
      end
    end
  endfunction

  // Slot of the first level-0 tile, after the tiles of levels LEVELS-1 down to 1
  function automatic int first_level0_slot(input fb_config_t cfg);
    int levels;
    int slots;

    levels = (cfg.levels < 1) ? 1 : (cfg.levels > 3) ? 3 : cfg.levels;
    slots = 0;
    for (int level = levels - 1; level > 0; level--)
      slots += tile_columns(cfg.width[level]) * tile_rows(cfg.height[level]);
    return slots;
  endfunction

  function automatic int core_width(input fb_tile_t t);
    return t.c1x - t.c0x;
  endfunction

  function automatic int core_height(input fb_tile_t t);
    return t.c1y - t.c0y;
  endfunction

  function automatic int strip_count(input fb_tile_t t);
    return (core_width(t) + STRIP_WIDTH - 1) / STRIP_WIDTH;
  endfunction

  function automatic int strip_start(input fb_tile_t t, input int strip);
    return t.c0x + STRIP_WIDTH * strip;
  endfunction

  function automatic int strip_width(input fb_tile_t t, input int strip);
    int rest;

    rest = t.c1x - strip_start(t, strip);
    return (rest < STRIP_WIDTH) ? rest : STRIP_WIDTH;
  endfunction

  function automatic int quad_beats_per_row(input int width);
    return (width + 2 + 2) / 3;
  endfunction

  // PACKET LENGTHS
  function automatic int pyr_length();
    return PYR_BEATS;
  endfunction

  function automatic int seed_length(input fb_config_t cfg, input fb_tile_t t);
    return cfg.seed_mode[t.level] ? SEED_COARSE_BEATS : SEED_COPY_BEATS;
  endfunction

  function automatic int merge_length(input fb_tile_t t);
    return core_width(t) / 2 * core_height(t);
  endfunction

  function automatic int mos_length(input fb_tile_t t);
    int beats;

    beats = WINDOW_BEATS;
    for (int strip = 0; strip < strip_count(t); strip++)
      beats += quad_beats_per_row(strip_width(t, strip)) * (core_height(t) + 2);
    return beats;
  endfunction

  function automatic int flow_out_length(input fb_tile_t t);
    return core_width(t) / 2 * core_height(t);
  endfunction

  function automatic int bayer_length(input fb_tile_t t);
    return core_width(t) * core_height(t) / 2;
  endfunction

  // SMALL ARITHMETIC
  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint clamp_long(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat14(input longint value);
    return int'(clamp_long(value, -8192, 8191));
  endfunction

  // Flow value as it enters on flow in
  function automatic int flow_in_value(input logic [15:0] raw);
    return sat14(longint'($signed(raw)));
  endfunction

  function automatic logic [15:0] flow_out_value(input int value);
    logic [31:0] word;

    word = value;
    return word[15:0];
  endfunction

  // NORMALIZE AND GRADIENT
  function automatic int normalize(input int long_w, input int ratio);
    return (long_w * ratio + 2048) >> 12;
  endfunction

  function automatic void reciprocal(input int d, output int m, output int e);
    longint numerator;

    e = 0;
    while ((d >> e) != 0)
      e++;
    numerator = (64'sd1 <<< (e + 15)) - 1;
    m = int'(numerator / longint'(d));
  endfunction

  // Halo neighbours of one tile pixel, long W already normalized
  function automatic fb_gradient_t gradient(input int ln_left, ln_right, ln_up, ln_down, ln_centre,
                                            input int s_left, s_right, s_up, s_down, s_centre,
                                            input int alpha);
    fb_gradient_t g;
    int d;

    g.ix = (ln_right - ln_left + s_right - s_left) >>> 2;
    g.iy = (ln_down - ln_up + s_down - s_up) >>> 2;
    g.it = clamp(ln_centre - s_centre, -512, 511);
    d = alpha + g.ix * g.ix + g.iy * g.iy;
    if (d == 0)
      d = 1;
    reciprocal(d, g.m, g.e);
    return g;
  endfunction

  // RELAXATION
  function automatic void lane_update(input fb_gradient_t g,
                                      input int u_left, u_right, u_up, u_down,
                                      input int v_left, v_right, v_up, v_down,
                                      output int u_new, output int v_new);
    int ub;
    int vb;
    int t;
    longint q;

    ub = (u_left + u_right + u_up + u_down + 2) >>> 2;
    vb = (v_left + v_right + v_up + v_down + 2) >>> 2;
    t = g.ix * ub + g.iy * vb + g.it * 1024;
    q = clamp_long((longint'(t) * longint'(g.m)) >>> (g.e + 7), -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
    u_new = sat14((longint'(ub) * 64'sd256 - longint'(g.ix) * q + 64'sd128) >>> 8);
    v_new = sat14((longint'(vb) * 64'sd256 - longint'(g.iy) * q + 64'sd128) >>> 8);
  endfunction

  // SEEDING
  // Upsampled seed of tile pixel (i, j) from C(a, b), C(a+1, b), C(a, b+1) and C(a+1, b+1)
  function automatic int seed_pixel(input int i, input int j, input int c00, c10, c01, c11);
    int seed;

    case ({j[0], i[0]})
      2'b00: seed = 2 * c00;
      2'b01: seed = c00 + c10;
      2'b10: seed = c00 + c01;
      default: seed = (c00 + c10 + c01 + c11 + 1) >>> 1;
    endcase
    return sat14(longint'(seed));
  endfunction

  // WARP AND MERGE
  function automatic int warp(input int wl00, wl10, wl01, wl11, input int fx, fy);
    int top;
    int bottom;
    int gy;

    top = wl00 * (1024 - fx) + wl10 * fx;
    bottom = wl01 * (1024 - fx) + wl11 * fx;
    gy = 1024 - fy;
    return int'((longint'(top) * longint'(gy) + longint'(bottom) * longint'(fy) + (64'sd1 <<< 19)) >>> 20);
  endfunction

  function automatic int merge_pixel(input int warped, input int qtl, qbr, input int ratio, merge_shift);
    int lw;
    int sw;
    int residual;
    int reduced;
    int weight;

    lw = (warped * ratio + 2048) >> 12;
    sw = (qtl + qbr + 1) >> 1;
    residual = (lw > sw) ? lw - sw : sw - lw;
    reduced = residual >> merge_shift;
    weight = 16 - ((reduced < 16) ? reduced : 16);
    return (lw * weight + sw * (16 - weight) + 8) >> 4;
  endfunction

  // Footprint at (xi, yi) of the window, with fx and fy taken from the flow
  function automatic int warp_merge_pixel(input int wl00, wl10, wl01, wl11, input int u, v,
                                          input int qtl, qbr, input int ratio, merge_shift);
    return merge_pixel(warp(wl00, wl10, wl01, wl11, u & 1023, v & 1023), qtl, qbr, ratio, merge_shift);
  endfunction

  // INFILL
  // Neighbours by quad: left (i-1, j), right (i+1, j), up (i, j-1), down (i, j+1), each with its clamped Wm
  function automatic fb_quad_t infill_quad(input bit odd, input int m, tr, bl,
                                           input int tr_left, wm_left, bl_right, wm_right,
                                           input int bl_up, wm_up, tr_down, wm_down);
    fb_quad_t quad;

    if (!odd) begin
      quad.top_left = tr;
      quad.top_right = m + (((bl - m) + (bl_up - wm_up)) >>> 1);
      quad.bottom_left = bl;
      quad.bottom_right = m + bl_right - wm_right;
    end else begin
      quad.top_left = m + tr_left - wm_left;
      quad.top_right = tr;
      quad.bottom_left = m + (((tr - m) + (tr_down - wm_down)) >>> 1);
      quad.bottom_right = bl;
    end
    quad.top_left = clamp(quad.top_left, 0, 1023);
    quad.top_right = clamp(quad.top_right, 0, 1023);
    quad.bottom_left = clamp(quad.bottom_left, 0, 1023);
    quad.bottom_right = clamp(quad.bottom_right, 0, 1023);
    return quad;
  endfunction

  // FLOW OF ONE TILE
  // Pixel loops carry unroll_disable because Verilator would otherwise unroll
  // them into some 200 MB of C++ and a build of several minutes.
  function automatic void tile_flow(input fb_config_t cfg, input fb_tile_t t,
                                    input logic [127:0] pyr [$], input logic [63:0] seed [$],
                                    ref logic [63:0] flow_out [$]);
    int long_w [HALO_HEIGHT][HALO_WIDTH];
    int short_w [HALO_HEIGHT][HALO_WIDTH];
    fb_gradient_t g [TILE_HEIGHT][TILE_WIDTH];
    int u [2][TILE_HEIGHT][TILE_WIDTH];
    int v [2][TILE_HEIGHT][TILE_WIDTH];
    int coarse_u [COARSE_HEIGHT][COARSE_WIDTH];
    int coarse_v [COARSE_HEIGHT][COARSE_WIDTH];
    logic [127:0] wide;
    logic [63:0] beat;
    int index;
    int old;
    int iterations;
    int a, b;
    int il, ir, ju, jd;

    // Pyramid packet
    /*verilator unroll_disable*/
    for (int q = 0; q < HALO_HEIGHT; q++) begin
      /*verilator unroll_disable*/
      for (int column = 0; column < PYR_BEATS_PER_ROW; column++) begin
        index = q * PYR_BEATS_PER_ROW + column;
        wide = (index < pyr.size()) ? pyr[index] : '0;
        for (int n = 0; n < 6; n++) begin
          long_w[q][6*column + n] = normalize(int'(wide[20*n +: 10]), cfg.ratio);
          short_w[q][6*column + n] = int'(wide[20*n + 10 +: 10]);
        end
      end
    end

    // Gradient tile
    /*verilator unroll_disable*/
    for (int j = 0; j < TILE_HEIGHT; j++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < TILE_WIDTH; i++) begin
        g[j][i] = gradient(long_w[j+1][i], long_w[j+1][i+2], long_w[j][i+1], long_w[j+2][i+1], long_w[j+1][i+1],
                           short_w[j+1][i], short_w[j+1][i+2], short_w[j][i+1], short_w[j+2][i+1], short_w[j+1][i+1],
                           cfg.alpha);
      end
    end

    // Seed
    if (cfg.seed_mode[t.level]) begin
      /*verilator unroll_disable*/
      for (int row = 0; row < COARSE_HEIGHT; row++) begin
        /*verilator unroll_disable*/
        for (int column = 0; column < COARSE_WIDTH; column++) begin
          index = row * SEED_COARSE_BEATS_PER_ROW + column / 2;
          beat = (index < seed.size()) ? seed[index] : '0;
          coarse_u[row][column] = flow_in_value(beat[32*(column % 2) +: 16]);
          coarse_v[row][column] = flow_in_value(beat[32*(column % 2) + 16 +: 16]);
        end
      end
      /*verilator unroll_disable*/
      for (int j = 0; j < TILE_HEIGHT; j++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < TILE_WIDTH; i++) begin
          a = i >> 1;
          b = j >> 1;
          u[0][j][i] = seed_pixel(i, j, coarse_u[b][a], coarse_u[b][a+1], coarse_u[b+1][a], coarse_u[b+1][a+1]);
          v[0][j][i] = seed_pixel(i, j, coarse_v[b][a], coarse_v[b][a+1], coarse_v[b+1][a], coarse_v[b+1][a+1]);
        end
      end
    end else begin
      /*verilator unroll_disable*/
      for (int j = 0; j < TILE_HEIGHT; j++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < TILE_WIDTH; i++) begin
          index = j * (TILE_WIDTH / 2) + i / 2;
          beat = (index < seed.size()) ? seed[index] : '0;
          u[0][j][i] = flow_in_value(beat[32*(i % 2) +: 16]);
          v[0][j][i] = flow_in_value(beat[32*(i % 2) + 16 +: 16]);
        end
      end
    end

    // Jacobi iterations, neighbours outside the tile replaced by the pixel itself
    iterations = cfg.iterations[t.level];
    old = 0;
    for (int n = 0; n < iterations; n++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < TILE_HEIGHT; j++) begin
        ju = (j == 0) ? j : j - 1;
        jd = (j == TILE_HEIGHT - 1) ? j : j + 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < TILE_WIDTH; i++) begin
          il = (i == 0) ? i : i - 1;
          ir = (i == TILE_WIDTH - 1) ? i : i + 1;
          lane_update(g[j][i],
                      u[old][j][il], u[old][j][ir], u[old][ju][i], u[old][jd][i],
                      v[old][j][il], v[old][j][ir], v[old][ju][i], v[old][jd][i],
                      u[1-old][j][i], v[1-old][j][i]);
        end
      end
      old = 1 - old;
    end

    // Flow out packet
    flow_out.delete();
    for (int j = t.c0y; j < t.c1y; j++) begin
      for (int i = t.c0x; i < t.c1x; i += 2) begin
        beat = {flow_out_value(v[old][j][i+1]), flow_out_value(u[old][j][i+1]),
                flow_out_value(v[old][j][i]), flow_out_value(u[old][j][i])};
        flow_out.push_back(beat);
      end
    end
  endfunction

  // BAYER OF ONE TILE
  function automatic void tile_bayer(input fb_config_t cfg, input fb_tile_t t,
                                     input logic [63:0] merge [$], input logic [127:0] mos [$],
                                     ref logic [127:0] bayer [$]);
    int window [WINDOW_HEIGHT][WINDOW_WIDTH];
    int quad_tl [TILE_HEIGHT+2][STRIP_WIDTH+2];
    int quad_tr [TILE_HEIGHT+2][STRIP_WIDTH+2];
    int quad_bl [TILE_HEIGHT+2][STRIP_WIDTH+2];
    int quad_br [TILE_HEIGHT+2][STRIP_WIDTH+2];
    int merged [TILE_HEIGHT][STRIP_WIDTH];
    int flow_u [TILE_HEIGHT][STRIP_WIDTH];
    int flow_v [TILE_HEIGHT][STRIP_WIDTH];
    int out_top [2*STRIP_WIDTH];
    int out_bottom [2*STRIP_WIDTH];
    logic [127:0] wide;
    logic [63:0] beat;
    fb_quad_t quad;
    int mos_index;
    int merge_index;
    int height;
    int x0, sw;
    int row, column;
    int xi, yi;
    int ml, mr, mu, md;
    int jl, jr, ju, jd;

    // Long-W window
    /*verilator unroll_disable*/
    for (int y = 0; y < WINDOW_HEIGHT; y++) begin
      /*verilator unroll_disable*/
      for (int column_beat = 0; column_beat < WINDOW_BEATS_PER_ROW; column_beat++) begin
        mos_index = y * WINDOW_BEATS_PER_ROW + column_beat;
        wide = (mos_index < mos.size()) ? mos[mos_index] : '0;
        for (int n = 0; n < 12; n++)
          window[y][12*column_beat + n] = int'(wide[10*n +: 10]);
      end
    end

    bayer.delete();
    height = core_height(t);
    mos_index = WINDOW_BEATS;
    merge_index = 0;
    for (int strip = 0; strip < strip_count(t); strip++) begin
      x0 = strip_start(t, strip);
      sw = strip_width(t, strip);

      // Quads of columns x0-1..x0+sw on rows c0y-1..c1y
      for (row = 0; row < height + 2; row++) begin
        for (int quad_beat = 0; quad_beat < quad_beats_per_row(sw); quad_beat++) begin
          wide = (mos_index < mos.size()) ? mos[mos_index] : '0;
          mos_index++;
          for (int n = 0; n < 3; n++) begin
            column = 3 * quad_beat + n;
            if (column < sw + 2) begin
              quad_tl[row][column] = int'(wide[40*n +: 10]);
              quad_tr[row][column] = int'(wide[40*n + 10 +: 10]);
              quad_bl[row][column] = int'(wide[40*n + 20 +: 10]);
              quad_br[row][column] = int'(wide[40*n + 30 +: 10]);
            end
          end
        end
      end

      // Merge packet of the strip
      for (row = 0; row < height; row++) begin
        for (column = 0; column < sw; column += 2) begin
          beat = (merge_index < merge.size()) ? merge[merge_index] : '0;
          merge_index++;
          flow_u[row][column] = flow_in_value(beat[15:0]);
          flow_v[row][column] = flow_in_value(beat[31:16]);
          flow_u[row][column+1] = flow_in_value(beat[47:32]);
          flow_v[row][column+1] = flow_in_value(beat[63:48]);
        end
      end

      // Warp and merge, tile pixel (x0 + column, c0y + row) is quad (row + 1, column + 1)
      for (row = 0; row < height; row++) begin
        for (column = 0; column < sw; column++) begin
          xi = x0 + column + WINDOW_OFFSET + (flow_u[row][column] >>> 10);
          yi = t.c0y + row + WINDOW_OFFSET + (flow_v[row][column] >>> 10);
          merged[row][column] = warp_merge_pixel(window[yi][xi], window[yi][xi+1], window[yi+1][xi], window[yi+1][xi+1],
                                                 flow_u[row][column], flow_v[row][column],
                                                 quad_tl[row+1][column+1], quad_br[row+1][column+1],
                                                 cfg.ratio, cfg.merge_shift);
        end
      end

      // Infill with Wm clamped to the strip and the core
      for (row = 0; row < height; row++) begin
        ju = (row == 0) ? row : row - 1;
        jd = (row == height - 1) ? row : row + 1;
        for (column = 0; column < sw; column++) begin
          jl = (column == 0) ? column : column - 1;
          jr = (column == sw - 1) ? column : column + 1;
          ml = merged[row][jl];
          mr = merged[row][jr];
          mu = merged[ju][column];
          md = merged[jd][column];
          quad = infill_quad((x0 + column) % 2 == 1, merged[row][column],
                             quad_tr[row+1][column+1], quad_bl[row+1][column+1],
                             quad_tr[row+1][column], ml, quad_bl[row+1][column+2], mr,
                             quad_bl[row][column+1], mu, quad_tr[row+2][column+1], md);
          out_top[2*column] = quad.top_left;
          out_top[2*column+1] = quad.top_right;
          out_bottom[2*column] = quad.bottom_left;
          out_bottom[2*column+1] = quad.bottom_right;
        end

        // Two Bayer rows, eight pixels a beat
        for (int first = 0; first < 2 * sw; first += 8) begin
          wide = '0;
          for (int n = 0; n < 8; n++)
            wide[16*n +: 10] = out_top[first + n][9:0];
          bayer.push_back(wide);
        end
        for (int first = 0; first < 2 * sw; first += 8) begin
          wide = '0;
          for (int n = 0; n < 8; n++)
            wide[16*n +: 10] = out_bottom[first + n][9:0];
          bayer.push_back(wide);
        end
      end
    end
  endfunction

  // PACKET ORDER
  // Merge packet of a tile, made from its flow out packet
  function automatic void merge_packet(input fb_tile_t t, input logic [63:0] flow_out [$], ref logic [63:0] merge [$]);
    int x0;
    int index;

    merge.delete();
    for (int strip = 0; strip < strip_count(t); strip++) begin
      x0 = strip_start(t, strip);
      for (int row = 0; row < core_height(t); row++) begin
        for (int column = 0; column < strip_width(t, strip); column += 2) begin
          index = row * (core_width(t) / 2) + (x0 - t.c0x + column) / 2;
          merge.push_back((index < flow_out.size()) ? flow_out[index] : '0);
        end
      end
    end
  endfunction

  // Packets that one input expects over a frame, in order
  function automatic void expected_packets(input fb_config_t cfg, input int input_port, ref fb_packet_t expected [$]);
    fb_tile_t tiles [$];
    fb_packet_t p;

    expected.delete();
    frame_tiles(cfg, tiles);
    foreach (tiles[k]) begin
      p.index = k;
      p.kind = KIND_SEED;
      case (input_port)
        INPUT_PYRAMID: begin
          p.beats = pyr_length();
          expected.push_back(p);
        end
        INPUT_MOSAIC: begin
          p.beats = mos_length(tiles[k]);
          if (tiles[k].merged)
            expected.push_back(p);
        end
        default: begin
          p.beats = seed_length(cfg, tiles[k]);
          expected.push_back(p);
          if (k > 0 && tiles[k-1].merged) begin
            p.index = k - 1;
            p.kind = KIND_MERGE;
            p.beats = merge_length(tiles[k-1]);
            expected.push_back(p);
          end
        end
      endcase
    end
    if (input_port == INPUT_FLOW && tiles.size() > 0 && tiles[tiles.size()-1].merged) begin
      p.index = tiles.size() - 1;
      p.kind = KIND_MERGE;
      p.beats = merge_length(tiles[tiles.size()-1]);
      expected.push_back(p);
    end
  endfunction

  // PACKET RULES
  function automatic bit same_packet(input fb_packet_t offered, input fb_packet_t expected);
    return offered.index == expected.index && offered.kind == expected.kind;
  endfunction

  // On the pyramid input and flow in the last expected packet is followed by the next frame's
  // slot 0, which is the first one again. On mosaic in it is followed by the first level-0 packet
  // of the set that the core loads as the frame end begins, when that set has RUN and MERGE. With
  // any other set the next merging frame is not configured yet, so any other packet follows, and
  // the packet that arrived is judged by that frame with no follower at all, as are those behind
  // it until one is taken. That state carries across frames.
  function automatic void resolve_packets(input fb_packet_t offered [$], input fb_packet_t expected [$],
                                          input int input_port, input fb_config_t next_cfg,
                                          ref fb_input_state_t state, ref fb_take_t takes[$], ref int stale_count);
    fb_take_t take;
    fb_packet_t follower;
    bit last_mosaic;
    bit any_follows;
    int next;

    takes.delete();
    stale_count = 0;
    state.awaits_offer = 1'b0;
    state.awaited = -1;
    state.judged_by_next = 1'b0;
    next = 0;
    for (int e = 0; e < expected.size(); e++) begin
      take = '{offered: -2, real_beats: 0, stale: 1'b0, short_pkt: 1'b0, long_pkt: 1'b0, missing: 1'b0};
      follower = expected[(e + 1 < expected.size()) ? e + 1 : 0];
      last_mosaic = input_port == INPUT_MOSAIC && e == expected.size() - 1;
      any_follows = last_mosaic && !(next_cfg.run && next_cfg.merge);
      if (last_mosaic && !any_follows) begin
        follower.index = first_level0_slot(next_cfg);
        follower.kind = KIND_SEED;
      end
      while (next < offered.size()) begin
        if (same_packet(offered[next], expected[e])) begin
          take.offered = next;
          if (offered[next].beats > expected[e].beats) begin
            take.long_pkt = 1'b1;
            take.real_beats = expected[e].beats;
          end else begin
            take.short_pkt = offered[next].beats < expected[e].beats;
            take.real_beats = offered[next].beats;
          end
          state.unfollowed = 1'b0;
          next++;
          break;
        end
        if (last_mosaic && !state.unfollowed)
          state.judged_by_next = 1'b1;
        if (!state.unfollowed && (any_follows || same_packet(offered[next], follower))) begin
          take.offered = -1;
          take.missing = 1'b1;
          state.unfollowed = any_follows;
          break;
        end
        take.stale = 1'b1;
        stale_count++;
        next++;
      end

      // The offers ran out, and the next offer, or the follower if it is known, will follow
      if (take.offered == -2 && last_mosaic && !state.unfollowed) begin
        take.offered = -1;
        take.missing = 1'b1;
        state.unfollowed = any_follows;
        state.awaits_offer = 1'b1;
        state.awaited = any_follows ? -1 : follower.index;
        state.judged_by_next = 1'b1;
      end
      takes.push_back(take);
    end
    state.consumed = next;
  endfunction

endpackage
