// Normalize and gradient: halo pixels in, gradient words out to G0 and G1.
module fb_norm_grad (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SEQUENCER
  input  logic [11:0]  ratio,
  input  logic [15:0]  alpha,
  input  logic         start,
  input  logic         skip,         // the tile is not relaxed
  input  logic [9:0]   slot,
  input  logic [9:0]   next_slot,
  output logic         done,
  output logic [3:0]   err,          // missing, long, short, stale

  // PYRAMID IN
  input  logic [127:0] s_tdata,
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic         s_tlast,
  input  logic [9:0]   s_tuser,

  // G WRITE PORT
  output logic [1:0]   g_we,
  output logic [7:0]   g_addr,
  output logic [255:0] g_wdata
);

  localparam int HALO_LAST_COLUMN = 65;
  localparam int HALO_LAST_ROW    = 33;

  // PACKET GATE
  logic [127:0] beat_tdata;
  logic         beat_tvalid;
  logic         beat_tready;
  logic         beat_tlast;
  logic         gate_busy;
  logic         err_stale;
  logic         err_short;
  logic         err_long;
  logic         err_missing;

  fb_packet_gate #(
    .DATA_W (128),
    .LEN_W  (11)
  ) u_gate (
    .clk         (clk),
    .rst         (rst),
    .arm         (start),
    .exp_index   (slot),
    .exp_kind    (1'b0),
    .next_index  (next_slot),
    .next_kind   (1'b0),
    .next_any    (1'b0),
    .next_known  (1'b1),
    .length      (11'd374),
    .busy        (gate_busy),
    .s_tdata     (s_tdata),
    .s_tvalid    (s_tvalid),
    .s_tready    (s_tready),
    .s_tlast     (s_tlast),
    .s_tuser     (s_tuser),
    .s_tdest     (1'b0),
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
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        beat_full;             // a beat with unread pixels is held
  logic        beat_full_next;
  logic [2:0]  pixel_index;           // next pixel of the held beat
  logic [2:0]  pixel_index_next;
  logic [6:0]  column;                // halo coordinates of the next pixel
  logic [5:0]  row;
  logic        take_pixel;
  logic        last_pixel;
  logic        step;                  // the pipeline moves this cycle
  logic        output_valid;          // a tile pixel leaves the reciprocal
  logic [10:0] packed_count;
  logic        word_complete;
  logic        unit_enable;
  logic        step_enable;
  logic        beat_enable;
  logic        write_enable;
  logic [3:0]  write_data_enable;     // copies of write_enable, one per pixel
  logic        write_bank;
  logic [7:0]  write_address;
  logic [11:0] tile_ratio;
  logic [15:0] tile_alpha;
  logic        tile_skip;
  logic        skip_next;

  assign take_pixel  = (state == RUN) && beat_full;
  assign last_pixel  = take_pixel && (column == 7'(HALO_LAST_COLUMN)) && (row == 6'(HALO_LAST_ROW));
  assign beat_tready = !beat_full || (pixel_index == 3'd5);
  assign step        = step_enable;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:   if (start) state_next = RUN;
      RUN:    if (last_pixel) state_next = tile_skip ? FINISH : DRAIN;
      DRAIN:  if (step && output_valid && (packed_count == 11'd2047)) state_next = FINISH;
      FINISH: if (!gate_busy && !write_enable) state_next = IDLE;
      default: state_next = IDLE;
    endcase

    beat_full_next   = beat_full;
    pixel_index_next = pixel_index;
    if (beat_tready) begin
      beat_full_next = beat_tvalid;
    end
    if (take_pixel) begin
      pixel_index_next = (pixel_index == 3'd5) ? 3'd0 : pixel_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      done       <= 1'b0;
      err        <= '0;
      tile_ratio <= '0;
      tile_alpha <= '0;
      tile_skip  <= 1'b0;
    end else begin
      state <= state_next;
      done  <= (state == FINISH) && (state_next == IDLE);
      err   <= {err_missing, err_long, err_short, err_stale};
      if (state == IDLE) begin
        tile_ratio <= ratio;
        tile_alpha <= alpha;
        tile_skip  <= skip;
      end
    end
  end

  assign word_complete = step && output_valid && (packed_count[1:0] == 2'd3);

  // The gate enables are registered a cycle ahead from the next-state values,
  // so that no logic sits between an enable register and its gate. A tile
  // without iterations never reads its gradients, so its pixels are counted
  // off the packet without loading the beat or moving the pipeline.
  assign skip_next = (state == IDLE) ? skip : tile_skip;

  always_ff @(posedge clk) begin
    unit_enable <= rst || (state_next != IDLE);
    step_enable <= rst || (!skip_next && ((state_next == DRAIN) || ((state_next == RUN) && beat_full_next)));
    beat_enable <= rst || (!skip_next && (!beat_full_next || (pixel_index_next == 3'd5)));
  end

  // CLOCK GATES
  logic unit_clk;
  logic step_clk;
  logic beat_clk;

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  fb_clock_gate u_cg_step (
    .clk         (unit_clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  fb_clock_gate u_cg_beat (
    .clk         (unit_clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // COUNTS
  // The unit clock stops in IDLE, so the counts are cleared in FINISH and
  // hold zero until the next tile starts.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_full         <= 1'b0;
      pixel_index       <= 3'd0;
      column            <= '0;
      row               <= '0;
      packed_count      <= '0;
      write_enable      <= 1'b0;
      write_data_enable <= '0;
      write_bank        <= 1'b0;
      write_address     <= '0;
    end else begin
      beat_full   <= beat_full_next;
      pixel_index <= pixel_index_next;

      if (state == FINISH) begin
        column       <= '0;
        row          <= '0;
        packed_count <= '0;
      end else begin
        if (take_pixel) begin
          if (column == 7'(HALO_LAST_COLUMN)) begin
            column <= '0;
            row    <= row + 6'd1;
          end else begin
            column <= column + 7'd1;
          end
        end
        if (step && output_valid) begin
          packed_count <= packed_count + 11'd1;
        end
      end

      // Tile pixel i = packed_count[5:0] of row j = packed_count[10:6] completes
      // band i >> 2, which goes to bank (i >> 2) mod 2 at 32 (i >> 3) + j.
      write_enable      <= word_complete;
      write_data_enable <= {4{word_complete}};
      write_bank        <= word_complete && packed_count[2];
      write_address     <= word_complete ? {packed_count[5:3], packed_count[10:6]} : 8'd0;
    end
  end

  // BEAT
  // The beat register loads whenever the gate is offered a beat. A load
  // without a valid beat is harmless because beat_full stays clear.
  logic [119:0] beat;

  always_ff @(posedge beat_clk) begin
    beat <= beat_tdata[119:0];
  end

  // PIXEL SELECT
  logic [19:0] pixel_fields;
  logic [9:0]  select_long;
  logic [9:0]  select_short;
  logic        select_flag;           // pixel has a tile pixel to finish

  always_comb begin
    case (pixel_index)
      3'd0:    pixel_fields = beat[19:0];
      3'd1:    pixel_fields = beat[39:20];
      3'd2:    pixel_fields = beat[59:40];
      3'd3:    pixel_fields = beat[79:60];
      3'd4:    pixel_fields = beat[99:80];
      default: pixel_fields = beat[119:100];
    endcase
  end

  always_ff @(posedge step_clk) begin
    select_long  <= pixel_fields[9:0];
    select_short <= pixel_fields[19:10];
    if (rst) begin
      select_flag <= 1'b0;
    end else begin
      select_flag <= take_pixel && (column >= 7'd2) && (row >= 6'd2);
    end
  end

  // SCALE
  // The product L * R is formed from two halves of R, then summed and rounded.
  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [9:0]  product_short;
  logic        product_flag;
  logic [21:0] scaled_sum;
  logic [9:0]  scaled_long;
  logic [9:0]  scaled_short;
  logic        scaled_flag;

  always_ff @(posedge step_clk) begin
    product_high  <= select_long * tile_ratio[11:6];
    product_low   <= select_long * tile_ratio[5:0];
    product_short <= select_short;
    if (rst) begin
      product_flag <= 1'b0;
    end else begin
      product_flag <= select_flag;
    end
  end

  assign scaled_sum = {product_high, 6'd0} + 22'(product_low) + 22'd2048;

  always_ff @(posedge step_clk) begin
    scaled_long  <= scaled_sum[21:12];
    scaled_short <= product_short;
    if (rst) begin
      scaled_flag <= 1'b0;
    end else begin
      scaled_flag <= product_flag;
    end
  end

  // LINE BUFFER
  // Each slot holds a halo pixel of the row above and the long plus short sum
  // of the pixel two rows above, so both delays share one pointer. A slot is
  // fetched one step before it is read, and the slot just fetched is written
  // until the next step. Its write data comes from registers that change
  // only at steps, so a stall rewrites the same word. The fetched slot
  // follows the one being written, so the write enables turned by one place
  // select it without a decoder in the path.
  localparam int LINE_SLOTS = 66;

  logic [6:0]            line_slot;       // slot fetched at the next step
  logic [LINE_SLOTS-1:0] line_enable;
  logic [30:0]           line_store [0:LINE_SLOTS-1];
  logic [30:0]           line_fetch;
  logic [30:0]           line_read;       // sum two above, short, long
  logic [10:0]           above_sum;       // long plus short of the fetched pixel
  logic [30:0]           line_write;
  logic [10:0]           mid_sum;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      line_slot <= '0;
    end else if (line_slot == 7'(LINE_SLOTS - 1)) begin
      line_slot <= '0;
    end else begin
      line_slot <= line_slot + 7'd1;
    end
    for (int k = 0; k < LINE_SLOTS; k++) begin
      line_enable[k] <= rst || (line_slot == 7'(k));
    end
    line_read <= line_fetch;
    above_sum <= {1'b0, line_fetch[9:0]} + {1'b0, line_fetch[19:10]};
  end

  always_comb begin
    line_fetch = '0;
    for (int k = 0; k < LINE_SLOTS; k++) begin
      line_fetch = line_fetch | ({31{line_enable[(k + LINE_SLOTS - 1) % LINE_SLOTS]}} & line_store[k]);
    end
  end

  assign line_write = {above_sum, scaled_short, scaled_long};

  for (genvar k = 0; k < LINE_SLOTS; k++) begin : gen_line
    logic        slot_clk;
    logic [30:0] stored;

    fb_clock_gate u_cg_slot (
      .clk         (unit_clk),
      .enable      (line_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= line_write;
    end

    assign line_store[k] = stored;
  end

  // VERTICAL TERMS
  logic [9:0]  above_long;
  logic [9:0]  above_short;
  logic [10:0] below_sum;
  logic [11:0] column_difference;
  logic [10:0] mid_difference;
  logic [9:0]  time_term;
  logic [10:0] mid_sum_1;
  logic [10:0] mid_sum_2;
  logic [9:0]  vertical;
  logic [9:0]  vertical_1;
  logic [9:0]  time_term_1;
  logic [9:0]  time_term_2;
  logic        vertical_flag;

  assign above_long        = line_read[9:0];
  assign above_short       = line_read[19:10];
  assign below_sum         = {1'b0, scaled_long} + {1'b0, scaled_short};
  assign column_difference = {1'b0, below_sum} - {1'b0, line_read[30:20]};
  assign mid_difference    = {1'b0, above_long} - {1'b0, above_short};

  always_comb begin
    if ($signed(mid_difference) > 11'sd511) begin
      time_term = 10'h1ff;
    end else if ($signed(mid_difference) < -11'sd512) begin
      time_term = 10'h200;
    end else begin
      time_term = mid_difference[9:0];
    end
  end

  always_ff @(posedge step_clk) begin
    mid_sum     <= above_sum;
    mid_sum_1   <= mid_sum;
    mid_sum_2   <= mid_sum_1;
    vertical    <= column_difference[11:2];
    vertical_1  <= vertical;
    time_term_1 <= time_term;
    time_term_2 <= time_term_1;
    if (rst) begin
      vertical_flag <= 1'b0;
    end else begin
      vertical_flag <= scaled_flag;
    end
  end

  // GRADIENTS
  // The centre is one column behind the newest mid-row sum.
  logic [11:0] horizontal;
  logic [9:0]  grad_x;
  logic [9:0]  grad_y;
  logic [9:0]  grad_t;
  logic        grad_flag;

  assign horizontal = {1'b0, mid_sum} - {1'b0, mid_sum_2};

  always_ff @(posedge step_clk) begin
    grad_x <= horizontal[11:2];
    grad_y <= vertical_1;
    grad_t <= time_term_2;
    if (rst) begin
      grad_flag <= 1'b0;
    end else begin
      grad_flag <= vertical_flag;
    end
  end

  // SQUARES
  // Each square is taken as x * x[9:5] * 32 + x * x[4:0] over two stages.
  logic signed [14:0] partial_x_high;
  logic signed [14:0] partial_x_low;
  logic signed [14:0] partial_y_high;
  logic signed [14:0] partial_y_low;
  logic               partial_zero;
  logic [29:0]        partial_side;
  logic               partial_flag;
  logic signed [19:0] product_x;
  logic signed [19:0] product_y;
  logic [18:0]        square_x;
  logic [18:0]        square_y;
  logic               zero_gradient;
  logic [29:0]        square_side;
  logic               square_flag;

  always_ff @(posedge step_clk) begin
    partial_x_high <= $signed(grad_x) * $signed(grad_x[9:5]);
    partial_x_low  <= $signed(grad_x) * $signed({1'b0, grad_x[4:0]});
    partial_y_high <= $signed(grad_y) * $signed(grad_y[9:5]);
    partial_y_low  <= $signed(grad_y) * $signed({1'b0, grad_y[4:0]});
    partial_zero   <= (grad_x == 10'd0) && (grad_y == 10'd0);
    partial_side   <= {grad_t, grad_y, grad_x};
    if (rst) begin
      partial_flag <= 1'b0;
    end else begin
      partial_flag <= grad_flag;
    end
  end

  assign product_x = (20'(partial_x_high) <<< 5) + 20'(partial_x_low);
  assign product_y = (20'(partial_y_high) <<< 5) + 20'(partial_y_low);

  always_ff @(posedge step_clk) begin
    square_x      <= product_x[18:0];
    square_y      <= product_y[18:0];
    zero_gradient <= partial_zero;
    square_side   <= partial_side;
    if (rst) begin
      square_flag <= 1'b0;
    end else begin
      square_flag <= partial_flag;
    end
  end

  // DENOMINATOR
  logic [19:0] denominator;
  logic [29:0] denominator_side;
  logic        denominator_flag;

  always_ff @(posedge step_clk) begin
    if (zero_gradient && (tile_alpha == 16'd0)) begin
      denominator <= 20'd1;
    end else begin
      denominator <= 20'(tile_alpha) + 20'(square_x) + 20'(square_y);
    end
    denominator_side <= square_side;
    if (rst) begin
      denominator_flag <= 1'b0;
    end else begin
      denominator_flag <= square_flag;
    end
  end

  // RECIPROCAL
  localparam int RECIP_LATENCY = 18;

  logic [4:0]  bit_length;
  logic [15:0] mantissa;
  logic        flag_delay [0:RECIP_LATENCY-1];

  fb_recip u_recip (
    .clk         (step_clk),
    .denominator (denominator),
    .bit_length  (bit_length),
    .mantissa    (mantissa)
  );

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < RECIP_LATENCY; k++) begin
      if (rst) begin
        flag_delay[k] <= 1'b0;
      end else begin
        flag_delay[k] <= (k == 0) ? denominator_flag : flag_delay[k - 1];
      end
    end
  end

  assign output_valid = flag_delay[RECIP_LATENCY-1];

  // SIDE DELAY
  // The gradients wait for their reciprocal in slots written in turn, with
  // the same fetch ahead and select as the line buffer.
  logic [4:0]               side_slot;      // slot fetched at the next step
  logic [RECIP_LATENCY-1:0] side_enable;
  logic [29:0]              side_store [0:RECIP_LATENCY-1];
  logic [29:0]              side_fetch;
  logic [29:0]              side_read;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      side_slot <= '0;
    end else if (side_slot == 5'(RECIP_LATENCY - 1)) begin
      side_slot <= '0;
    end else begin
      side_slot <= side_slot + 5'd1;
    end
    for (int k = 0; k < RECIP_LATENCY; k++) begin
      side_enable[k] <= rst || (side_slot == 5'(k));
    end
    side_read <= side_fetch;
  end

  always_comb begin
    side_fetch = '0;
    for (int k = 0; k < RECIP_LATENCY; k++) begin
      side_fetch = side_fetch | ({30{side_enable[(k + RECIP_LATENCY - 1) % RECIP_LATENCY]}} & side_store[k]);
    end
  end

  for (genvar k = 0; k < RECIP_LATENCY; k++) begin : gen_side
    logic        slot_clk;
    logic [29:0] stored;

    fb_clock_gate u_cg_slot (
      .clk         (unit_clk),
      .enable      (side_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= denominator_side;
    end

    assign side_store[k] = stored;
  end

  // WORD
  // Pixel p of a word has its own place, opened from the step before the
  // pixel enters until it does. The word is written in the cycle after its
  // fourth pixel enters, and the next pixel 0 can land only at the end of
  // that cycle.
  logic [50:0]      pixel_word;
  logic [1:0]       entering;           // place of the pixel entering next
  logic [3:0]       place_enable;
  logic [3:0][50:0] word;

  assign pixel_word = {bit_length, mantissa, side_read};
  assign entering   = packed_count[1:0] + 2'(output_valid);

  always_ff @(posedge step_clk) begin
    for (int p = 0; p < 4; p++) begin
      place_enable[p] <= rst || (flag_delay[RECIP_LATENCY-2] && (entering == 2'(p)));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_place
    logic        place_clk;
    logic [50:0] place;

    fb_clock_gate u_cg_place (
      .clk         (unit_clk),
      .enable      (place_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= pixel_word;
    end

    assign word[p] = place;
  end

  // G WRITE PORT
  always_comb begin
    g_wdata = '0;
    for (int p = 0; p < 4; p++) begin
      g_wdata[64 * p +: 51] = write_data_enable[p] ? word[p] : 51'd0;
    end
  end

  assign g_we   = {write_bank, write_enable && !write_bank};
  assign g_addr = write_address;

endmodule
