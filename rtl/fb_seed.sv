// Seeding: the seed packet on flow in is copied or upsampled into one flow field.
module fb_seed (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SEQUENCER
  input  logic                start,
  input  logic [9:0]          slot,
  input  logic                upsample,
  input  logic                field,        // 0 field A (F0, F1), 1 field B (F2, F3)
  input  logic [9:0]          next_index,
  input  logic                next_kind,
  output logic                done,
  output logic [3:0]          err,          // missing, long, short, stale

  // FLOW IN
  input  logic [63:0]         s_tdata,
  input  logic                s_tvalid,
  output logic                s_tready,
  input  logic                s_tlast,
  input  logic [9:0]          s_tuser,
  input  logic                s_tdest,

  // F WRITE PORT
  output logic [3:0]          f_ce,
  output logic [3:0]          f_we,
  output logic [3:0][7:0]     f_addr,
  output logic [3:0][111:0]   f_wdata
);

  localparam int COPY_BEATS     = 1024;
  localparam int UPSAMPLE_BEATS = 289;
  localparam int WORDS          = 512;

  // PACKET GATE
  logic [63:0] beat_tdata;
  logic        beat_tvalid;
  logic        beat_tready;
  logic        beat_tlast;
  logic        gate_busy;
  logic        err_stale;
  logic        err_short;
  logic        err_long;
  logic        err_missing;

  fb_packet_gate #(
    .DATA_W (64),
    .LEN_W  (11)
  ) u_gate (
    .clk         (clk),
    .rst         (rst),
    .arm         (start),
    .exp_index   (slot),
    .exp_kind    (1'b0),
    .next_index  (next_index),
    .next_kind   (next_kind),
    .next_any    (1'b0),
    .next_known  (1'b1),
    .length      (upsample ? 11'(UPSAMPLE_BEATS) : 11'(COPY_BEATS)),
    .busy        (gate_busy),
    .s_tdata     (s_tdata),
    .s_tvalid    (s_tvalid),
    .s_tready    (s_tready),
    .s_tlast     (s_tlast),
    .s_tuser     (s_tuser),
    .s_tdest     (s_tdest),
    .m_tdata     (beat_tdata),
    .m_tvalid    (beat_tvalid),
    .m_tready    (beat_tready),
    .m_tlast     (beat_tlast),
    .err_stale   (err_stale),
    .err_short   (err_short),
    .err_long    (err_long),
    .err_missing (err_missing)
  );

  // CONTROL
  // A beat is accepted into the beat register, shifted into the window in the
  // next cycle and turned into words in the two cycles after that. Upsampling
  // writes two words for each beat, so it takes a beat every other cycle.
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        tile_upsample;
  logic        tile_field;
  logic        accept;
  logic        shift_enable;      // window shifts this cycle
  logic        line_enable;       // line buffer takes a beat this cycle
  logic        beat_enable;       // beat register loads this cycle
  logic        unit_enable;
  logic        first_word;        // window gives its first word this cycle
  logic        second_word;       // window gives its second word this cycle
  logic        word_enable;       // word register loads this cycle
  logic [4:0]  next_column;       // beat position of the next beat to shift
  logic [4:0]  next_row;
  logic [4:0]  window_column;     // beat position of the newest beat in the window
  logic [4:0]  window_row;
  logic [9:0]  word_count;
  logic        word_valid;
  logic [3:0]  word_band;
  logic [4:0]  word_row;
  logic        write_enable;
  logic [3:0]  write_select;
  logic [7:0]  write_address;

  assign beat_tready = (state == RUN) && (!tile_upsample || !shift_enable);
  assign accept      = beat_tvalid && beat_tready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start) state_next = RUN;
      RUN:     if (word_valid && (word_count == 10'(WORDS - 1))) state_next = FINISH;
      FINISH:  if (!gate_busy && !write_enable) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // WORD SCHEDULE
  // Copy: beats 2c and 2c+1 of row j give band c of row j after the odd beat.
  // Upsample: beat k of coarse row r completes band k - 1 of fine rows 2r - 1
  // (first word) and 2r (second word).
  always_comb begin
    word_valid = 1'b0;
    word_band  = '0;
    word_row   = '0;
    if (tile_upsample) begin
      word_band = 4'(window_column - 5'd1);
      if (first_word) begin
        word_valid = (window_column != 5'd0) && (window_row != 5'd0);
        word_row   = 5'({window_row, 1'b0} - 6'd1);
      end else if (second_word) begin
        word_valid = (window_column != 5'd0) && (window_row != 5'd16);
        word_row   = 5'({window_row, 1'b0});
      end
    end else begin
      word_band = window_column[4:1];
      word_row  = window_row;
      word_valid = first_word && window_column[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      tile_upsample <= 1'b0;
      tile_field    <= 1'b0;
      done          <= 1'b0;
      err           <= '0;
    end else begin
      state <= state_next;
      done  <= (state == FINISH) && (state_next == IDLE);
      err   <= {err_missing, err_long, err_short, err_stale};
      if (state == IDLE) begin
        tile_upsample <= upsample;
        tile_field    <= field;
      end
    end
  end

  // The enables are registered a cycle ahead so that each gate is driven
  // straight from a register. A copied word is loaded only after the odd
  // beat of its pair, which completes it.
  always_ff @(posedge clk) begin
    unit_enable  <= rst || (state_next != IDLE);
    shift_enable <= !rst && accept;
    line_enable  <= rst || (accept && tile_upsample);
    beat_enable  <= rst || !tile_upsample || !accept;
    word_enable  <= rst || (shift_enable && (tile_upsample || next_column[0]))
                    || (first_word && tile_upsample);
  end

  // CLOCK GATES
  logic unit_clk;
  logic beat_clk;
  logic window_clk;
  logic line_clk;
  logic word_clk;
  logic window_gate_enable;

  // The window gate must also open in reset, so it has an enable of its own
  // beside shift_enable, which resets to 0.
  always_ff @(posedge clk) begin
    window_gate_enable <= rst || accept;
  end

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  fb_clock_gate u_cg_beat (
    .clk         (unit_clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  fb_clock_gate u_cg_window (
    .clk         (unit_clk),
    .enable      (window_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  fb_clock_gate u_cg_line (
    .clk         (unit_clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  fb_clock_gate u_cg_word (
    .clk         (unit_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // POSITIONS AND WRITES
  // The unit clock stops in IDLE, so the counts are cleared in FINISH and
  // hold zero until the next tile starts.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      first_word    <= 1'b0;
      second_word   <= 1'b0;
      next_column   <= '0;
      next_row      <= '0;
      window_column <= '0;
      window_row    <= '0;
      word_count    <= '0;
      write_enable  <= 1'b0;
      write_select  <= '0;
      write_address <= '0;
    end else begin
      first_word  <= shift_enable;
      second_word <= first_word && tile_upsample;

      if (state == FINISH) begin
        next_column <= '0;
        next_row    <= '0;
        word_count  <= '0;
      end else begin
        if (shift_enable) begin
          window_column <= next_column;
          window_row    <= next_row;
          if (next_column == (tile_upsample ? 5'd16 : 5'd31)) begin
            next_column <= '0;
            next_row    <= next_row + 5'd1;
          end else begin
            next_column <= next_column + 5'd1;
          end
        end
        if (word_valid) begin
          word_count <= word_count + 10'd1;
        end
      end

      // Band c of a field lies in bank 2 field + c mod 2 at 32 (c >> 1) + row.
      write_enable  <= word_valid;
      write_select  <= word_valid ? 4'(1) << {tile_field, word_band[0]} : 4'd0;
      write_address <= word_valid ? {word_band[3:1], word_row} : 8'd0;
    end
  end

  // BEAT
  // Loads whenever the gate may offer a beat. A load without a beat is not
  // shifted on, because shift_enable stays clear.
  logic [63:0] beat;

  always_ff @(posedge beat_clk) begin
    beat <= beat_tdata;
  end

  // SATURATE
  logic [1:0][27:0] beat_samples;   // u low, v high

  function automatic logic [13:0] saturate(input logic [15:0] value);
    if ($signed(value) > 16'sd8191) begin
      return 14'h1fff;
    end else if ($signed(value) < -16'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      beat_samples[n] = {saturate(beat[32 * n + 16 +: 16]), saturate(beat[32 * n +: 16])};
    end
  end

  // LINE BUFFER
  // One coarse row of beats in 17 slots written in turn, so that the slot
  // about to be written holds the same beat of the row above. Each slot is
  // written in the cycle after its beat is accepted, like the window.
  localparam int LINE_SLOTS = 17;

  logic [4:0]            line_slot;       // slot of the next beat
  logic [LINE_SLOTS-1:0] slot_enable;
  logic [55:0]           line [0:LINE_SLOTS-1];
  logic [55:0]           line_read;

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < LINE_SLOTS; k++) begin
      slot_enable[k] <= rst || (accept && tile_upsample && (line_slot == 5'(k)));
    end
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      line_slot <= '0;
    end else if (line_slot == 5'(LINE_SLOTS - 1)) begin
      line_slot <= '0;
    end else begin
      line_slot <= line_slot + 5'd1;
    end
  end

  for (genvar k = 0; k < LINE_SLOTS; k++) begin : gen_line
    logic        slot_clk;
    logic [55:0] stored;

    fb_clock_gate u_cg_slot (
      .clk         (unit_clk),
      .enable      (slot_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= beat_samples;
    end

    assign line[k] = stored;
  end

  assign line_read = line[line_slot];

  // WINDOW
  // Samples 0 and 1 come from the previous beat and 2 and 3 from the newest.
  // The row above is only used in upsampling, so it moves with the line.
  logic [3:0][27:0] current;
  logic [3:0][27:0] above;

  always_ff @(posedge window_clk) begin
    current[0] <= current[2];
    current[1] <= current[3];
    current[2] <= beat_samples[0];
    current[3] <= beat_samples[1];
  end

  always_ff @(posedge line_clk) begin
    above[0] <= above[2];
    above[1] <= above[3];
    above[2] <= line_read[27:0];
    above[3] <= line_read[55:28];
  end

  // WORD
  // Fine row 2r takes coarse row r alone and fine row 2r - 1 also the row
  // above, which is coarse row r - 1.
  logic            odd_row;
  logic [111:0]    word_next;
  logic [111:0]    word;

  assign odd_row = first_word;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic signed [13:0] c0;
      logic signed [13:0] c1;
      logic signed [13:0] c2;
      logic signed [13:0] a0;
      logic signed [13:0] a1;
      logic signed [13:0] a2;
      logic signed [15:0] pixel0;
      logic signed [15:0] pixel1;
      logic signed [15:0] pixel2;
      logic signed [15:0] pixel3;
      logic signed [15:0] sum01;
      logic signed [15:0] sum12;

      c0 = current[0][14 * component +: 14];
      c1 = current[1][14 * component +: 14];
      c2 = current[2][14 * component +: 14];
      a0 = above[0][14 * component +: 14];
      a1 = above[1][14 * component +: 14];
      a2 = above[2][14 * component +: 14];

      sum01  = 16'(c0) + 16'(c1);
      sum12  = 16'(c1) + 16'(c2);
      pixel0 = 16'(c0) + (odd_row ? 16'(a0) : 16'(c0));
      pixel2 = 16'(c1) + (odd_row ? 16'(a1) : 16'(c1));
      if (odd_row) begin
        pixel1 = 16'((17'(sum01) + 17'(a0) + 17'(a1) + 17'sd1) >>> 1);
        pixel3 = 16'((17'(sum12) + 17'(a1) + 17'(a2) + 17'sd1) >>> 1);
      end else begin
        pixel1 = sum01;
        pixel3 = sum12;
      end

      if (tile_upsample) begin
        word_next[14 * component +: 14]      = saturate(pixel0);
        word_next[28 + 14 * component +: 14] = saturate(pixel1);
        word_next[56 + 14 * component +: 14] = saturate(pixel2);
        word_next[84 + 14 * component +: 14] = saturate(pixel3);
      end else begin
        word_next[14 * component +: 14]      = current[0][14 * component +: 14];
        word_next[28 + 14 * component +: 14] = current[1][14 * component +: 14];
        word_next[56 + 14 * component +: 14] = current[2][14 * component +: 14];
        word_next[84 + 14 * component +: 14] = current[3][14 * component +: 14];
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  // F WRITE PORT
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      f_we[bank]    = write_select[bank];
      f_ce[bank]    = write_select[bank];
      f_addr[bank]  = write_select[bank] ? write_address : 8'd0;
      f_wdata[bank] = write_select[bank] ? word : 112'd0;
    end
  end

endmodule
