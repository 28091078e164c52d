// Colour-difference infill of the merged tile into RGGB Bayer beats.
module fb_infill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SEQUENCER
  input  logic         start,
  input  logic [9:0]   slot,
  input  logic [6:0]   c0x,
  input  logic [6:0]   c1x,
  input  logic [5:0]   c0y,
  input  logic [5:0]   c1y,
  output logic         done,

  // ENTRIES FROM WARP AND MERGE
  input  logic         e_valid,
  output logic         e_ready,
  input  logic [9:0]   e_tr,
  input  logic [9:0]   e_bl,
  input  logic [9:0]   e_wm,

  // BAYER OUT
  output logic [127:0] bayer_tdata,
  output logic         bayer_tvalid,
  input  logic         bayer_tready,
  output logic         bayer_tlast,
  output logic [9:0]   bayer_tuser
);

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    SIZE,
    SETUP,
    RUN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [6:0] core_width;
  logic [5:0] core_height;
  logic [4:0] first_width;              // width of the first strip
  logic       running;
  logic       out_valid;
  logic       out_last;
  logic       finish;

  assign running     = (state == RUN);
  assign first_width = (core_width >= 7'd16) ? 5'd16 : core_width[4:0];
  assign finish  = out_valid && bayer_tready && out_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start) state_next = SIZE;
      SIZE:    state_next = SETUP;
      SETUP:   state_next = RUN;
      RUN:     if (finish) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      state <= state_next;
      done  <= finish;
    end
  end

  // ROW QUEUE
  // Three rows of a strip are held, each in its own bank. Entry rows fill
  // the banks in turn, and a row leaves once the last Bayer row that reads
  // it has been fetched.
  logic [1:0] rows_held;                // complete rows in the banks
  logic [1:0] rows_held_next;
  logic [1:0] head;                     // bank of the oldest row
  logic [1:0] head_next;
  logic [1:0] tail;                     // bank being filled
  logic [1:0] tail_next;
  logic       row_complete;
  logic [1:0] rows_freed;

  // UNIT GATE
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    unit_enable <= rst || (state_next != IDLE);
  end

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ENTRY SIDE
  // Columns x0 - 1 and x0 + sw are dropped on entry: x0 is even and sw a
  // multiple of 4, so no output of the strip reads them.
  logic [6:0] put_rest;                 // core columns from the strip start
  logic [4:0] put_width;
  logic [4:0] put_column;
  logic [5:0] put_row;
  logic       put_finished;
  logic       put_store;
  logic       put_row_end;
  logic       put_bottom;
  logic [6:0] put_rest_after;
  logic [4:0] put_width_after;
  logic [4:0] put_width_step;
  logic [4:0] put_column_step;
  logic [5:0] put_row_step;
  logic       put_finished_step;
  logic       put_finished_next;
  logic       accept;

  assign accept          = e_valid && e_ready;
  assign row_complete    = accept && put_row_end;
  assign put_rest_after  = put_rest - 7'd16;
  assign put_width_after = (put_rest_after >= 7'd16) ? 5'd16 : put_rest_after[4:0];

  // The position after an accepted entry is formed from registers alone,
  // so that the handshake only selects it.
  always_comb begin
    put_width_step    = put_width;
    put_column_step   = put_column + 5'd1;
    put_row_step      = put_row;
    put_finished_step = put_finished;
    if (put_row_end) begin
      put_column_step = '0;
      put_row_step    = put_row + 6'd1;
      if (put_bottom) begin
        put_row_step = '0;
        if (put_rest <= 7'd16) begin
          put_finished_step = 1'b1;
        end else begin
          put_width_step = put_width_after;
        end
      end
    end
  end

  assign put_finished_next = (state == SETUP) ? 1'b0 : accept ? put_finished_step : put_finished;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      core_width   <= '0;
      core_height  <= '0;
      put_rest     <= '0;
      put_width    <= '0;
      put_column   <= '0;
      put_row      <= '0;
      put_finished <= 1'b0;
      put_store    <= 1'b0;
      put_row_end  <= 1'b0;
      put_bottom   <= 1'b0;
      e_ready      <= 1'b0;
    end else begin
      e_ready <= (state_next == RUN) && !put_finished_next && (rows_held_next != 2'd3);
      if (state == SIZE) begin
        core_width  <= c1x - c0x;
        core_height <= c1y - c0y;
      end
      if (state == SETUP) begin
        put_rest     <= core_width;
        put_width    <= first_width;
        put_column   <= '0;
        put_row      <= '0;
        put_finished <= 1'b0;
        put_store    <= 1'b0;
        put_row_end  <= 1'b0;
        put_bottom   <= 1'b0;
      end else if (accept) begin
        put_width    <= put_width_step;
        put_column   <= put_column_step;
        put_row      <= put_row_step;
        put_finished <= put_finished_step;
        put_store    <= (put_column_step != 5'd0) && (put_column_step != put_width_step + 5'd1);
        put_row_end  <= (put_column_step == put_width_step + 5'd1);
        put_bottom   <= (put_row_step == core_height + 6'd1);
        if (put_row_end && put_bottom) begin
          put_rest <= put_rest_after;
        end
      end
    end
  end

  // BANKS
  // An entry is written in the cycle after it is taken. Each place of a
  // bank has its own gate, opened by a register for that cycle, so the
  // bank needs no load enables. A row completes with its right halo entry,
  // which is not written, so the row's last write has landed by the time
  // the row can be read.
  logic [2:0][15:0][9:0] bank_tr;
  logic [2:0][15:0][9:0] bank_bl;
  logic [2:0][15:0][9:0] bank_wm;
  logic [3:0]            put_slot;
  logic [2:0][15:0]      place_enable;
  logic [9:0]            entry_tr;
  logic [9:0]            entry_bl;
  logic [9:0]            entry_wm;

  assign put_slot = 4'(put_column - 5'd1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int n = 0; n < 16; n++) begin
        place_enable[b][n] <= rst || (accept && put_store && (tail == 2'(b)) && (put_slot == 4'(n)));
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    entry_tr <= e_tr;
    entry_bl <= e_bl;
    entry_wm <= e_wm;
  end

  for (genvar b = 0; b < 3; b++) begin : gen_bank
    for (genvar n = 0; n < 16; n++) begin : gen_place
      logic       place_clk;
      logic [9:0] place_tr;
      logic [9:0] place_bl;
      logic [9:0] place_wm;

      fb_clock_gate u_cg_place (
        .clk         (unit_clk),
        .enable      (place_enable[b][n]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_tr <= entry_tr;
        place_bl <= entry_bl;
        place_wm <= entry_wm;
      end

      assign bank_tr[b][n] = place_tr;
      assign bank_bl[b][n] = place_bl;
      assign bank_wm[b][n] = place_wm;
    end
  end

  // BAYER SIDE
  // A strip of CH rows gives groups 1 to CH + 1. Group g emits the bottom
  // Bayer row of W row g - 1 and then the top Bayer row of W row g, reading
  // entry rows g - 1 and g, which are the two oldest rows held. Group 1 has
  // no bottom row and group CH + 1 no top row.
  logic [6:0] get_rest;
  logic [4:0] get_width;
  logic       get_last_strip;
  logic [5:0] group;
  logic       top_half;
  logic [2:0] pair;                     // two quads of a Bayer row
  logic [1:0] phase;                    // pixel of the pair
  logic       get_finished;
  logic       first_group;
  logic       last_group;
  logic       last_pair;
  logic       token;
  logic       stall;
  logic       group_end;

  assign first_group = (group == 6'd1);
  assign last_group  = (group == core_height + 6'd1);
  assign last_pair   = (pair == 3'(get_width[4:1] - 5'd1));
  assign token       = running && !get_finished && rows_held[1] && !stall;
  assign group_end   = token && (phase == 2'd3) && last_pair && (top_half || last_group);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      get_rest       <= '0;
      get_width      <= '0;
      get_last_strip <= 1'b0;
      group          <= '0;
      top_half       <= 1'b0;
      pair           <= '0;
      phase          <= '0;
      get_finished   <= 1'b0;
    end else if (state == SETUP) begin
      get_rest       <= core_width;
      get_width      <= first_width;
      get_last_strip <= (core_width <= 7'd16);
      group          <= 6'd1;
      top_half       <= 1'b1;
      pair           <= '0;
      phase          <= '0;
      get_finished   <= 1'b0;
    end else if (token) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        if (!last_pair) begin
          pair <= pair + 3'd1;
        end else begin
          pair <= '0;
          if (!top_half && !last_group) begin
            top_half <= 1'b1;
          end else if (!last_group) begin
            group    <= group + 6'd1;
            top_half <= 1'b0;
          end else begin
            group    <= 6'd1;
            top_half <= 1'b1;
            if (get_last_strip) begin
              get_finished <= 1'b1;
            end else begin
              get_rest       <= get_rest - 7'd16;
              get_width      <= ((get_rest - 7'd16) >= 7'd16) ? 5'd16 : 5'(get_rest - 7'd16);
              get_last_strip <= ((get_rest - 7'd16) <= 7'd16);
            end
          end
        end
      end
    end
  end

  // ROW QUEUE COUNTS
  function automatic logic [1:0] bank_after(input logic [1:0] bank, input logic [1:0] step);
    logic [2:0] sum;

    sum = 3'(bank) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign rows_freed     = !group_end ? 2'd0 : (last_group ? 2'd2 : 2'd1);
  assign rows_held_next = (state == SETUP) ? 2'd0 : rows_held + 2'(row_complete) - rows_freed;
  assign head_next      = (state == SETUP) ? 2'd0 : bank_after(head, rows_freed);
  assign tail_next      = (state == SETUP) ? 2'd0 : bank_after(tail, 2'(row_complete));

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      rows_held <= '0;
      head      <= '0;
      tail      <= '0;
    end else begin
      rows_held <= rows_held_next;
      head      <= head_next;
      tail      <= tail_next;
    end
  end

  // FETCH
  // A pair is fetched at its first pixel. The bottom half reads the quads of
  // the oldest row and the top right samples of the row below it, and the
  // top half the quads of the newer row and the bottom left samples of the
  // row above. Wm of a neighbour row outside the core is replaced by the
  // pixel's own Wm.
  logic [1:0] current_bank;
  logic [1:0] other_bank;
  logic [3:0] even_slot;
  logic [3:0] odd_slot;
  logic       clamp;
  logic [9:0] op_tr0;
  logic [9:0] op_bl0;
  logic [9:0] op_m0;
  logic [9:0] op_tr1;
  logic [9:0] op_bl1;
  logic [9:0] op_m1;
  logic [9:0] op_near;                  // colour sample of the neighbour row
  logic [9:0] op_near_wm;               // its Wm, clamped to the core
  logic       f_valid;
  logic       f_top;
  logic [1:0] f_phase;
  logic [2:0] f_pixel;                  // place in the Bayer beat
  logic       f_last;

  function automatic logic [15:0][9:0] bank_row(input logic [2:0][15:0][9:0] banks, input logic [1:0] bank);
    case (bank)
      2'd1:    return banks[1];
      2'd2:    return banks[2];
      default: return banks[0];
    endcase
  endfunction

  logic [15:0][9:0] current_tr;
  logic [15:0][9:0] current_bl;
  logic [15:0][9:0] current_wm;
  logic [15:0][9:0] other_tr;
  logic [15:0][9:0] other_bl;
  logic [15:0][9:0] other_wm;

  assign current_bank = top_half ? bank_after(head, 2'd1) : head;
  assign other_bank   = top_half ? head : bank_after(head, 2'd1);
  assign current_tr   = bank_row(bank_tr, current_bank);
  assign current_bl   = bank_row(bank_bl, current_bank);
  assign current_wm   = bank_row(bank_wm, current_bank);
  assign other_tr     = bank_row(bank_tr, other_bank);
  assign other_bl     = bank_row(bank_bl, other_bank);
  assign other_wm     = bank_row(bank_wm, other_bank);
  assign even_slot    = {pair, 1'b0};
  assign odd_slot     = {pair, 1'b1};
  assign clamp        = top_half ? first_group : last_group;

  always_ff @(posedge unit_clk) begin
    if (token && (phase == 2'd0)) begin
      op_tr0 <= current_tr[even_slot];
      op_bl0 <= current_bl[even_slot];
      op_m0  <= current_wm[even_slot];
      op_tr1 <= current_tr[odd_slot];
      op_bl1 <= current_bl[odd_slot];
      op_m1  <= current_wm[odd_slot];
      if (top_half) begin
        op_near    <= other_bl[even_slot];
        op_near_wm <= clamp ? current_wm[even_slot] : other_wm[even_slot];
      end else begin
        op_near    <= other_tr[odd_slot];
        op_near_wm <= clamp ? current_wm[odd_slot] : other_wm[odd_slot];
      end
    end
    if (rst) begin
      f_valid <= 1'b0;
    end else if (!stall) begin
      f_valid <= token;
    end
    if (!stall) begin
      f_top   <= top_half;
      f_phase <= phase;
      f_pixel <= {pair[0], phase};
      f_last  <= get_last_strip && last_group && last_pair && (phase == 2'd3);
    end
  end

  // SELECT
  // Every output is m + ((a - b + c - d) >>> h). A pass-through has m, b, c
  // and d at zero, a difference from the same row has c and d at zero, and
  // a mean of two differences has h set.
  logic       c_valid;
  logic [2:0] c_pixel;
  logic       c_last;
  logic [9:0] c_m;
  logic [9:0] c_a;
  logic [9:0] c_b;
  logic [9:0] c_c;
  logic [9:0] c_d;
  logic       c_half;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (!stall) begin
      c_valid <= f_valid;
    end
    if (!stall) begin
      c_pixel <= f_pixel;
      c_last  <= f_last;
      c_m     <= '0;
      c_a     <= '0;
      c_b     <= '0;
      c_c     <= '0;
      c_d     <= '0;
      c_half  <= 1'b0;
      case ({f_top, f_phase})
        3'b1_00: begin                  // red, i even
          c_a <= op_tr0;
        end
        3'b1_01: begin                  // green top right, i even
          c_m    <= op_m0;
          c_a    <= op_bl0;
          c_b    <= op_m0;
          c_c    <= op_near;
          c_d    <= op_near_wm;
          c_half <= 1'b1;
        end
        3'b1_10: begin                  // red, i odd
          c_m <= op_m1;
          c_a <= op_tr0;
          c_b <= op_m0;
        end
        3'b1_11: begin                  // green top right, i odd
          c_a <= op_tr1;
        end
        3'b0_00: begin                  // green bottom left, i even
          c_a <= op_bl0;
        end
        3'b0_01: begin                  // blue, i even
          c_m <= op_m0;
          c_a <= op_bl1;
          c_b <= op_m1;
        end
        3'b0_10: begin                  // green bottom left, i odd
          c_m    <= op_m1;
          c_a    <= op_tr1;
          c_b    <= op_m1;
          c_c    <= op_near;
          c_d    <= op_near_wm;
          c_half <= 1'b1;
        end
        default: begin                  // blue, i odd
          c_a <= op_bl1;
        end
      endcase
    end
  end

  // COMPUTE
  logic signed [11:0] difference;
  logic signed [11:0] scaled;
  logic signed [11:0] value;
  logic [9:0]         pixel;

  assign difference = $signed({2'b0, c_a}) - $signed({2'b0, c_b}) + $signed({2'b0, c_c}) - $signed({2'b0, c_d});
  assign scaled     = c_half ? (difference >>> 1) : difference;
  assign value      = $signed({2'b0, c_m}) + scaled;
  assign pixel      = value[11] ? 10'd0 : (value > 12'sd1023) ? 10'd1023 : value[9:0];

  // BEAT
  // Seven pixels wait in the assembly register and the eighth completes the
  // beat. The pipeline holds while a full beat cannot leave.
  logic [6:0][9:0] assembly;
  logic [7:0][9:0] out_pixels;

  assign stall = c_valid && (c_pixel == 3'd7) && out_valid && !bayer_tready;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (out_valid && bayer_tready) begin
        out_valid <= 1'b0;
      end
      if (c_valid && !stall && (c_pixel == 3'd7)) begin
        out_valid <= 1'b1;
        out_last  <= c_last;
      end
    end
    if (c_valid && !stall) begin
      if (c_pixel == 3'd7) begin
        out_pixels <= {pixel, assembly};
      end else begin
        assembly[c_pixel] <= pixel;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      bayer_tdata[16 * n +: 16] = {6'd0, out_pixels[n]};
    end
  end

  assign bayer_tvalid = out_valid;
  assign bayer_tlast  = out_last;
  assign bayer_tuser  = slot;

endmodule
