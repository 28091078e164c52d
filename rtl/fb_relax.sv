// Jacobi relaxation of one tile, swept band by band over LANES lanes.
module fb_relax #(
  parameter int LANES = 4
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

  // A word row is taken by the lanes in PHASES cycles, lane j on pixel
  // phase * LANES + j. With 3, 5 or 6 lanes some lanes idle in some phases.
  localparam int PHASES = (LANES >= 4) ? 1 : (4 + LANES - 1) / LANES;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int GRAD_BITS = 51;          // Ix, Iy, It, M and E of one entry
  // Three, five and six lanes take the stream sweep, and the band sweep's gated register banks
  // and lanes are then left out.
  localparam bit STREAM = (LANES == 3) || (LANES == 5) || (LANES == 6);

  typedef enum logic [2:0] {
    IDLE,
    PREFILL,
    SWEEP,
    DRAIN,
    FINISH
  } state_t;

  // UNIT CLOCK GATE
  // Only start_q and root_enable run on the free clock, so that start is seen
  // while the rest of the unit is gated off.
  logic   start_q;
  logic   root_enable;
  logic   busy;
  logic   unit_clk;
  state_t state;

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

  assign busy = (state != IDLE);

  // SWEEP SEQUENCER
  logic [3:0]            band;
  logic [4:0]            row;
  logic [PHASE_BITS-1:0] phase;
  logic                  source;      // field read by the current iteration
  logic [7:0]            remaining;
  logic                  last_load;
  logic                  done_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state     <= IDLE;
      band      <= '0;
      row       <= '0;
      phase     <= '0;
      source    <= 1'b0;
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
              state     <= PREFILL;
              source    <= field;
              remaining <= iterations;
            end
          end
        end
        PREFILL: begin
          state <= SWEEP;
          band  <= '0;
          row   <= '0;
          phase <= '0;
        end
        SWEEP: begin
          if (phase == PHASE_BITS'(PHASES - 1)) begin
            phase <= '0;
            row   <= row + 5'd1;
            if (row == 5'd31) begin
              band <= band + 4'd1;
              if (band == 4'd15)
                state <= DRAIN;
            end
          end else begin
            phase <= phase + 1'b1;
          end
        end
        DRAIN: begin
          // The next iteration reads the banks that the tail writes use, so it
          // waits until the last word of this one is on the write port.
          if (last_load) begin
            if (remaining == 8'd1) begin
              state <= FINISH;
            end else begin
              state     <= PREFILL;
              source    <= ~source;
              remaining <= remaining - 8'd1;
            end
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


  // READ DECODE
  logic       sweeping;
  logic       main_read;
  logic       main_parity;
  logic [7:0] main_addr;
  logic       right_read;
  logic [7:0] right_addr;
  logic       grad_read;
  logic [7:0] grad_addr;

  assign sweeping    = (state == SWEEP) && (phase == '0);
  assign main_read   = (state == PREFILL) || (sweeping && (row != 5'd31));
  assign main_parity = (state == SWEEP) && band[0];
  assign main_addr   = (state == SWEEP) ? {band[3:1], row + 5'd1} : 8'd0;
  assign right_read  = sweeping && (band != 4'd15);
  assign right_addr  = {band[3:1] + 3'(band[0]), row};
  assign grad_read   = sweeping;
  assign grad_addr   = {band[3:1], row};

  // WRITE DECODE
  logic [8:0]            write_count;   // {band, row} of the next word to write
  logic [9:2]            valid;        // lane stage s holds a pixel
  logic [9:2][PHASE_BITS-1:0] valid_phase;
  logic                  lane_valid;
  logic [PHASE_BITS-1:0] lane_phase;
  logic                  write_load;
  logic [7:0]            write_addr;

  assign lane_valid = valid[9];
  assign lane_phase = valid_phase[9];
  assign write_load = lane_valid && (lane_phase == PHASE_BITS'(PHASES - 1));
  assign last_load  = write_load && (write_count == 9'd511);
  assign write_addr = {write_count[8:6], write_count[4:0]};

  // SRAM REQUESTS
  logic [3:0] read_request;
  logic [3:0] write_request;
  logic [3:0] f_ce_q;
  logic [3:0] f_we_q;
  logic [3:0][7:0] f_addr_q;
  logic [1:0] g_ce_q;
  logic [1:0][7:0] g_addr_q;

  logic [1:0] main_bank;
  logic [1:0] right_bank;
  logic [1:0] write_bank;

  assign main_bank  = {source, main_parity};
  assign right_bank = {source, ~band[0]};
  assign write_bank = {~source, write_count[5]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b]  = (main_read && (main_bank == 2'(b))) || (right_read && (right_bank == 2'(b)));
      write_request[b] = write_load && (write_bank == 2'(b));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      f_ce_q   <= '0;
      f_we_q   <= '0;
      f_addr_q <= '0;
      g_ce_q   <= '0;
      g_addr_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        f_ce_q[b] <= read_request[b] || write_request[b];
        f_we_q[b] <= write_request[b];
        if (main_read && (main_bank == 2'(b)))
          f_addr_q[b] <= main_addr;
        else if (right_read && (right_bank == 2'(b)))
          f_addr_q[b] <= right_addr;
        else if (write_request[b])
          f_addr_q[b] <= write_addr;
        else
          f_addr_q[b] <= 8'd0;
      end
      for (int b = 0; b < 2; b++) begin
        g_ce_q[b]   <= grad_read && (band[0] == 1'(b));
        g_addr_q[b] <= (grad_read && (band[0] == 1'(b))) ? grad_addr : 8'd0;
      end
    end
  end


  // READ PIPELINE TOKENS
  // t0 matches the request on the port, t1 the cycle the macro drives its
  // data, s1 the cycle the lanes take the captured window.
  logic                  t0_valid;
  logic                  t0_prefill;
  logic [3:0]            t0_band;
  logic [4:0]            t0_row;
  logic [PHASE_BITS-1:0] t0_phase;
  logic [1:0]            t0_parity_read;
  logic                  t0_grad_read;
  logic                  t1_valid;
  logic                  t1_prefill;
  logic [3:0]            t1_band;
  logic [4:0]            t1_row;
  logic [PHASE_BITS-1:0] t1_phase;
  logic                  s1_valid;
  logic                  s1_prefill;
  logic                  s1_parity;     // band parity
  logic [PHASE_BITS-1:0] s1_phase;
  logic                  s1_top;        // row 0
  logic                  s1_bottom;     // row 31
  logic                  s1_first;      // band 0
  logic                  s1_last;       // band 15
  logic                  t1_row_take;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      t0_valid       <= 1'b0;
      t0_prefill     <= 1'b0;
      t0_band        <= '0;
      t0_row         <= '0;
      t0_phase       <= '0;
      t0_parity_read <= '0;
      t0_grad_read   <= 1'b0;
      t1_valid       <= 1'b0;
      t1_prefill     <= 1'b0;
      t1_band        <= '0;
      t1_row         <= '0;
      t1_phase       <= '0;
      s1_valid       <= 1'b0;
      s1_prefill     <= 1'b0;
      s1_parity      <= 1'b0;
      s1_phase       <= '0;
      s1_top         <= 1'b0;
      s1_bottom      <= 1'b0;
      s1_first       <= 1'b0;
      s1_last        <= 1'b0;
    end else begin
      t0_valid          <= (state == PREFILL) || (state == SWEEP);
      t0_prefill        <= (state == PREFILL);
      t0_band           <= band;
      t0_row            <= row;
      t0_phase          <= (state == SWEEP) ? phase : '0;
      t0_parity_read[0] <= (main_read && !main_parity) || (right_read && band[0]);
      t0_parity_read[1] <= (main_read && main_parity) || (right_read && !band[0]);
      t0_grad_read      <= grad_read;
      t1_valid          <= t0_valid;
      t1_prefill        <= t0_prefill;
      t1_band           <= t0_band;
      t1_row            <= t0_row;
      t1_phase          <= t0_phase;
      s1_valid          <= t1_valid;
      s1_prefill        <= t1_prefill;
      s1_parity         <= t1_band[0];
      s1_phase          <= t1_phase;
      s1_top            <= (t1_row == 5'd0);
      s1_bottom         <= (t1_row == 5'd31);
      s1_first          <= (t1_band == 4'd0);
      s1_last           <= (t1_band == 4'd15);
    end
  end

  assign t1_row_take = t1_valid && !t1_prefill && (t1_phase == '0);

  // LEAF GATE ENABLES
  // Every enable is a register that is set one cycle before the edge it opens
  // and is held at 1 during reset so that the gated registers see the reset.
  logic [1:0]  parity_enable;
  logic        window_enable;
  logic        kept_enable;
  logic [31:0] column_enable;
  logic [9:2]  lane_enable;
  logic        word_enable;

  always_ff @(posedge unit_clk) begin
    parity_enable  <= {2{rst}} | t0_parity_read;
    window_enable  <= rst | t0_grad_read;
    kept_enable    <= rst | (t1_row_take && (t1_row == 5'd0) && (t1_band != 4'd15));
    for (int k = 0; k < 32; k++)
      column_enable[k] <= rst | (t1_row_take && (t1_row == 5'(k)));
    lane_enable[2] <= rst | (t1_valid && !t1_prefill);
    lane_enable[3] <= rst | (s1_valid && !s1_prefill);
    for (int s = 4; s <= 9; s++)
      lane_enable[s] <= rst | valid[s-2];
    word_enable    <= rst | (valid[8] && (valid_phase[8] == PHASE_BITS'(PHASES - 1)));
  end


  // READ DATA REGISTERS (STAGE 1)
  // One register per band parity, loaded from the bank of the source field.
  logic [1:0]            parity_clk;
  logic [1:0][111:0]     parity_word;

  for (genvar p = 0; p < (STREAM ? 0 : 2); p++) begin : gen_parity
    fb_clock_gate u_cg (
      .clk         (unit_clk),
      .enable      (parity_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (parity_clk[p])
    );

    logic [111:0] data;

    always_ff @(posedge parity_clk[p]) begin
      data <= f_rdata[{source, 1'(p)}];
    end

    assign parity_word[p] = data;
  end

  // WINDOW, GRADIENT AND LEFT NEIGHBOUR (STAGE 1)
  logic                       window_clk;
  logic [3:0][GRAD_BITS-1:0]  grad_word;
  logic [111:0]               middle;
  logic [111:0]               above;
  logic [27:0]                left_pixel;
  logic [31:0][27:0]          column;
  logic [111:0]               kept;

  fb_clock_gate u_cg_window (
    .clk         (unit_clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int p = 0; p < 4; p++)
      grad_word[p] <= g_rdata[t1_band[0]][64*p +: GRAD_BITS];
    middle     <= ((t1_row == 5'd0) && (t1_band != 4'd0)) ? kept : parity_word[t1_band[0]];
    above      <= middle;
    left_pixel <= column[t1_row];
  end

  // KEPT RIGHT-NEIGHBOUR WORD
  // Row 0 of band c + 1, read as right neighbour at row 0 of band c, becomes
  // the first middle row of band c + 1 because its bank is busy then.
  logic         kept_clk;

  fb_clock_gate u_cg_kept (
    .clk         (unit_clk),
    .enable      (kept_enable),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= parity_word[~s1_parity];
  end

  // COLUMN BUFFER
  // Entry y holds the last pixel of the previous band at row y.
  logic [31:0] column_clk;

  for (genvar k = 0; k < (STREAM ? 0 : 32); k++) begin : gen_column
    fb_clock_gate u_cg (
      .clk         (unit_clk),
      .enable      (column_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[k])
    );

    logic [27:0] entry;

    always_ff @(posedge column_clk[k]) begin
      entry <= middle[84 +: 28];
    end

    assign column[k] = entry;
  end

  // NEIGHBOURS
  // Outside the tile a neighbour is replaced by the pixel itself.
  logic [3:0][27:0] near_left;
  logic [3:0][27:0] near_right;
  logic [3:0][27:0] near_up;
  logic [3:0][27:0] near_down;
  logic [111:0]     below;
  logic [27:0]      right_pixel;

  assign below       = parity_word[s1_parity];
  assign right_pixel = parity_word[~s1_parity][27:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      near_up[p]   = s1_top ? middle[28*p +: 28] : above[28*p +: 28];
      near_down[p] = s1_bottom ? middle[28*p +: 28] : below[28*p +: 28];
      if (p == 0)
        near_left[p] = s1_first ? middle[27:0] : left_pixel;
      else
        near_left[p] = middle[28*(p-1) +: 28];
      if (p == 3)
        near_right[p] = s1_last ? middle[84 +: 28] : right_pixel;
      else
        near_right[p] = middle[28*(p+1) +: 28];
    end
  end

  // LANES (STAGES 2 TO 9)
  logic [LANES-1:0][27:0] lane_flow;

  for (genvar j = 0; j < (STREAM ? 0 : LANES); j++) begin : gen_lane
    logic [27:0] left;
    logic [27:0] right;
    logic [27:0] up;
    logic [27:0] down;
    logic [GRAD_BITS-1:0] grad;

    always_comb begin
      left  = '0;
      right = '0;
      up    = '0;
      down  = '0;
      grad  = '0;
      for (int h = 0; h < PHASES; h++) begin
        if ((h * LANES + j < 4) && (s1_phase == PHASE_BITS'(h))) begin
          left  = near_left[h * LANES + j];
          right = near_right[h * LANES + j];
          up    = near_up[h * LANES + j];
          down  = near_down[h * LANES + j];
          grad  = grad_word[h * LANES + j];
        end
      end
    end

    fb_lane u_lane (
      .clk          (unit_clk),
      .scan_en      (scan_en),
      .stage_enable (lane_enable),
      .left         (left),
      .right        (right),
      .up           (up),
      .down         (down),
      .grad         (grad),
      .flow         (lane_flow[j])
    );
  end

  // LANE VALID CHAIN
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid       <= '0;
      valid_phase <= '0;
    end else begin
      valid[2]       <= s1_valid && !s1_prefill;
      valid_phase[2] <= s1_phase;
      for (int s = 3; s <= 9; s++) begin
        valid[s]       <= valid[s-1];
        valid_phase[s] <= valid_phase[s-1];
      end
    end
  end

  // WRITE WORD (STAGE 10)
  logic [3:0][27:0] assembled;
  logic [111:0]     word;
  logic             word_clk;
  logic             partial_clk;

  // Pixels of earlier phases wait for the rest of their word.
  if ((PHASES > 1) && !STREAM) begin : gen_partial_gate
    logic partial_enable;

    always_ff @(posedge unit_clk) begin
      partial_enable <= rst | (valid[8] && (valid_phase[8] != PHASE_BITS'(PHASES - 1)));
    end

    fb_clock_gate u_cg (
      .clk         (unit_clk),
      .enable      (partial_enable),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );
  end else begin : gen_no_partial
    assign partial_clk = 1'b0;
  end

  for (genvar p = 0; p < 4; p++) begin : gen_pixel
    if (p / LANES == PHASES - 1) begin : gen_direct
      assign assembled[p] = lane_flow[p % LANES];
    end else begin : gen_partial
      logic [27:0] partial;

      always_ff @(posedge partial_clk) begin
        if (lane_phase == PHASE_BITS'(p / LANES))
          partial <= lane_flow[p % LANES];
      end

      assign assembled[p] = partial;
    end
  end

  fb_clock_gate u_cg_word (
    .clk         (unit_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= assembled;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      write_count <= '0;
    else if (write_load)
      write_count <= write_count + 9'd1;
  end

  // OUTPUTS
  if (STREAM) begin : gen_stream
    fb_relax_stream #(
      .LANES (LANES)
    ) u_stream (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (start),
      .iterations (iterations),
      .field      (field),
      .done       (done),
      .g_ce       (g_ce),
      .g_addr     (g_addr),
      .g_rdata    (g_rdata),
      .f_ce       (f_ce),
      .f_we       (f_we),
      .f_addr     (f_addr),
      .f_wdata    (f_wdata),
      .f_rdata    (f_rdata)
    );
  end else begin : gen_band
    assign done   = done_q;
    assign f_ce   = f_ce_q;
    assign f_we   = f_we_q;
    assign f_addr = f_addr_q;
    assign g_ce   = g_ce_q;
    assign g_addr = g_addr_q;

    // Write data is zero on every bank that is not written, for the OR-combined
    // request buses of the top.
    always_comb begin
      for (int b = 0; b < 4; b++)
        f_wdata[b] = word & {112{f_we_q[b]}};
    end
  end

endmodule
