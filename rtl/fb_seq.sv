// Frame, level and tile slot sequencer.
module fb_seq (
  input  logic             clk,
  input  logic             frame_clk,       // clk behind the frame gate
  input  logic             rst,
  input  logic             scan_en,
  output logic             frame_enable,    // frame gate enable, open in reset

  // CONFIGURATION
  output logic             load_request,
  input  logic             load_done,
  input  logic             run,
  input  logic [1:0]       levels,
  input  logic             merge,
  input  logic [2:0]       seed_mode,
  input  logic [19:0]      slot_period,
  input  logic [23:0]      iterations,
  input  logic [2:0][10:0] level_width,
  input  logic [2:0][10:0] level_height,

  // STATUS
  output logic             busy,
  output logic [15:0]      frames,
  input  logic [15:0]      errors,          // pulses, 4 x {missing, long, short, stale}
  output logic [15:0]      error_events,

  // CURRENT TILE: NORMALIZE AND GRADIENT, SEED, RELAXATION
  output logic [9:0]       tile_slot,
  output logic [9:0]       tile_next_slot,  // pyramid packet after this one
  output logic             tile_upsample,
  output logic             tile_field,      // seeded field
  output logic [9:0]       seed_next_index,
  output logic             seed_next_kind,
  output logic [7:0]       tile_iterations,
  output logic             norm_grad_start,
  input  logic             norm_grad_done,
  output logic             seed_start,
  input  logic             seed_done,
  output logic             relax_start,
  input  logic             relax_done,

  // PREVIOUS TILE: FLOW OUT, WARP AND MERGE, INFILL
  output logic [9:0]       prev_slot,
  output logic [6:0]       prev_c0x,
  output logic [6:0]       prev_c1x,
  output logic [5:0]       prev_c0y,
  output logic [5:0]       prev_c1y,
  output logic             prev_field,      // field that holds the result
  output logic [9:0]       merge_next_index,
  output logic             merge_next_kind,
  output logic [9:0]       mosaic_next_index,
  output logic             mosaic_next_any,    // any other packet follows the expected one
  output logic             mosaic_next_known,  // mosaic_next_index and _any are settled
  output logic             flow_out_start,
  input  logic             flow_out_done,
  output logic             merge_start,     // warp and merge, and infill
  input  logic             warp_merge_done,
  input  logic             infill_done,

  // STREAMS
  input  logic             outputs_empty,   // no beat left in the flow-out and Bayer port buffers
  output logic             flow_in_to_merge,
  output logic             pyr_wanted,
  output logic             mos_wanted,
  output logic             flow_in_wanted,
  output logic             flow_out_wanted,
  output logic             bayer_wanted
);

  typedef enum logic [2:0] {
    LOADING,
    SIZING_START,
    SIZING,
    COUNTING,
    FIRST,
    SLOTS,
    FRAME_END
  } state_t;

  state_t state;
  state_t state_next;

  typedef enum logic [2:0] {
    AHEAD_IDLE,
    AHEAD_LOAD,
    AHEAD_START,
    AHEAD_SIZING,
    AHEAD_COUNTING,
    AHEAD_DONE,        // the next frame's set is loaded and sized
    AHEAD_NONE         // the set loaded has RUN 0, so the next frame is not configured yet
  } ahead_t;

  ahead_t ahead;
  ahead_t ahead_next;
  logic   ahead_busy;
  logic   mosaic_next_last;  // the previous tile is the frame's last
  logic [9:0] mosaic_next_slot;

  logic slot_end;
  logic slot_begin;          // registered, one cycle after slot_end
  logic hand_on;             // registered, one cycle after slot_end
  logic prepared;
  logic next_end;
  logic units_idle;
  logic [2:0] level_sized;

  // ==== FRAME STATE ====

  always_comb begin
    state_next = state;
    case (state)
      LOADING:      if ((load_done && run) || ahead == AHEAD_DONE) state_next = SIZING_START;
      SIZING_START: state_next = SIZING;
      SIZING:       if (&level_sized) state_next = COUNTING;
      COUNTING:     state_next = FIRST;
      FIRST:        if (prepared) state_next = SLOTS;
      SLOTS:        if (slot_end && next_end) state_next = FRAME_END;
      FRAME_END:    if (!hand_on && units_idle && outputs_empty && !ahead_busy) state_next = LOADING;
      default:      state_next = LOADING;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= LOADING;
      load_request <= 1'b0;
      busy         <= 1'b0;
    end else begin
      state        <= state_next;
      load_request <= ((state_next == LOADING && ahead_next != AHEAD_DONE) || ahead_next == AHEAD_LOAD)
                   && !load_done;
      if (state == LOADING && state_next != LOADING) begin
        busy <= 1'b1;
      end
      if (state == FRAME_END && state_next == LOADING) begin
        busy <= 1'b0;
      end
    end
  end

  // FRAME GATE
  // The units, the port buffers and most of this sequencer run on frame_clk,
  // which stops while the sequencer waits in LOADING. The edge that leaves
  // LOADING is therefore not seen behind the gate, so the registers that act
  // on it stay on clk. The edge that enters LOADING is still seen.
  always_ff @(posedge clk) begin
    frame_enable <= rst || state_next != LOADING;
  end

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frames <= '0;
    end else if (state == FRAME_END && state_next == LOADING) begin
      frames <= frames + 1'b1;
    end
  end

  // Copies of the state for the wide register banks below.
  logic in_sizing_start;
  logic in_sizing;
  logic in_counting;
  logic in_first;
  logic ahead_sizing_start;
  logic ahead_sizing;
  logic ahead_counting;
  logic sizing_start;
  logic sizing;
  logic counting;

  assign sizing_start = in_sizing_start || ahead_sizing_start;
  assign sizing       = in_sizing || ahead_sizing;
  assign counting     = in_counting || ahead_counting;

  // Set by the edge that leaves LOADING, so it stays on clk.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_sizing_start <= 1'b0;
    end else begin
      in_sizing_start <= state_next == SIZING_START;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      in_sizing       <= 1'b0;
      in_counting     <= 1'b0;
      in_first        <= 1'b0;
    end else begin
      in_sizing       <= state_next == SIZING;
      in_counting     <= state_next == COUNTING;
      in_first        <= state_next == FIRST;
    end
  end

  // ==== LEVEL GEOMETRY ====
  // Tile columns and rows are counted by repeated subtraction of the tile
  // step from the level size, down to the overlap of 8 or below, after each
  // load. The remainder gives the core edge of the last column and row.

  logic geometry_enable;     // gate enable, open in reset
  logic geometry_clk;

  always_ff @(posedge clk) begin
    geometry_enable <= rst || state_next == SIZING_START || state_next == SIZING
                    || state_next == COUNTING || state_next == FIRST
                    || ahead_next == AHEAD_START || ahead_next == AHEAD_SIZING || ahead_next == AHEAD_COUNTING;
  end

  fb_clock_gate u_cg_geometry (
    .clk         (frame_clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  logic signed [12:0] remainder_x [3];
  logic signed [12:0] remainder_y [3];
  logic [5:0]         columns [3];
  logic [6:0]         rows [3];
  logic [5:0]         last_column [3];
  logic [6:0]         last_row [3];
  logic [6:0]         last_c1x [3];
  logic [5:0]         last_c1y [3];
  logic [11:0]        level_slots [3];

  logic [1:0]         top_level;
  logic [11:0]        frame_slots;
  logic [9:0]         last_slot;

  for (genvar level = 0; level < 3; level++) begin : gen_level
    logic x_open;
    logic y_open;

    assign x_open = columns[level] == 6'd0 || remainder_x[level] > 13'sd8;
    assign y_open = rows[level] == 7'd0 || remainder_y[level] > 13'sd8;
    assign level_sized[level] = !x_open && !y_open;

    always_ff @(posedge geometry_clk) begin
      if (sizing_start) begin
        remainder_x[level] <= $signed({2'b00, level_width[level]});
        remainder_y[level] <= $signed({2'b00, level_height[level]});
        columns[level]     <= '0;
        rows[level]        <= '0;
      end else if (sizing) begin
        if (x_open) begin
          remainder_x[level] <= remainder_x[level] - 13'sd56;
          columns[level]     <= columns[level] + 1'b1;
        end
        if (y_open) begin
          remainder_y[level] <= remainder_y[level] - 13'sd24;
          rows[level]        <= rows[level] + 1'b1;
        end
      end
    end

    always_ff @(posedge geometry_clk) begin
      if (counting) begin
        last_column[level] <= columns[level] - 1'b1;
        last_row[level]    <= rows[level] - 1'b1;
        last_c1x[level]    <= 7'(remainder_x[level] + 13'sd56);
        last_c1y[level]    <= 6'(remainder_y[level] + 13'sd24);
        level_slots[level] <= columns[level] * rows[level];
      end
    end
  end

  assign top_level = (levels == 2'd0) ? 2'd0 : levels - 1'b1;

  always_ff @(posedge geometry_clk) begin
    if (in_first) begin
      frame_slots <= level_slots[0]
                   + ((top_level >= 2'd1) ? level_slots[1] : 12'd0)
                   + ((top_level == 2'd2) ? level_slots[2] : 12'd0);
    end
  end

  assign last_slot       = 10'(frame_slots - 1'b1);

  // ==== NEXT FRAME'S LOAD ====
  // The next frame's set is loaded as the frame end begins and sized at once,
  // so that a mosaic packet waiting for the last one can be judged against the
  // next frame's first level-0 slot. With RUN 1 that frame runs with exactly
  // this set, and the load after the frame end is skipped. The last merge
  // copies its own ratio and shift at the third cycle of the frame end, and the
  // crossing cannot change the shadow copy before the sixth.
  always_comb begin
    ahead_next = ahead;
    case (ahead)
      AHEAD_IDLE:     if (state == SLOTS && slot_end && next_end) ahead_next = AHEAD_LOAD;
      AHEAD_LOAD:     if (load_done) ahead_next = !run ? AHEAD_NONE : merge ? AHEAD_START : AHEAD_DONE;
      AHEAD_START:    ahead_next = AHEAD_SIZING;
      AHEAD_SIZING:   if (&level_sized) ahead_next = AHEAD_COUNTING;
      AHEAD_COUNTING: ahead_next = AHEAD_DONE;
      AHEAD_DONE:     if (state == LOADING) ahead_next = AHEAD_IDLE;
      AHEAD_NONE:     if (state == LOADING) ahead_next = AHEAD_IDLE;
      default:        ahead_next = AHEAD_IDLE;
    endcase
  end

  // On clk, because the frame gate is closed in LOADING.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead              <= AHEAD_IDLE;
      ahead_sizing_start <= 1'b0;
      ahead_sizing       <= 1'b0;
      ahead_counting     <= 1'b0;
    end else begin
      ahead              <= ahead_next;
      ahead_sizing_start <= ahead_next == AHEAD_START;
      ahead_sizing       <= ahead_next == AHEAD_SIZING;
      ahead_counting     <= ahead_next == AHEAD_COUNTING;
    end
  end

  assign ahead_busy = ahead_next != AHEAD_IDLE && ahead_next != AHEAD_DONE && ahead_next != AHEAD_NONE;

  // After the last mosaic packet comes the first level-0 packet of the next
  // frame, or any packet while that frame does not merge or is not configured.
  assign mosaic_next_index = mosaic_next_last
                           ? 10'(((top_level >= 2'd1) ? level_slots[1] : 12'd0)
                               + ((top_level == 2'd2) ? level_slots[2] : 12'd0))
                           : mosaic_next_slot;
  assign mosaic_next_any   = mosaic_next_last && (ahead == AHEAD_NONE || !merge);
  assign mosaic_next_known = !mosaic_next_last || ahead == AHEAD_DONE || ahead == AHEAD_NONE;

  // LEVEL SELECT
  function automatic logic [5:0] column_end(logic [1:0] level);
    case (level)
      2'd1:    return last_column[1];
      2'd2:    return last_column[2];
      default: return last_column[0];
    endcase
  endfunction

  function automatic logic [6:0] row_end(logic [1:0] level);
    case (level)
      2'd1:    return last_row[1];
      2'd2:    return last_row[2];
      default: return last_row[0];
    endcase
  endfunction

  function automatic logic [6:0] c1x_end(logic [1:0] level);
    case (level)
      2'd1:    return last_c1x[1];
      2'd2:    return last_c1x[2];
      default: return last_c1x[0];
    endcase
  endfunction

  function automatic logic [5:0] c1y_end(logic [1:0] level);
    case (level)
      2'd1:    return last_c1y[1];
      2'd2:    return last_c1y[2];
      default: return last_c1y[0];
    endcase
  endfunction

  // ==== SLOT PREPARATION ====
  // The parameters of the next slot are worked out in three steps while the
  // current slot runs, so a slot that finishes its work in time lasts exactly
  // the slot period.

  logic [1:0] prepare_step;
  logic [1:0] prepare_step_next;
  logic       prepare_enable;    // gate enable, open in reset
  logic       prepare_clk;
  logic       frame_first;       // preparing slot 0

  assign frame_first = in_first;

  always_comb begin
    if (slot_begin || in_counting) begin
      prepare_step_next = 2'd0;
    end else if (prepare_step != 2'd3) begin
      prepare_step_next = prepare_step + 1'b1;
    end else begin
      prepare_step_next = prepare_step;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      prepare_step <= 2'd3;
      prepared     <= 1'b0;
    end else begin
      prepare_step <= prepare_step_next;
      prepared     <= prepare_step_next == 2'd3;
    end
  end

  always_ff @(posedge frame_clk) begin
    prepare_enable <= rst || prepare_step_next != 2'd3;
  end

  fb_clock_gate u_cg_prepare (
    .clk         (frame_clk),
    .enable      (prepare_enable),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  // current tile
  logic [1:0] tile_level;
  logic [5:0] tile_x;
  logic [6:0] tile_y;
  logic [6:0] tile_c0x;
  logic [6:0] tile_c1x;
  logic [5:0] tile_c0y;
  logic [5:0] tile_c1y;
  logic       tile_result_field;
  logic       tile_merged;

  // next tile
  logic [1:0] next_level;
  logic [5:0] next_x;
  logic [6:0] next_y;
  logic [9:0] next_slot;
  logic [6:0] next_c0x;
  logic [6:0] next_c1x;
  logic [5:0] next_c0y;
  logic [5:0] next_c1y;
  logic       next_field;
  logic       next_upsample;
  logic [7:0] next_iterations;
  logic [9:0] next_pyramid_next;
  logic [9:0] next_seed_next_index;
  logic       next_seed_next_kind;
  logic [9:0] tile_merge_next_index;
  logic       tile_merge_next_kind;
  logic [9:0] tile_mosaic_next_index;
  logic       tile_mosaic_next_last;

  // STEP 0: WALK
  always_ff @(posedge prepare_clk) begin
    if (prepare_step == 2'd0) begin
      next_end <= 1'b0;
      if (frame_first) begin
        next_level <= top_level;
        next_x     <= '0;
        next_y     <= '0;
        next_slot  <= '0;
        next_field <= 1'b0;
      end else begin
        next_slot  <= tile_slot + 1'b1;
        next_field <= !tile_result_field;
        if (tile_x != column_end(tile_level)) begin
          next_level <= tile_level;
          next_x     <= tile_x + 1'b1;
          next_y     <= tile_y;
        end else if (tile_y != row_end(tile_level)) begin
          next_level <= tile_level;
          next_x     <= '0;
          next_y     <= tile_y + 1'b1;
        end else if (tile_level != 2'd0) begin
          next_level <= tile_level - 1'b1;
          next_x     <= '0;
          next_y     <= '0;
        end else begin
          next_level <= tile_level;
          next_x     <= tile_x;
          next_y     <= tile_y;
          next_end   <= 1'b1;
        end
      end
    end
  end

  // STEP 1: GEOMETRY
  logic [3:0]      seed_mode_padded;
  logic [3:0][7:0] iterations_padded;

  assign seed_mode_padded  = {1'b0, seed_mode};
  assign iterations_padded = {8'd0, iterations};

  always_ff @(posedge prepare_clk) begin
    if (prepare_step == 2'd1) begin
      next_c0x        <= (next_x == 6'd0) ? 7'd0 : 7'd4;
      next_c1x        <= (next_x == column_end(next_level)) ? c1x_end(next_level) : 7'd60;
      next_c0y        <= (next_y == 7'd0) ? 6'd0 : 6'd4;
      next_c1y        <= (next_y == row_end(next_level)) ? c1y_end(next_level) : 6'd28;
      next_upsample   <= seed_mode_padded[next_level];
      next_iterations <= iterations_padded[next_level];
    end
  end

  // STEP 2: PACKET ORDER
  // The packet that follows each expected one, for the packet error rules.
  // Flow in carries seed k, then merge k - 1 when tile k - 1 is merged, and
  // merge of the last tile after the last slot.
  always_ff @(posedge prepare_clk) begin
    if (prepare_step == 2'd2) begin
      next_pyramid_next <= (next_slot == last_slot) ? 10'd0 : next_slot + 1'b1;

      if (!frame_first && tile_merged) begin
        next_seed_next_index <= tile_slot;
        next_seed_next_kind  <= 1'b1;
      end else if (next_slot != last_slot) begin
        next_seed_next_index <= next_slot + 1'b1;
        next_seed_next_kind  <= 1'b0;
      end else if (merge) begin
        next_seed_next_index <= next_slot;
        next_seed_next_kind  <= 1'b1;
      end else begin
        next_seed_next_index <= 10'd0;
        next_seed_next_kind  <= 1'b0;
      end

      if (tile_slot == last_slot) begin
        tile_merge_next_index  <= 10'd0;
        tile_merge_next_kind   <= 1'b0;
        tile_mosaic_next_index <= 10'd0;
        tile_mosaic_next_last  <= 1'b1;
      end else if (tile_slot + 1'b1 == last_slot) begin
        tile_merge_next_index  <= last_slot;
        tile_merge_next_kind   <= 1'b1;
        tile_mosaic_next_index <= last_slot;
        tile_mosaic_next_last  <= 1'b0;
      end else begin
        tile_merge_next_index  <= tile_slot + 10'd2;
        tile_merge_next_kind   <= 1'b0;
        tile_mosaic_next_index <= tile_slot + 1'b1;
        tile_mosaic_next_last  <= 1'b0;
      end
    end
  end

  // ==== SLOT CONTROL ====

  logic [19:0] period_left;
  logic        period_over;
  logic        norm_grad_busy;
  logic        seed_busy;
  logic        relax_busy;
  logic        relax_started;
  logic        flow_out_busy;
  logic        warp_merge_busy;
  logic        infill_busy;
  logic        setup_done;
  logic        relax_go;
  logic        work_done;
  logic        slot_begin_next;

  assign setup_done = !norm_grad_busy && !seed_busy && !flow_out_busy;
  assign relax_go   = state == SLOTS && !slot_begin && !relax_started && setup_done;
  assign work_done  = setup_done && relax_started && !relax_busy && !warp_merge_busy && !infill_busy;
  assign units_idle = !flow_out_busy && !warp_merge_busy && !infill_busy;
  assign slot_end   = state == SLOTS && !slot_begin && period_over && work_done && prepared;

  assign slot_begin_next = (slot_end && !next_end) || (state == FIRST && prepared && !slot_begin);

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      slot_begin <= 1'b0;
      hand_on    <= 1'b0;
    end else begin
      slot_begin <= slot_begin_next;
      hand_on    <= slot_end;
    end
  end

  // SLOT PERIOD
  // The slot end is decided one cycle before the next slot begins, so the
  // count stops at 2 rather than 0.
  assign period_over = period_left[19:2] == 18'd0 && period_left[1:0] != 2'd3;

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      period_left <= '0;
    end else if (slot_begin) begin
      period_left <= slot_period;
    end else if (!period_over) begin
      period_left <= period_left - 1'b1;
    end
  end

  // CURRENT TILE
  logic tile_enable;         // gate enable, open in reset
  logic tile_clk;

  always_ff @(posedge frame_clk) begin
    tile_enable <= rst || slot_begin_next;
  end

  fb_clock_gate u_cg_tile (
    .clk         (frame_clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      tile_level <= '0;
      tile_x     <= '0;
      tile_y     <= '0;
      tile_slot  <= '0;
    end else if (slot_begin) begin
      tile_level        <= next_level;
      tile_x            <= next_x;
      tile_y            <= next_y;
      tile_slot         <= next_slot;
      tile_c0x          <= next_c0x;
      tile_c1x          <= next_c1x;
      tile_c0y          <= next_c0y;
      tile_c1y          <= next_c1y;
      tile_field        <= next_field;
      tile_result_field <= next_field ^ next_iterations[0];
      tile_merged       <= merge && next_level == 2'd0;
      tile_upsample     <= next_upsample;
      tile_iterations   <= next_iterations;
      tile_next_slot    <= next_pyramid_next;
      seed_next_index   <= next_seed_next_index;
      seed_next_kind    <= next_seed_next_kind;
    end
  end

  // PREVIOUS TILE
  // Handed on at every slot start but the first, and once more at the end
  // of the frame.
  logic prev_enable;         // gate enable, open in reset
  logic prev_clk;

  always_ff @(posedge frame_clk) begin
    prev_enable <= rst || slot_end;
  end

  fb_clock_gate u_cg_prev (
    .clk         (frame_clk),
    .enable      (prev_enable),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (rst) begin
      prev_slot        <= '0;
      mosaic_next_last <= 1'b0;
    end else if (hand_on) begin
      prev_slot         <= tile_slot;
      prev_c0x          <= tile_c0x;
      prev_c1x          <= tile_c1x;
      prev_c0y          <= tile_c0y;
      prev_c1y          <= tile_c1y;
      prev_field        <= tile_result_field;
      merge_next_index  <= tile_merge_next_index;
      merge_next_kind   <= tile_merge_next_kind;
      mosaic_next_slot  <= tile_mosaic_next_index;
      mosaic_next_last  <= tile_mosaic_next_last;
    end
  end

  // STARTS
  always_ff @(posedge frame_clk) begin
    if (rst) begin
      norm_grad_start <= 1'b0;
      seed_start      <= 1'b0;
      relax_start     <= 1'b0;
      flow_out_start  <= 1'b0;
      merge_start     <= 1'b0;
    end else begin
      norm_grad_start <= slot_begin;
      seed_start      <= slot_begin;
      flow_out_start  <= hand_on;
      merge_start     <= hand_on && tile_merged;
      relax_start     <= relax_go;
    end
  end

  // WORK IN FLIGHT
  // A unit counts as busy from the cycle its start is decided until its done.
  logic norm_grad_busy_next;
  logic seed_busy_next;
  logic flow_out_busy_next;
  logic warp_merge_busy_next;
  logic infill_busy_next;

  always_comb begin
    norm_grad_busy_next  = slot_begin || (norm_grad_busy && !norm_grad_done);
    seed_busy_next       = slot_begin || (seed_busy && !seed_done);
    flow_out_busy_next   = hand_on || (flow_out_busy && !flow_out_done);
    warp_merge_busy_next = (hand_on && tile_merged) || (warp_merge_busy && !warp_merge_done);
    infill_busy_next     = (hand_on && tile_merged) || (infill_busy && !infill_done);
  end

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      norm_grad_busy  <= 1'b0;
      seed_busy       <= 1'b0;
      relax_busy      <= 1'b0;
      relax_started   <= 1'b0;
      flow_out_busy   <= 1'b0;
      warp_merge_busy <= 1'b0;
      infill_busy     <= 1'b0;
    end else begin
      norm_grad_busy  <= norm_grad_busy_next;
      seed_busy       <= seed_busy_next;
      flow_out_busy   <= flow_out_busy_next;
      warp_merge_busy <= warp_merge_busy_next;
      infill_busy     <= infill_busy_next;

      if (slot_begin) begin
        relax_started <= 1'b0;
      end else if (relax_go) begin
        relax_started <= 1'b1;
      end

      if (relax_go) begin
        relax_busy <= 1'b1;
      end else if (relax_done) begin
        relax_busy <= 1'b0;
      end
    end
  end

  // STREAMS
  // Port buffers are clocked only while a unit expects their beats.
  always_ff @(posedge frame_clk) begin
    if (rst) begin
      pyr_wanted      <= 1'b0;
      mos_wanted      <= 1'b0;
      flow_in_wanted  <= 1'b0;
      flow_out_wanted <= 1'b0;
      bayer_wanted    <= 1'b0;
    end else begin
      pyr_wanted      <= norm_grad_busy_next;
      mos_wanted      <= warp_merge_busy_next;
      flow_in_wanted  <= seed_busy_next || warp_merge_busy_next;
      flow_out_wanted <= flow_out_busy_next;
      bayer_wanted    <= infill_busy_next;
    end
  end

  // Seed takes flow in first. Warp and merge gets it once the seed packet
  // is in, or at once in the frame end phase.
  always_ff @(posedge frame_clk) begin
    if (rst) begin
      flow_in_to_merge <= 1'b0;
    end else if (slot_begin) begin
      flow_in_to_merge <= 1'b0;
    end else if (slot_end && next_end) begin
      flow_in_to_merge <= 1'b1;
    end else if (state == SLOTS && !seed_busy && warp_merge_busy) begin
      flow_in_to_merge <= 1'b1;
    end
  end

  // ERRORS
  always_ff @(posedge frame_clk) begin
    if (rst) begin
      error_events <= '0;
    end else begin
      error_events <= errors;
    end
  end

  // ==== CHECKS ====
  // While the frame gate is closed, nothing behind it may be due to change.
  frame_gate_closed_at_rest: assert property (@(posedge clk) disable iff (rst)
    !frame_enable |-> state == LOADING
      && !norm_grad_start && !seed_start && !relax_start && !flow_out_start && !merge_start
      && !norm_grad_done && !seed_done && !relax_done && !flow_out_done && !warp_merge_done && !infill_done
      && !norm_grad_busy && !seed_busy && !relax_busy && !flow_out_busy && !warp_merge_busy && !infill_busy
      && !pyr_wanted && !mos_wanted && !flow_in_wanted && !flow_out_wanted && !bayer_wanted
      && !slot_begin && !hand_on && outputs_empty && errors == '0);

endmodule
