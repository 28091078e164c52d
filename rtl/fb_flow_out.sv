// Flow out: the core of the finished tile is read from its field and sent two pixels a beat.
module fb_flow_out (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SEQUENCER
  input  logic                start,
  input  logic [9:0]          slot,
  input  logic                field,        // 0 field A (F0, F1), 1 field B (F2, F3)
  input  logic [6:0]          c0x,
  input  logic [6:0]          c1x,
  input  logic [5:0]          c0y,
  input  logic [5:0]          c1y,
  output logic                done,

  // F READ PORT
  output logic [3:0]          f_ce,
  output logic [3:0]          f_we,
  output logic [3:0][7:0]     f_addr,
  output logic [3:0][111:0]   f_wdata,
  input  logic [3:0][111:0]   f_rdata,

  // FLOW OUT
  output logic [63:0]         m_tdata,
  output logic                m_tvalid,
  input  logic                m_tready,
  output logic                m_tlast,
  output logic [9:0]          m_tuser
);

  // CONTROL
  // A word is requested in one cycle, read by the macro at the end of the next
  // and captured into the two-word buffer at the end of the one after. A new
  // request counts the buffer, both words in flight and a word leaving in the
  // same cycle, which keeps the stream at one beat per cycle.
  typedef enum logic {
    IDLE,
    RUN
  } state_t;

  state_t      state;
  logic        tile_field;
  logic [3:0]  first_band;
  logic [3:0]  last_band;
  logic [4:0]  last_row;
  logic [3:0]  read_band;
  logic [4:0]  read_row;
  logic        reads_left;
  logic        request;             // F request is driven this cycle
  logic [1:0]  request_bank;
  logic [7:0]  request_address;
  logic        request_last;
  logic        capture;             // read data is captured at the end of this cycle
  logic [1:0]  capture_bank;
  logic        capture_last;
  logic [1:0]  occupancy;
  logic        write_pointer;
  logic        read_pointer;
  logic        half;                // beat 1 of the head word is offered
  logic        unit_enable;
  logic [1:0]  entry_enable;
  logic        unit_clk;

  logic        beat_moves;
  logic        word_leaves;
  logic        issue;
  logic        last_word;
  logic [2:0]  committed;

  assign beat_moves  = m_tvalid && m_tready;
  assign word_leaves = beat_moves && half;
  assign committed   = 3'(occupancy) + 3'(request) + 3'(capture) - 3'(word_leaves);
  assign issue       = (state == RUN) && reads_left && (committed < 3'd2);
  assign last_word   = (read_band == last_band) && (read_row == last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      tile_field      <= 1'b0;
      first_band      <= '0;
      last_band       <= '0;
      last_row        <= '0;
      read_band       <= '0;
      read_row        <= '0;
      reads_left      <= 1'b0;
      m_tuser         <= '0;
      done            <= 1'b0;
    end else begin
      done <= beat_moves && m_tlast;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            tile_field <= field;
            first_band <= c0x[5:2];
            last_band  <= 4'(c1x[6:2] - 5'd1);
            last_row   <= 5'(c1y - 6'd1);
            read_band  <= c0x[5:2];
            read_row   <= c0y[4:0];
            reads_left <= 1'b1;
            m_tuser    <= slot;
          end
        end
        default: begin
          if (beat_moves && m_tlast) begin
            state <= IDLE;
          end
        end
      endcase

      if (issue) begin
        if (last_word) begin
          reads_left <= 1'b0;
        end else if (read_band == last_band) begin
          read_band <= first_band;
          read_row  <= read_row + 5'd1;
        end else begin
          read_band <= read_band + 4'd1;
        end
      end
    end
  end

  // REQUESTS AND BUFFER CONTROL
  // These registers change only while a tile runs, so they sit behind the
  // unit gate. It is open in reset, and they are at rest when it closes.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request         <= 1'b0;
      request_bank    <= '0;
      request_address <= '0;
      request_last    <= 1'b0;
      capture         <= 1'b0;
      capture_bank    <= '0;
      capture_last    <= 1'b0;
      occupancy       <= '0;
      write_pointer   <= 1'b0;
      read_pointer    <= 1'b0;
      half            <= 1'b0;
    end else begin
      // Band c of a field lies in bank 2 field + c mod 2 at 32 (c >> 1) + row.
      request         <= issue;
      request_bank    <= issue ? {tile_field, read_band[0]} : 2'd0;
      request_address <= issue ? {read_band[3:1], read_row} : 8'd0;
      request_last    <= issue && last_word;

      capture      <= request;
      capture_bank <= request_bank;
      capture_last <= request_last;

      occupancy <= occupancy + 2'(capture) - 2'(word_leaves);
      if (capture) begin
        write_pointer <= !write_pointer;
      end
      if (word_leaves) begin
        read_pointer <= !read_pointer;
      end
      if (beat_moves) begin
        half <= !half;
      end
    end
  end

  // Each buffer entry has its own gate, opened for the cycle in which it
  // captures, which is known when the request goes out.
  logic capture_pointer;

  assign capture_pointer = capture ? !write_pointer : write_pointer;

  always_ff @(posedge clk) begin
    unit_enable     <= rst || (state == RUN) || start;
    entry_enable[0] <= rst || (request && !capture_pointer);
    entry_enable[1] <= rst || (request && capture_pointer);
  end

  // F READ PORT
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      f_ce[bank]    = request && (request_bank == 2'(bank));
      f_we[bank]    = 1'b0;
      f_addr[bank]  = f_ce[bank] ? request_address : 8'd0;
      f_wdata[bank] = '0;
    end
  end

  // CLOCK GATES
  logic entry_0_clk;
  logic entry_1_clk;

  fb_clock_gate u_cg_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  fb_clock_gate u_cg_entry_0 (
    .clk         (unit_clk),
    .enable      (entry_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  fb_clock_gate u_cg_entry_1 (
    .clk         (unit_clk),
    .enable      (entry_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  // BUFFER
  logic [111:0] captured;
  logic [111:0] entry_0;
  logic [111:0] entry_1;
  logic         entry_0_last;
  logic         entry_1_last;

  assign captured = f_rdata[capture_bank];

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= captured;
    if (rst) begin
      entry_0_last <= 1'b0;
    end else begin
      entry_0_last <= capture_last;
    end
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= captured;
    if (rst) begin
      entry_1_last <= 1'b0;
    end else begin
      entry_1_last <= capture_last;
    end
  end

  // FLOW OUT
  logic [111:0] head;
  logic [55:0]  pair;

  assign head     = read_pointer ? entry_1 : entry_0;
  assign pair     = half ? head[111:56] : head[55:0];
  assign m_tvalid = (occupancy != 2'd0);
  assign m_tlast  = half && (read_pointer ? entry_1_last : entry_0_last);
  assign m_tdata  = {{2{pair[55]}}, pair[55:42],
                     {2{pair[41]}}, pair[41:28],
                     {2{pair[27]}}, pair[27:14],
                     {2{pair[13]}}, pair[13:0]};

endmodule
