// Warp of the long W window by the final flow, merged with the short W of the mosaic.
module fb_warp_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SEQUENCER
  input  logic             start,
  input  logic [9:0]       slot,
  input  logic [6:0]       c0x,
  input  logic [6:0]       c1x,
  input  logic [5:0]       c0y,
  input  logic [5:0]       c1y,
  input  logic [11:0]      ratio,
  input  logic [3:0]       merge_shift,
  input  logic [9:0]       next_flow_index,
  input  logic             next_flow_kind,
  input  logic [9:0]       next_mos_index,
  input  logic             next_mos_any,
  input  logic             next_mos_known,
  output logic             done,
  output logic [3:0]       err_flow,         // missing, long, short, stale
  output logic [3:0]       err_mos,

  // FLOW IN
  input  logic [63:0]      flow_tdata,
  input  logic             flow_tvalid,
  output logic             flow_tready,
  input  logic             flow_tlast,
  input  logic [9:0]       flow_tuser,
  input  logic             flow_tdest,

  // MOSAIC IN
  input  logic [127:0]     mos_tdata,
  input  logic             mos_tvalid,
  output logic             mos_tready,
  input  logic             mos_tlast,
  input  logic [9:0]       mos_tuser,

  // WINDOW MEMORIES
  output logic [3:0]       w_ce,
  output logic [3:0]       w_we,
  output logic [3:0][7:0]  w_addr,
  output logic [3:0][59:0] w_wdata,
  input  logic [3:0][59:0] w_rdata,

  // ENTRIES TO INFILL
  output logic             e_valid,
  input  logic             e_ready,
  output logic [9:0]       e_tr,
  output logic [9:0]       e_bl,
  output logic [9:0]       e_wm
);

  localparam int WINDOW_BEATS = 512;
  localparam int DEPTH = 8;                 // entries in flight or waiting

  // WINDOW ADDRESSING
  // Column pair (x >> 1) of the window to word (x >> 1) / 6 and slot (x >> 1) mod 6.
  function automatic logic [5:0] window_slot(input logic [5:0] pair);
    logic [5:0] result;

    result = '0;
    for (int k = 0; k < 48; k++) begin
      if (pair == 6'(k)) begin
        result = {3'(k / 6), 3'(k % 6)};
      end
    end
    return result;
  endfunction

  function automatic logic [13:0] saturate(input logic [15:0] value);
    if (!value[15] && (value[14:13] != 2'b00)) begin
      return 14'h1fff;
    end
    if (value[15] && (value[14:13] != 2'b11)) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // PACKET GATES
  logic [63:0]  flow_beat;
  logic         flow_beat_valid;
  logic         flow_beat_ready;
  logic         flow_beat_last;
  logic         flow_busy;
  logic [127:0] mos_beat;
  logic         mos_beat_valid;
  logic         mos_beat_ready;
  logic         mos_beat_last;
  logic         mos_busy;
  logic         arm;
  logic [10:0]  flow_length;
  logic [10:0]  mos_length;

  fb_packet_gate #(
    .DATA_W (64),
    .LEN_W  (11)
  ) u_flow_gate (
    .clk         (clk),
    .rst         (rst),
    .arm         (arm),
    .exp_index   (slot),
    .exp_kind    (1'b1),
    .next_index  (next_flow_index),
    .next_kind   (next_flow_kind),
    .next_any    (1'b0),
    .next_known  (1'b1),
    .length      (flow_length),
    .busy        (flow_busy),
    .s_tdata     (flow_tdata),
    .s_tvalid    (flow_tvalid),
    .s_tready    (flow_tready),
    .s_tlast     (flow_tlast),
    .s_tuser     (flow_tuser),
    .s_tdest     (flow_tdest),
    .m_tdata     (flow_beat),
    .m_tvalid    (flow_beat_valid),
    .m_tready    (flow_beat_ready),
    .m_tlast     (flow_beat_last),
    .err_stale   (err_flow[0]),
    .err_short   (err_flow[1]),
    .err_long    (err_flow[2]),
    .err_missing (err_flow[3])
  );

  fb_packet_gate #(
    .DATA_W (128),
    .LEN_W  (11)
  ) u_mos_gate (
    .clk         (clk),
    .rst         (rst),
    .arm         (arm),
    .exp_index   (slot),
    .exp_kind    (1'b0),
    .next_index  (next_mos_index),
    .next_kind   (1'b0),
    .next_any    (next_mos_any),
    .next_known  (next_mos_known),
    .length      (mos_length),
    .busy        (mos_busy),
    .s_tdata     (mos_tdata),
    .s_tvalid    (mos_tvalid),
    .s_tready    (mos_tready),
    .s_tlast     (mos_tlast),
    .s_tuser     (mos_tuser),
    .s_tdest     (1'b0),
    .m_tdata     (mos_beat),
    .m_tvalid    (mos_beat_valid),
    .m_tready    (mos_beat_ready),
    .m_tlast     (mos_beat_last),
    .err_stale   (err_mos[0]),
    .err_short   (err_mos[1]),
    .err_long    (err_mos[2]),
    .err_missing (err_mos[3])
  );

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    LENGTH,
    ARM,
    LOAD,
    MERGE,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        merging;                 // state is MERGE
  logic [6:0]  core_width;
  logic [5:0]  core_height;
  logic [11:0] tile_ratio;
  logic [3:0]  tile_shift;
  logic [4:0]  row_beats;               // mosaic beats of one quad row, all strips
  logic [8:0]  load_count;
  logic        load_beat;
  logic        issue;
  logic        drained;

  // Quad position in the strip, halo included
  logic [6:0]  strip_x0;
  logic [6:0]  strip_rest;              // core columns from strip_x0 on
  logic        last_strip;
  logic [4:0]  column;
  logic [5:0]  row;
  logic [1:0]  quad_index;              // quad of the mosaic beat
  logic        flow_half;               // pixel of the flow beat
  logic        core;
  logic        row_end;
  logic        bottom_row;
  logic [4:0]  strip_width;
  logic [6:0]  strip_x0_step;
  logic [6:0]  strip_rest_step;
  logic [4:0]  strip_width_step;
  logic [4:0]  column_step;
  logic [5:0]  row_step;

  // Entry queue pointers
  logic [3:0]  issue_ptr;
  logic [3:0]  done_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  issue_ptr_next;
  logic [3:0]  read_ptr_next;
  logic [3:0]  queue_count_next;
  logic        queue_full;
  logic        retire;

  assign load_beat = (state == LOAD) && mos_beat_valid;
  assign issue     = merging && mos_beat_valid && !queue_full && (!core || flow_beat_valid);
  assign drained   = (read_ptr == issue_ptr) && !flow_busy && !mos_busy;

  assign mos_beat_ready  = (state == LOAD) || (issue && ((quad_index == 2'd2) || row_end));
  assign flow_beat_ready = issue && core && flow_half;

  always_comb begin
    case (core_width[3:2])
      2'd1:    row_beats = 5'd2;
      2'd2:    row_beats = 5'd4;
      2'd3:    row_beats = 5'd5;
      default: row_beats = 5'd0;
    endcase
    row_beats = row_beats + 5'd6 * 5'(core_width[6:4]);
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start) state_next = SIZE;
      SIZE:    state_next = LENGTH;
      LENGTH:  state_next = ARM;
      ARM:     state_next = LOAD;
      LOAD:    if (load_beat && (load_count == 9'(WINDOW_BEATS - 1))) state_next = MERGE;
      MERGE:   if (issue && row_end && bottom_row && last_strip) state_next = DRAIN;
      DRAIN:   if (drained) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  assign arm = (state == ARM);

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      merging <= 1'b0;
      done    <= 1'b0;
    end else begin
      state   <= state_next;
      merging <= (state_next == MERGE);
      done    <= (state == DRAIN) && drained;
    end
  end

  // CLOCK GATES
  // Every enable is registered from next-state values, so it is a cycle
  // ahead of the registers it opens, and it is held at 1 through reset.
  localparam int STAGES = 15;

  logic              unit_enable;
  logic              load_enable;
  logic [STAGES:2]   stage_enable;
  logic              read_enable;
  logic [STAGES:1]   valid;
  logic              s3_core;

  always_ff @(posedge clk) begin
    unit_enable     <= rst || (state_next != IDLE);
    load_enable     <= rst || (state_next == LOAD);
    stage_enable[2] <= rst || issue;
    for (int k = 3; k <= STAGES; k++) begin
      stage_enable[k] <= rst || valid[k - 2];
    end
    read_enable <= rst || (valid[3] && s3_core);
  end

  logic            unit_clk;
  logic            load_clk;
  logic [STAGES:2] stage_clk;
  logic            read_clk;

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  fb_clock_gate u_cg_load (
    .clk         (unit_clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  fb_clock_gate u_cg_read (
    .clk         (unit_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar k = 2; k <= STAGES; k++) begin : gen_stage_gate
    fb_clock_gate u_cg_stage (
      .clk         (unit_clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // PIPELINE FLAGS
  // The flags run on the unit clock, because a stage gate is closed exactly
  // when the flag of that stage has to clear.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], issue};
    end
  end

  // SIZES
  // Ratio and shift are copied at the start of a tile, so that the
  // multipliers start from a local register and not from the shadow copy.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      core_width  <= '0;
      core_height <= '0;
      tile_ratio  <= '0;
      tile_shift  <= '0;
      flow_length <= '0;
      mos_length  <= '0;
    end else begin
      if (state == SIZE) begin
        core_width  <= c1x - c0x;
        core_height <= c1y - c0y;
        tile_ratio  <= ratio;
        tile_shift  <= merge_shift;
      end
      if (state == LENGTH) begin
        flow_length <= 11'(core_width[6:1]) * 11'(core_height);
        mos_length  <= 11'(WINDOW_BEATS) + 11'(row_beats) * 11'(core_height + 6'd2);
      end
    end
  end

  // QUAD POSITION
  // The position after an issue is formed from registers alone, so that the
  // handshake only selects it.
  logic [6:0] rest_after_strip;

  assign rest_after_strip = strip_rest - 7'd16;

  always_comb begin
    strip_x0_step    = strip_x0;
    strip_rest_step  = strip_rest;
    strip_width_step = strip_width;
    column_step      = column + 5'd1;
    row_step         = row;
    if (row_end) begin
      column_step = '0;
      row_step    = row + 6'd1;
      if (bottom_row) begin
        row_step         = '0;
        strip_x0_step    = strip_x0 + 7'd16;
        strip_rest_step  = rest_after_strip;
        strip_width_step = (rest_after_strip >= 7'd16) ? 5'd16 : rest_after_strip[4:0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      load_count  <= '0;
      strip_x0    <= '0;
      strip_rest  <= '0;
      strip_width <= '0;
      last_strip  <= 1'b0;
      column      <= '0;
      row         <= '0;
      quad_index  <= '0;
      flow_half   <= 1'b0;
      core        <= 1'b0;
      row_end     <= 1'b0;
      bottom_row  <= 1'b0;
    end else begin
      if (state == ARM) begin
        load_count  <= '0;
        strip_x0    <= c0x;
        strip_rest  <= core_width;
        strip_width <= (core_width >= 7'd16) ? 5'd16 : core_width[4:0];
        last_strip  <= (core_width <= 7'd16);
        column      <= '0;
        row         <= '0;
        quad_index  <= '0;
        flow_half   <= 1'b0;
        core        <= 1'b0;
        row_end     <= 1'b0;
        bottom_row  <= 1'b0;
      end
      if (load_beat) begin
        load_count <= load_count + 9'd1;
      end
      if (issue) begin
        strip_x0    <= strip_x0_step;
        strip_rest  <= strip_rest_step;
        strip_width <= strip_width_step;
        last_strip  <= (strip_rest_step <= 7'd16);
        column      <= column_step;
        row         <= row_step;
        core        <= (column_step != 5'd0) && (column_step != strip_width_step + 5'd1) &&
                       (row_step != 6'd0) && (row_step != core_height + 6'd1);
        row_end     <= (column_step == strip_width_step + 5'd1);
        bottom_row  <= (row_step == core_height + 6'd1);
        if (core) begin
          flow_half <= !flow_half;
        end
        if (row_end || (quad_index == 2'd2)) begin
          quad_index <= '0;
        end else begin
          quad_index <= quad_index + 2'd1;
        end
      end
    end
  end

  // ISSUE
  // Tile pixel (i, j) of quad column c and row r is (x0 + c - 1, c0y + r - 1),
  // so s1_x and s1_y are i + 1 and j + 1.
  logic [39:0] quad;
  logic [31:0] flow_pixel;
  logic        s1_core;
  logic [6:0]  s1_x;
  logic [5:0]  s1_y;
  logic [13:0] s1_u;
  logic [13:0] s1_v;
  logic [9:0]  s1_tl;
  logic [9:0]  s1_br;

  always_comb begin
    case (quad_index)
      2'd1:    quad = mos_beat[79:40];
      2'd2:    quad = mos_beat[119:80];
      default: quad = mos_beat[39:0];
    endcase
  end

  assign flow_pixel = flow_beat[32 * flow_half +: 32];

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      s1_core <= core;
      s1_x    <= strip_x0 + 7'(column);
      s1_y    <= c0y + row;
      s1_u    <= saturate(flow_pixel[15:0]);
      s1_v    <= saturate(flow_pixel[31:16]);
      s1_tl   <= quad[9:0];
      s1_br   <= quad[39:30];
    end
  end

  // FOOTPRINT POSITION
  // xi = i + 16 + (U >>> 10) and yi = j + 16 + (V >>> 10). Of the columns xi
  // and xi + 1 the even one has pair (xi + 1) >> 1 and the odd one xi >> 1,
  // and likewise for the rows.
  logic [7:0]  x_pos;
  logic [6:0]  y_pos;
  logic [10:0] short_sum;
  logic        s2_core;
  logic [6:0]  s2_x;
  logic [6:1]  s2_x_next;
  logic [5:0]  s2_y;
  logic [5:1]  s2_y_next;
  logic [7:0]  x_next;
  logic [6:0]  y_next;
  logic [9:0]  s2_fx;
  logic [9:0]  s2_fy;
  logic [9:0]  s2_short;

  assign x_pos     = 8'(s1_x) + 8'd15 + {{4{s1_u[13]}}, s1_u[13:10]};
  assign y_pos     = 7'(s1_y) + 7'd15 + {{3{s1_v[13]}}, s1_v[13:10]};
  assign x_next    = x_pos + 8'd1;
  assign y_next    = y_pos + 7'd1;
  assign short_sum = 11'(s1_tl) + 11'(s1_br) + 11'd1;

  always_ff @(posedge stage_clk[2]) begin
    s2_core   <= s1_core;
    s2_x      <= x_pos[6:0];
    s2_x_next <= x_next[6:1];
    s2_y      <= y_pos[5:0];
    s2_y_next <= y_next[5:1];
    s2_fx     <= s1_u[9:0];
    s2_fy     <= s1_v[9:0];
    s2_short  <= short_sum[10:1];
  end

  // FOOTPRINT ADDRESS
  logic [3:0][5:0] slot_lookup;
  logic [3:0][7:0] read_addr;
  logic            s3_x_odd;
  logic            s3_y_odd;
  logic [3:0][2:0] s3_place;
  logic [9:0]      s3_fx;
  logic [9:0]      s3_fy;
  logic [9:0]      s3_short;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_lookup[b] = window_slot(b[0] ? s2_x[6:1] : s2_x_next);
      read_addr[b]   = {(b[1] ? s2_y[5:1] : s2_y_next), slot_lookup[b][5:3]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_core  <= s2_core;
    s3_x_odd <= s2_x[0];
    s3_y_odd <= s2_y[0];
    for (int b = 0; b < 4; b++) begin
      s3_place[b] <= slot_lookup[b][2:0];
    end
    s3_fx    <= s2_fx;
    s3_fy    <= s2_fy;
    s3_short <= s2_short;
  end

  // WINDOW PORT
  // Window beat n holds pixels 12 (n mod 8) .. + 11 of row n >> 3. Its even
  // pixels form one word of bank 2 (y mod 2) and its odd pixels one word of
  // the next bank, both at 8 (y >> 1) + (n mod 8).
  logic [3:0]       port_ce;
  logic [3:0]       port_we;
  logic [3:0][7:0]  port_addr;
  logic [1:0][59:0] write_word;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      port_ce   <= '0;
      port_we   <= '0;
      port_addr <= '0;
    end else begin
      port_ce   <= '0;
      port_we   <= '0;
      port_addr <= '0;
      if (load_beat) begin
        for (int b = 0; b < 4; b++) begin
          if (b[1] == load_count[3]) begin
            port_ce[b]   <= 1'b1;
            port_we[b]   <= 1'b1;
            port_addr[b] <= {load_count[8:4], load_count[2:0]};
          end
        end
      end else if (valid[2] && s2_core) begin
        port_ce   <= 4'b1111;
        port_addr <= read_addr;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    for (int n = 0; n < 6; n++) begin
      write_word[0][10 * n +: 10] <= mos_beat[20 * n +: 10];
      write_word[1][10 * n +: 10] <= mos_beat[20 * n + 10 +: 10];
    end
  end

  assign w_ce   = port_ce;
  assign w_we   = port_we;
  assign w_addr = port_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      w_wdata[b] = port_we[b] ? write_word[b[0]] : 60'd0;
    end
  end

  // MEMORY READ
  // The macro reads at the end of the address stage, so s4 only carries the
  // pixel alongside the read, and s5 registers the words.
  logic            s4_x_odd;
  logic            s4_y_odd;
  logic [3:0][2:0] s4_place;
  logic [9:0]      s4_fx;
  logic [9:0]      s4_fy;
  logic [9:0]      s4_short;

  always_ff @(posedge stage_clk[4]) begin
    s4_x_odd <= s3_x_odd;
    s4_y_odd <= s3_y_odd;
    s4_place <= s3_place;
    s4_fx    <= s3_fx;
    s4_fy    <= s3_fy;
    s4_short <= s3_short;
  end

  logic [3:0][59:0] read_word;
  logic             s5_x_odd;
  logic             s5_y_odd;
  logic [3:0][2:0]  s5_place;
  logic [9:0]       s5_fx;
  logic [9:0]       s5_fy;
  logic [9:0]       s5_short;

  always_ff @(posedge read_clk) begin
    read_word <= w_rdata;
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_x_odd <= s4_x_odd;
    s5_y_odd <= s4_y_odd;
    s5_place <= s4_place;
    s5_fx    <= s4_fx;
    s5_fy    <= s4_fy;
    s5_short <= s4_short;
  end

  // FOOTPRINT PIXELS
  // Pixel (xi, yi) sits in bank 2 (yi mod 2) + (xi mod 2), and the other
  // three corners in the banks with one or both parities flipped.
  logic [3:0][9:0] bank_pixel;
  logic [9:0]      s6_tl;
  logic [9:0]      s6_tr;
  logic [9:0]      s6_bl;
  logic [9:0]      s6_br;
  logic [9:0]      s6_fx;
  logic [9:0]      s6_fy;
  logic [9:0]      s6_short;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (s5_place[b])
        3'd1:    bank_pixel[b] = read_word[b][19:10];
        3'd2:    bank_pixel[b] = read_word[b][29:20];
        3'd3:    bank_pixel[b] = read_word[b][39:30];
        3'd4:    bank_pixel[b] = read_word[b][49:40];
        3'd5:    bank_pixel[b] = read_word[b][59:50];
        default: bank_pixel[b] = read_word[b][9:0];
      endcase
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_tl    <= bank_pixel[{s5_y_odd, s5_x_odd}];
    s6_tr    <= bank_pixel[{s5_y_odd, !s5_x_odd}];
    s6_bl    <= bank_pixel[{!s5_y_odd, s5_x_odd}];
    s6_br    <= bank_pixel[{!s5_y_odd, !s5_x_odd}];
    s6_fx    <= s5_fx;
    s6_fy    <= s5_fy;
    s6_short <= s5_short;
  end

  // DIFFERENCES
  // top = TL 1024 + (TR - TL) fx, and bot - top = (BL - TL) 1024 + (BR - BL - TR + TL) fx.
  logic [9:0]         s7_tl;
  logic signed [10:0] s7_dt;
  logic signed [10:0] s7_dl;
  logic signed [11:0] s7_dd;
  logic [9:0]         s7_fx;
  logic [9:0]         s7_fy;
  logic [9:0]         s7_short;

  always_ff @(posedge stage_clk[7]) begin
    s7_tl    <= s6_tl;
    s7_dt    <= $signed({1'b0, s6_tr}) - $signed({1'b0, s6_tl});
    s7_dl    <= $signed({1'b0, s6_bl}) - $signed({1'b0, s6_tl});
    s7_dd    <= $signed({2'b0, s6_br}) - $signed({2'b0, s6_bl}) - $signed({2'b0, s6_tr}) + $signed({2'b0, s6_tl});
    s7_fx    <= s6_fx;
    s7_fy    <= s6_fy;
    s7_short <= s6_short;
  end

  // HORIZONTAL PRODUCTS
  // Each product by a 10-bit fraction is split at bit 5 over two stages.
  logic signed [15:0] s8_top_high;
  logic signed [15:0] s8_top_low;
  logic signed [16:0] s8_delta_high;
  logic signed [16:0] s8_delta_low;
  logic [9:0]         s8_tl;
  logic signed [10:0] s8_dl;
  logic [9:0]         s8_fy;
  logic [9:0]         s8_short;

  always_ff @(posedge stage_clk[8]) begin
    s8_top_high   <= s7_dt * $signed({1'b0, s7_fx[9:5]});
    s8_top_low    <= s7_dt * $signed({1'b0, s7_fx[4:0]});
    s8_delta_high <= s7_dd * $signed({1'b0, s7_fx[9:5]});
    s8_delta_low  <= s7_dd * $signed({1'b0, s7_fx[4:0]});
    s8_tl         <= s7_tl;
    s8_dl         <= s7_dl;
    s8_fy         <= s7_fy;
    s8_short      <= s7_short;
  end

  // HORIZONTAL SUMS
  logic signed [23:0] top_sum;
  logic signed [23:0] delta_sum;
  logic [19:0]        s9_top;
  logic signed [21:0] s9_delta;
  logic [9:0]         s9_fy;
  logic [9:0]         s9_short;

  assign top_sum   = ($signed({14'd0, s8_tl}) <<< 10) + (24'(s8_top_high) <<< 5) + 24'(s8_top_low);
  assign delta_sum = (24'(s8_dl) <<< 10) + (24'(s8_delta_high) <<< 5) + 24'(s8_delta_low);

  always_ff @(posedge stage_clk[9]) begin
    s9_top   <= top_sum[19:0];
    s9_delta <= delta_sum[21:0];
    s9_fy    <= s8_fy;
    s9_short <= s8_short;
  end

  // VERTICAL PRODUCTS
  logic signed [26:0] s10_high;
  logic signed [26:0] s10_low;
  logic [19:0]        s10_top;
  logic [9:0]         s10_short;

  always_ff @(posedge stage_clk[10]) begin
    s10_high  <= s9_delta * $signed({1'b0, s9_fy[9:5]});
    s10_low   <= s9_delta * $signed({1'b0, s9_fy[4:0]});
    s10_top   <= s9_top;
    s10_short <= s9_short;
  end

  // VERTICAL SUM
  logic signed [31:0] warp_sum;
  logic [9:0]         s11_warped;
  logic [9:0]         s11_short;

  assign warp_sum = ($signed({12'd0, s10_top}) <<< 10) + (32'(s10_high) <<< 5) + 32'(s10_low) + 32'sd524288;

  always_ff @(posedge stage_clk[11]) begin
    s11_warped <= warp_sum[29:20];
    s11_short  <= s10_short;
  end

  // EXPOSURE SCALE
  // The 12-bit ratio is split at bit 6.
  logic [15:0] s12_high;
  logic [15:0] s12_low;
  logic [9:0]  s12_short;

  always_ff @(posedge stage_clk[12]) begin
    s12_high  <= s11_warped * tile_ratio[11:6];
    s12_low   <= s11_warped * tile_ratio[5:0];
    s12_short <= s11_short;
  end

  logic [21:0] scaled;
  logic [9:0]  s13_long;
  logic [9:0]  s13_short;

  assign scaled = (22'(s12_high) << 6) + 22'(s12_low) + 22'd2048;

  always_ff @(posedge stage_clk[13]) begin
    s13_long  <= scaled[21:12];
    s13_short <= s12_short;
  end

  // WEIGHT
  logic signed [10:0] residual;
  logic [9:0]         magnitude;
  logic [9:0]         reduced;
  logic signed [10:0] s14_diff;
  logic [4:0]         s14_weight;
  logic [9:0]         s14_short;

  assign residual  = $signed({1'b0, s13_long}) - $signed({1'b0, s13_short});
  assign magnitude = (s13_long >= s13_short) ? s13_long - s13_short : s13_short - s13_long;
  assign reduced   = magnitude >> tile_shift;

  always_ff @(posedge stage_clk[14]) begin
    s14_diff   <= residual;
    s14_weight <= (reduced >= 10'd16) ? 5'd0 : 5'd16 - 5'(reduced);
    s14_short  <= s13_short;
  end

  // BLEND
  // Wm = (Lw w + Sw (16 - w) + 8) >> 4, taken as (Sw 16 + (Lw - Sw) w + 8) >> 4.
  logic signed [15:0] s15_product;
  logic [9:0]         s15_short;
  logic [15:0]        blend_sum;
  logic [9:0]         merged;

  always_ff @(posedge stage_clk[15]) begin
    s15_product <= s14_diff * $signed({1'b0, s14_weight});
    s15_short   <= s14_short;
  end

  assign blend_sum = {2'b0, s15_short, 4'd8} + s15_product;
  assign merged    = blend_sum[13:4];

  // ENTRY QUEUE
  // A quad takes its place at issue and its merged W when it leaves the
  // pipeline, so the queue never overflows and the pipeline never stalls.
  logic [9:0] queue_tr [DEPTH];
  logic [9:0] queue_bl [DEPTH];
  logic [9:0] queue_wm [DEPTH];

  assign retire           = e_valid && e_ready;
  assign issue_ptr_next   = issue_ptr + 4'(issue);
  assign read_ptr_next    = read_ptr + 4'(retire);
  assign queue_count_next = issue_ptr_next - read_ptr_next;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      issue_ptr  <= '0;
      done_ptr   <= '0;
      read_ptr   <= '0;
      queue_full <= 1'b0;
    end else begin
      issue_ptr  <= issue_ptr_next;
      read_ptr   <= read_ptr_next;
      queue_full <= (queue_count_next == 4'(DEPTH));
      if (valid[STAGES]) begin
        done_ptr <= done_ptr + 4'd1;
      end
    end
    if (issue) begin
      queue_tr[issue_ptr[2:0]] <= quad[19:10];
      queue_bl[issue_ptr[2:0]] <= quad[29:20];
    end
    if (valid[STAGES]) begin
      queue_wm[done_ptr[2:0]] <= merged;
    end
  end

  assign e_valid = (done_ptr != read_ptr);
  assign e_tr    = queue_tr[read_ptr[2:0]];
  assign e_bl    = queue_bl[read_ptr[2:0]];
  assign e_wm    = queue_wm[read_ptr[2:0]];

endmodule
