// Jacobi relaxation of one tile as a pixel stream over 3, 5 or 6 lanes.
module fb_relax_stream #(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic [7:0]        iterations,
  input  logic              field,        // source field of iteration 0
  output logic              done,
  output logic [1:0]        g_ce,
  output logic [1:0][7:0]   g_addr,
  input  logic [1:0][255:0] g_rdata,
  output logic [3:0]        f_ce,
  output logic [3:0]        f_we,
  output logic [3:0][7:0]   f_addr,
  output logic [3:0][111:0] f_wdata,
  input  logic [3:0][111:0] f_rdata
);

  // GEOMETRY
  // Five and six lanes sweep groups of three bands and a last group of four. Three lanes sweep
  // single bands, which keeps the window short enough for the iteration limit.
  localparam bit WIDE = (LANES >= 5);
  localparam int GROUPS = WIDE ? 5 : 16;
  localparam int NARROW = WIDE ? 3 : 1;             // bands in every group but the last
  localparam int BROAD = WIDE ? 4 : 1;              // bands in the last group
  localparam int CENTRE = 4 * BROAD;                // window position of lane 0
  localparam int AHEAD_SHORT = LANES * ((LANES + 4 * NARROW + LANES - 1) / LANES);
  localparam int AHEAD_LONG = LANES * ((LANES + 4 * BROAD + LANES - 1) / LANES);
  localparam int HELD_SHORT = CENTRE + AHEAD_SHORT - LANES;
  localparam int HELD_LONG = CENTRE + AHEAD_LONG - LANES;
  localparam int FILL = AHEAD_SHORT / LANES - 1;    // advances before the first processing cycle
  localparam int LAST_START = 4 * 32 * NARROW * (GROUPS - 1);  // first pixel of the last group
  localparam int WORDS = (LANES == 6) ? 7 : ((LANES == 5) ? 6 : 4);  // main word queue
  localparam int GRADS = WIDE ? 8 : 5;              // gradient word queue
  localparam int RIGHTS = 4;
  localparam int GRAD_BITS = 51;

  // UNIT CLOCK GATE
  logic   start_q;
  logic   root_enable;
  logic   busy;
  logic   unit_clk;

  always_ff @(posedge clk) begin
    if (rst)
      start_q <= 1'b0;
    else
      start_q <= start;
  end

  always_ff @(posedge clk) begin
    root_enable <= rst | start | start_q | busy;
  end

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // GROUP TABLE
  function automatic logic [3:0] first_band(input logic [4:0] group);
    return WIDE ? 4'(3 * group) : group[3:0];
  endfunction

  function automatic logic [3:0] last_band(input logic [4:0] group);
    return WIDE ? ((group == 5'd4) ? 4'd15 : 4'(3 * group + 2)) : group[3:0];
  endfunction

  function automatic logic [5:0] row_pixels(input logic [4:0] group);
    return WIDE ? ((group == 5'd4) ? 6'd16 : 6'd12) : 6'd4;
  endfunction

  // One step along the stream: across the group's bands, then down its rows.
  typedef struct packed {
    logic [4:0] group;
    logic [4:0] row;
    logic [3:0] band;
  } place_t;

  function automatic place_t next_place(input place_t here);
    place_t there;
    there = here;
    if (here.band != last_band(here.group)) begin
      there.band = here.band + 4'd1;
    end else if (here.row != 5'd31) begin
      there.row  = here.row + 5'd1;
      there.band = first_band(here.group);
    end else begin
      there.group = here.group + 5'd1;
      there.row   = 5'd0;
      there.band  = first_band(here.group + 5'd1);
    end
    return there;
  endfunction

  function automatic logic [7:0] word_address(input place_t here);
    return {here.band[3:1], here.row};
  endfunction

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [7:0] remaining;
  logic       done_q;
  logic       last_presented;    // the 512th word of the iteration is on the write port
  logic       read_go;           // the reader may start the next iteration's reads

  assign busy = (state != IDLE);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state     <= IDLE;
      remaining <= '0;
      done_q    <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state)
        IDLE: begin
          if (start_q) begin
            if (iterations == 8'd0) begin
              done_q <= 1'b1;
            end else begin
              state     <= RUN;
              remaining <= iterations;
            end
          end
        end
        RUN: begin
          if (last_presented) begin
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1)
              state <= FINISH;
          end
        end
        FINISH: begin
          state  <= IDLE;
          done_q <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = done_q;

  // The first iteration's reads start on the cycle after start. Each later one starts in the
  // cycle in which the last word of the one before is written, as its first reads reach the
  // banks one cycle later.
  assign read_go = ((state == IDLE) && start_q && (iterations != 8'd0))
                || ((state == RUN) && last_presented && (remaining != 8'd1));

  // READER
  logic       reading;
  logic       issuing;
  logic       read_field;
  logic       issue_field;
  logic [9:0] main_count;        // main words issued
  place_t     main_place;
  logic       right_done;
  logic [4:0] right_group;
  logic [4:0] right_row;
  logic [9:0] grad_count;
  place_t     grad_place;

  logic [3:0] word_reserved;     // main queue entries reserved or full
  logic [2:0] right_reserved;
  logic [3:0] grad_reserved;
  logic [1:0] word_pops;
  logic       right_pop;
  logic [1:0] grad_pops;

  place_t     main_second;
  place_t     grad_second;
  logic       first_kept;
  logic       second_kept;
  logic       right_eligible;
  logic       right_late;
  logic       right_issue;
  logic [3:0] right_band;
  logic       right_parity;
  logic       first_issue;
  logic       second_issue;
  logic       grad_first_issue;
  logic       grad_second_issue;
  logic [1:0] main_issues;
  logic [1:0] grad_issues;

  assign main_second = next_place(main_place);
  assign grad_second = next_place(grad_place);
  assign first_kept  = (main_place.row == 5'd0) && (main_place.group != 5'd0)
                    && (main_place.band == first_band(main_place.group));
  assign second_kept = (main_second.row == 5'd0) && (main_second.group != 5'd0)
                    && (main_second.band == first_band(main_second.group));

  // The right word of a row may be read once the main words have reached that row, and takes a
  // bank that they leave free. The right word of row 0 replaces the kept word, so it waits until
  // the group's first main word has taken the kept one.
  assign right_eligible = issuing && !right_done && (right_reserved < 3'(RIGHTS))
                       && ((right_group < main_place.group)
                        || ((right_group == main_place.group) && (right_row <= main_place.row)
                         && !((right_row == 5'd0) && first_kept))
                        || (main_count == 10'd512));
  assign right_band   = last_band(right_group) + 4'd1;
  assign right_parity = right_band[0];

  // A right word that has fallen a row behind the main words goes first.
  assign right_late = (right_group < main_place.group)
                   || ((right_group == main_place.group) && (right_row < main_place.row))
                   || (main_count == 10'd512);

  always_comb begin
    logic first_bank_free;
    logic second_bank_free;
    logic right_first;
    right_first      = right_eligible && right_late;
    first_bank_free  = first_kept || !(right_first && (main_place.band[0] == right_parity));
    second_bank_free = second_kept || !(right_first && (main_second.band[0] == right_parity));
    first_issue  = issuing && (main_count != 10'd512) && (word_reserved < 4'(WORDS)) && first_bank_free;
    second_issue = first_issue && (main_count != 10'd511) && (word_reserved < 4'(WORDS - 1)) && second_bank_free
                && (first_kept || second_kept || (main_second.band[0] != main_place.band[0]));
    right_issue  = right_first
                || (right_eligible
                 && !(first_issue && !first_kept && (main_place.band[0] == right_parity))
                 && !(second_issue && !second_kept && (main_second.band[0] == right_parity)));
    main_issues  = 2'(first_issue) + 2'(second_issue);

    grad_first_issue  = issuing && (grad_count != 10'd512) && (grad_reserved < 4'(GRADS));
    grad_second_issue = grad_first_issue && (grad_count != 10'd511) && (grad_reserved < 4'(GRADS - 1))
                     && (grad_second.band[0] != grad_place.band[0]);
    grad_issues       = 2'(grad_first_issue) + 2'(grad_second_issue);
  end

  // Pointers return to the start of the stream as soon as an iteration's reads are out, so that
  // the next iteration can issue in the cycle that read_go rises.
  assign issuing     = reading || read_go;
  assign issue_field = reading ? read_field : ((state == IDLE) ? field : read_field);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      reading     <= 1'b0;
      read_field  <= 1'b0;
      main_count  <= '0;
      main_place  <= '0;
      right_done  <= 1'b0;
      right_group <= '0;
      right_row   <= '0;
      grad_count  <= '0;
      grad_place  <= '0;
    end else if (issuing) begin
      reading    <= 1'b1;
      read_field <= issue_field;
      main_count <= main_count + 10'(main_issues);
      if (second_issue)
        main_place <= next_place(main_second);
      else if (first_issue)
        main_place <= main_second;
      if (right_issue) begin
        right_row <= right_row + 5'd1;
        if (right_row == 5'd31) begin
          right_group <= right_group + 5'd1;
          right_done  <= (right_group == 5'(GROUPS - 2));
        end
      end
      grad_count <= grad_count + 10'(grad_issues);
      if (grad_second_issue)
        grad_place <= next_place(grad_second);
      else if (grad_first_issue)
        grad_place <= grad_second;
      // The next iteration reads the field that this one writes.
      if ((main_count + 10'(main_issues) == 10'd512) && (right_done || (right_issue && (right_group == 5'(GROUPS - 2)) && (right_row == 5'd31)))
          && (grad_count + 10'(grad_issues) == 10'd512)) begin
        reading     <= 1'b0;
        read_field  <= ~issue_field;
        main_count  <= '0;
        main_place  <= '0;
        right_done  <= 1'b0;
        right_group <= '0;
        right_row   <= '0;
        grad_count  <= '0;
        grad_place  <= '0;
      end
    end
  end

  // READ REQUESTS
  logic [3:0]      f_read_ce;
  logic [3:0][7:0] f_read_addr;
  logic [1:0]      g_ce_q;
  logic [1:0][7:0] g_addr_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      f_read_ce   <= '0;
      f_read_addr <= '0;
      g_ce_q      <= '0;
      g_addr_q    <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        f_read_ce[b]   <= 1'b0;
        f_read_addr[b] <= 8'd0;
        if (b[1] == issue_field) begin
          if (first_issue && !first_kept && (main_place.band[0] == b[0])) begin
            f_read_ce[b]   <= 1'b1;
            f_read_addr[b] <= word_address(main_place);
          end else if (second_issue && !second_kept && (main_second.band[0] == b[0])) begin
            f_read_ce[b]   <= 1'b1;
            f_read_addr[b] <= word_address(main_second);
          end else if (right_issue && (right_parity == b[0])) begin
            f_read_ce[b]   <= 1'b1;
            f_read_addr[b] <= {right_band[3:1], right_row};
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        g_ce_q[p]   <= 1'b0;
        g_addr_q[p] <= 8'd0;
        if (grad_first_issue && (grad_place.band[0] == p[0])) begin
          g_ce_q[p]   <= 1'b1;
          g_addr_q[p] <= word_address(grad_place);
        end else if (grad_second_issue && (grad_second.band[0] == p[0])) begin
          g_ce_q[p]   <= 1'b1;
          g_addr_q[p] <= word_address(grad_second);
        end
      end
    end
  end

  assign g_ce   = g_ce_q;
  assign g_addr = g_addr_q;

  // READ TOKENS
  // A token follows each request to the cycle in which the macro drives its data. The queue
  // slot it names moves down with every pop on the way.
  typedef struct packed {
    logic       valid;
    logic       kept;
    logic [1:0] bank;
    logic [3:0] slot;
  } token_t;

  token_t [1:0] word_token0;
  token_t [1:0] word_token1;
  token_t       right_token0;
  token_t       right_token1;
  logic         right_keep0;
  logic         right_keep1;
  token_t [1:0] grad_token0;
  token_t [1:0] grad_token1;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_token0  <= '0;
      word_token1  <= '0;
      right_token0 <= '0;
      right_token1 <= '0;
      right_keep0  <= 1'b0;
      right_keep1  <= 1'b0;
      grad_token0  <= '0;
      grad_token1  <= '0;
    end else begin
      word_token0[0] <= '{first_issue, first_kept, {issue_field, main_place.band[0]}, word_reserved - 4'(word_pops)};
      word_token0[1] <= '{second_issue, second_kept, {issue_field, main_second.band[0]}, word_reserved + 4'd1 - 4'(word_pops)};
      right_token0   <= '{right_issue, 1'b0, {issue_field, right_parity}, 4'(right_reserved) - 4'(right_pop)};
      right_keep0    <= right_issue && (right_row == 5'd0);
      grad_token0[0] <= '{grad_first_issue, 1'b0, {1'b0, grad_place.band[0]}, grad_reserved - 4'(grad_pops)};
      grad_token0[1] <= '{grad_second_issue, 1'b0, {1'b0, grad_second.band[0]}, grad_reserved + 4'd1 - 4'(grad_pops)};
      for (int k = 0; k < 2; k++) begin
        word_token1[k]      <= word_token0[k];
        word_token1[k].slot <= word_token0[k].slot - 4'(word_pops);
        grad_token1[k]      <= grad_token0[k];
        grad_token1[k].slot <= grad_token0[k].slot - 4'(grad_pops);
      end
      right_token1      <= right_token0;
      right_token1.slot <= right_token0.slot - 4'(right_pop);
      right_keep1       <= right_keep0;
    end
  end

  // KEPT WORD
  // The right word of row 0 is also the first main word of the next group.
  logic [111:0] kept;

  always_ff @(posedge unit_clk) begin
    if (right_keep1)
      kept <= f_rdata[right_token1.bank];
  end

  // MAIN WORD QUEUE
  // Entry 0 is always the head. Pops shift the queue, and returning data lands in the entry
  // that its token names after this cycle's pops.
  logic [WORDS-1:0]        word_valid;
  logic [WORDS-1:0][111:0] word_data;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_valid    <= '0;
      word_reserved <= '0;
    end else begin
      for (int e = 0; e < WORDS; e++) begin
        if (e + int'(word_pops) < WORDS)
          word_valid[e] <= word_valid[e + int'(word_pops)];
        else
          word_valid[e] <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (word_token1[k].valid && (word_token1[k].slot - 4'(word_pops) == 4'(e)))
            word_valid[e] <= 1'b1;
        end
      end
      word_reserved <= word_reserved + 4'(main_issues) - 4'(word_pops);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < WORDS; e++) begin
      if (e + int'(word_pops) < WORDS)
        word_data[e] <= word_data[e + int'(word_pops)];
      for (int k = 0; k < 2; k++) begin
        if (word_token1[k].valid && (word_token1[k].slot - 4'(word_pops) == 4'(e)))
          word_data[e] <= word_token1[k].kept ? kept : f_rdata[word_token1[k].bank];
      end
    end
  end

  // RIGHT WORD QUEUE
  logic [RIGHTS-1:0]       right_valid;
  logic [RIGHTS-1:0][27:0] right_data;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      right_valid    <= '0;
      right_reserved <= '0;
    end else begin
      for (int e = 0; e < RIGHTS; e++) begin
        if (e + int'(right_pop) < RIGHTS)
          right_valid[e] <= right_valid[e + int'(right_pop)];
        else
          right_valid[e] <= 1'b0;
        if (right_token1.valid && (right_token1.slot - 4'(right_pop) == 4'(e)))
          right_valid[e] <= 1'b1;
      end
      right_reserved <= right_reserved + 3'(right_issue) - 3'(right_pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < RIGHTS; e++) begin
      if (e + int'(right_pop) < RIGHTS)
        right_data[e] <= right_data[e + int'(right_pop)];
      if (right_token1.valid && (right_token1.slot - 4'(right_pop) == 4'(e)))
        right_data[e] <= f_rdata[right_token1.bank][27:0];
    end
  end

  // GRADIENT WORD QUEUE
  logic [GRADS-1:0]                       grad_valid;
  logic [GRADS-1:0][3:0][GRAD_BITS-1:0]   grad_data;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      grad_valid    <= '0;
      grad_reserved <= '0;
    end else begin
      for (int e = 0; e < GRADS; e++) begin
        if (e + int'(grad_pops) < GRADS)
          grad_valid[e] <= grad_valid[e + int'(grad_pops)];
        else
          grad_valid[e] <= 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (grad_token1[k].valid && (grad_token1[k].slot - 4'(grad_pops) == 4'(e)))
            grad_valid[e] <= 1'b1;
        end
      end
      grad_reserved <= grad_reserved + 4'(grad_issues) - 4'(grad_pops);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < GRADS; e++) begin
      if (e + int'(grad_pops) < GRADS)
        grad_data[e] <= grad_data[e + int'(grad_pops)];
      for (int k = 0; k < 2; k++) begin
        if (grad_token1[k].valid && (grad_token1[k].slot - 4'(grad_pops) == 4'(e)))
          for (int p = 0; p < 4; p++)
            grad_data[e][p] <= g_rdata[grad_token1[k].bank[0]][64*p +: GRAD_BITS];
      end
    end
  end

  // STREAM POSITION
  // fed counts pixels put into the window, done_pixels those taken by the lanes.
  logic        running_sweep;    // fill, processing or flush of an iteration
  logic [11:0] fed;
  logic [11:0] done_pixels;
  logic [2:0]  filled;           // advances of the fill
  logic        long_mode;        // window reaches the last group's lower neighbours
  place_t      lane_place;       // group and row of lane 0's pixel
  logic [5:0]  lane_column;      // pixel of lane 0 within its group row

  logic [1:0]  offset;
  logic [3:0]  take;             // pixels put in this advance
  logic [1:0]  words_needed;
  logic        feed_ready;
  logic        processing_due;
  logic        grow;
  logic        processing;
  logic        advance;
  logic [3:0]  lane_count;       // lanes with a pixel this cycle
  logic [1:0]  grad_offset;
  logic [1:0]  grads_needed;
  logic        grad_ready;
  logic        right_needed;
  logic        right_ready;
  logic [5:0]  last_lane;        // lane on the last column of its group row, if below LANES

  assign offset     = fed[1:0];
  assign take       = (fed >= 12'd2048) ? 4'd0 : ((12'd2048 - fed < 12'(LANES)) ? 4'(12'd2048 - fed) : 4'(LANES));
  assign words_needed = 2'((5'(offset) + 5'(take) + 5'd3) >> 2);
  assign word_pops  = advance ? 2'((5'(offset) + 5'(take)) >> 2) : 2'd0;
  assign feed_ready = (words_needed == 2'd0) || ((words_needed == 2'd1) && word_valid[0])
                   || ((words_needed == 2'd2) && word_valid[0] && word_valid[1]);

  assign processing_due = running_sweep && (filled == 3'(FILL)) && (done_pixels < 12'd2048);
  assign grow           = processing_due && !long_mode && (AHEAD_LONG != AHEAD_SHORT)
                       && (done_pixels + 12'(LANES) > 12'(LAST_START));
  assign lane_count     = (12'd2048 - done_pixels < 12'(LANES)) ? 4'(12'd2048 - done_pixels) : 4'(LANES);

  assign grad_offset  = done_pixels[1:0];
  assign grads_needed = 2'((5'(grad_offset) + 5'(lane_count) + 5'd3) >> 2);
  assign grad_ready   = ((grads_needed == 2'd1) && grad_valid[0])
                     || ((grads_needed == 2'd2) && grad_valid[0] && grad_valid[1]);

  assign last_lane    = row_pixels(lane_place.group) - 6'd1 - lane_column;
  assign right_needed = (last_lane < 6'(LANES)) && (4'(last_lane) < lane_count)
                     && (lane_place.group != 5'(GROUPS - 1));
  assign right_ready  = !right_needed || right_valid[0];

  assign advance    = running_sweep && feed_ready
                   && (!processing_due || grow || (grad_ready && right_ready));
  assign processing = advance && processing_due && !grow;
  assign grad_pops  = processing ? 2'((5'(grad_offset) + 5'(lane_count)) >> 2) : 2'd0;
  assign right_pop  = processing && right_needed;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      running_sweep <= 1'b0;
      fed           <= '0;
      done_pixels   <= '0;
      filled        <= '0;
      long_mode     <= 1'b0;
      lane_place    <= '0;
      lane_column   <= '0;
    end else begin
      if (read_go)
        running_sweep <= 1'b1;
      if (advance) begin
        if (take != 4'd0)
          fed <= fed + 12'(take);
        if (filled != 3'(FILL))
          filled <= filled + 3'd1;
        if (grow)
          long_mode <= 1'b1;
      end
      if (processing) begin
        if (done_pixels + 12'(lane_count) == 12'd2048) begin
          // Ready for the next iteration's first data.
          running_sweep <= read_go;
          fed           <= '0;
          done_pixels   <= '0;
          filled        <= '0;
          long_mode     <= 1'b0;
          lane_place    <= '0;
          lane_column   <= '0;
        end else begin
          done_pixels <= done_pixels + 12'(LANES);
          if (lane_column + 6'(LANES) >= row_pixels(lane_place.group)) begin
            lane_column <= lane_column + 6'(LANES) - row_pixels(lane_place.group);
            if (lane_place.row == 5'd31) begin
              lane_place.group <= lane_place.group + 5'd1;
              lane_place.row   <= 5'd0;
            end else begin
              lane_place.row <= lane_place.row + 5'd1;
            end
          end else begin
            lane_column <= lane_column + 6'(LANES);
          end
        end
      end
    end
  end

  // WINDOW
  // Positions below the held count are registers. The newest LANES positions are the head of
  // the word queue, cut at the pixel offset.
  localparam int HELD = HELD_LONG;
  logic [HELD-1:0][27:0]  window;
  logic [LANES-1:0][27:0] top;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (offset + k < 4)
        top[k] = word_data[0][28*(offset + k) +: 28];
      else
        top[k] = word_data[1][28*(offset + k - 4) +: 28];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (advance) begin
      for (int i = 0; i < HELD; i++) begin
        if (grow) begin
          if (i >= HELD_SHORT)
            window[i] <= top[i - HELD_SHORT];
        end else if (!long_mode) begin
          if (i + LANES < HELD_SHORT)
            window[i] <= window[i + LANES];
          else if (i < HELD_SHORT)
            window[i] <= top[i + LANES - HELD_SHORT];
        end else begin
          if (i + LANES < HELD_LONG)
            window[i] <= window[i + LANES];
          else
            window[i] <= top[i + LANES - HELD_LONG];
        end
      end
    end
  end

  function automatic logic [27:0] tap(input int position, input bit long_window);
    int held;
    held = long_window ? HELD_LONG : HELD_SHORT;
    if (position < held)
      return window[position];
    return top[position - held];
  endfunction

  // COLUMN BUFFER
  // Entry y holds the last column of row y of the previous group.
  logic [31:0][27:0] column;
  logic [4:0]        column_read;
  logic [27:0]       column_pixel;

  assign column_read  = (lane_column == 6'd0) ? lane_place.row : (lane_place.row + 5'd1);
  assign column_pixel = column[column_read];

  always_ff @(posedge unit_clk) begin
    if (processing && (last_lane < 6'(LANES)) && (4'(last_lane) < lane_count)) begin
      for (int j = 0; j < LANES; j++) begin
        if (last_lane == 6'(j))
          column[lane_place.row] <= window[CENTRE + j];
      end
    end
  end

  // NEIGHBOURS
  // Outside the tile a neighbour is replaced by the pixel itself.
  logic [LANES-1:0][27:0]          near_left;
  logic [LANES-1:0][27:0]          near_right;
  logic [LANES-1:0][27:0]          near_up;
  logic [LANES-1:0][27:0]          near_down;
  logic [LANES-1:0][GRAD_BITS-1:0] near_grad;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic        wrap;
      logic [4:0]  group;
      logic [4:0]  row;
      logic [5:0]  column_index;
      logic        broad;
      logic [27:0] centre;

      wrap         = (lane_column + 6'(j) >= row_pixels(lane_place.group));
      column_index = wrap ? (lane_column + 6'(j) - row_pixels(lane_place.group)) : (lane_column + 6'(j));
      row          = wrap ? ((lane_place.row == 5'd31) ? 5'd0 : lane_place.row + 5'd1) : lane_place.row;
      group        = (wrap && (lane_place.row == 5'd31)) ? lane_place.group + 5'd1 : lane_place.group;
      broad        = WIDE && (group == 5'(GROUPS - 1));
      centre       = window[CENTRE + j];

      if (column_index == 6'd0)
        near_left[j] = (group == 5'd0) ? centre : column_pixel;
      else
        near_left[j] = window[CENTRE + j - 1];

      if (column_index == row_pixels(group) - 6'd1)
        near_right[j] = (group == 5'(GROUPS - 1)) ? centre : right_data[0];
      else
        near_right[j] = window[CENTRE + j + 1];

      if (row == 5'd0)
        near_up[j] = centre;
      else if (broad)
        near_up[j] = window[CENTRE + j - 4 * BROAD];
      else
        near_up[j] = window[CENTRE + j - 4 * NARROW];

      if (row == 5'd31)
        near_down[j] = centre;
      else if (broad)
        near_down[j] = tap(CENTRE + j + 4 * BROAD, 1'b1);
      else if (long_mode)
        near_down[j] = tap(CENTRE + j + 4 * NARROW, 1'b1);
      else
        near_down[j] = tap(CENTRE + j + 4 * NARROW, 1'b0);

      if (grad_offset + j < 4)
        near_grad[j] = grad_data[0][grad_offset + j];
      else
        near_grad[j] = grad_data[1][grad_offset + j - 4];
    end
  end

  // LANE ENABLES
  // Stage 2 is open for the whole sweep, since whether the next cycle processes is known only
  // in that cycle. Later stages open behind valid pixels.
  logic [9:2]            lane_enable;
  logic [9:2]            valid;
  logic [9:2][3:0]       valid_count;

  always_ff @(posedge unit_clk) begin
    lane_enable[2] <= rst | running_sweep | read_go;
    lane_enable[3] <= rst | processing;
    for (int s = 4; s <= 9; s++)
      lane_enable[s] <= rst | valid[s-2];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid       <= '0;
      valid_count <= '0;
    end else begin
      valid[2]       <= processing;
      valid_count[2] <= lane_count;
      for (int s = 3; s <= 9; s++) begin
        valid[s]       <= valid[s-1];
        valid_count[s] <= valid_count[s-1];
      end
    end
  end

  // LANES (STAGES 2 TO 9)
  logic [LANES-1:0][27:0] lane_flow;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    fb_lane u_lane (
      .clk          (unit_clk),
      .scan_en      (scan_en),
      .stage_enable (lane_enable),
      .left         (near_left[j]),
      .right        (near_right[j]),
      .up           (near_up[j]),
      .down         (near_down[j]),
      .grad         (near_grad[j]),
      .flow         (lane_flow[j])
    );
  end

  // WRITE WORDS
  // Results are put back into words in stream order. Each parity of band has a write register
  // and one more entry for the rare cycle that completes two words of one parity.
  logic [2:0][27:0]  pending;
  logic [1:0]        pending_count;
  place_t            write_place;
  logic [1:0][111:0] new_word;
  logic [1:0]        new_words;
  logic [9:0]        presented;
  logic              write_field;

  logic [1:0]        queue_valid0;
  logic [1:0]        queue_valid1;
  logic [1:0][7:0]   queue_addr0;
  logic [1:0][7:0]   queue_addr1;
  logic [1:0][111:0] queue_data0;
  logic [1:0][111:0] queue_data1;

  always_comb begin
    logic [9:0][27:0] merged;
    logic [3:0]       total;
    merged = '0;
    for (int k = 0; k < 10; k++) begin
      if (k < pending_count)
        merged[k] = pending[k];
      else if (k - pending_count < LANES)
        merged[k] = lane_flow[k - pending_count];
    end
    total     = valid[9] ? 4'(pending_count) + valid_count[9] : 4'(pending_count);
    new_words = 2'(total >> 2);
    for (int w = 0; w < 2; w++)
      new_word[w] = {merged[4*w+3], merged[4*w+2], merged[4*w+1], merged[4*w]};
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pending_count <= '0;
    end else if (valid[9]) begin
      pending_count <= 2'(4'(pending_count) + valid_count[9]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid[9]) begin
      for (int k = 0; k < 3; k++) begin
        logic [3:0] source;
        source = 4'(4 * new_words) + 4'(k);
        if (source < 4'(pending_count))
          pending[k] <= pending[source];
        else if (source - 4'(pending_count) < 4'(LANES))
          pending[k] <= lane_flow[source - 4'(pending_count)];
      end
    end
  end

  place_t word_place [2];

  assign word_place[0] = write_place;
  assign word_place[1] = next_place(write_place);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_place  <= '0;
      queue_valid0 <= '0;
      queue_valid1 <= '0;
      presented    <= '0;
      write_field  <= 1'b0;
    end else begin
      if ((state == IDLE) && start_q)
        write_field <= ~field;
      else if (last_presented)
        write_field <= ~write_field;

      if (new_words == 2'd2)
        write_place <= next_place(word_place[1]);
      else if (new_words == 2'd1)
        write_place <= word_place[1];
      if (last_presented)
        write_place <= '0;

      for (int p = 0; p < 2; p++) begin
        logic [1:0] waiting;
        waiting = 2'(queue_valid1[p]);
        queue_valid0[p] <= queue_valid1[p];
        queue_valid1[p] <= 1'b0;
        for (int w = 0; w < 2; w++) begin
          if ((2'(w) < new_words) && (word_place[w].band[0] == p[0])) begin
            if (waiting == 2'd0)
              queue_valid0[p] <= 1'b1;
            else
              queue_valid1[p] <= 1'b1;
            waiting = waiting + 2'd1;
          end
        end
      end

      presented <= last_presented ? 10'd0 : presented + 10'(queue_valid0[0]) + 10'(queue_valid0[1]);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] waiting;
      waiting = 2'(queue_valid1[p]);
      if (queue_valid1[p]) begin
        queue_addr0[p] <= queue_addr1[p];
        queue_data0[p] <= queue_data1[p];
      end
      for (int w = 0; w < 2; w++) begin
        if ((2'(w) < new_words) && (word_place[w].band[0] == p[0])) begin
          if (waiting == 2'd0) begin
            queue_addr0[p] <= word_address(word_place[w]);
            queue_data0[p] <= new_word[w];
          end else begin
            queue_addr1[p] <= word_address(word_place[w]);
            queue_data1[p] <= new_word[w];
          end
          waiting = waiting + 2'd1;
        end
      end
    end
  end

  assign last_presented = (presented + 10'(queue_valid0[0]) + 10'(queue_valid0[1]) == 10'd512);

  // PORTS
  // Requests are zero on every bank that is not accessed, for the OR-combined buses of the top.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic write_bank;
      write_bank = (b[1] == write_field) && queue_valid0[b[0]];
      f_ce[b]    = f_read_ce[b] | write_bank;
      f_we[b]    = write_bank;
      f_addr[b]  = f_read_addr[b] | (write_bank ? queue_addr0[b[0]] : 8'd0);
      f_wdata[b] = write_bank ? queue_data0[b[0]] : 112'd0;
    end
  end

endmodule
