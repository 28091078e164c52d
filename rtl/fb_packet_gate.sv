// Admits the expected packet of an input stream and applies the packet error rules.
module fb_packet_gate #(
  parameter int DATA_W = 128,
  parameter int LEN_W  = 11
) (
  input  logic              clk,
  input  logic              rst,

  // CONTROL
  input  logic              arm,
  input  logic [9:0]        exp_index,
  input  logic              exp_kind,
  input  logic [9:0]        next_index,
  input  logic              next_kind,
  input  logic              next_any,         // any other packet follows the expected one
  input  logic              next_known,       // next_index and next_any are settled
  input  logic [LEN_W-1:0]  length,
  output logic              busy,

  // STREAM IN
  input  logic [DATA_W-1:0] s_tdata,
  input  logic              s_tvalid,
  output logic              s_tready,
  input  logic              s_tlast,
  input  logic [9:0]        s_tuser,
  input  logic              s_tdest,

  // STREAM OUT
  output logic [DATA_W-1:0] m_tdata,
  output logic              m_tvalid,
  input  logic              m_tready,
  output logic              m_tlast,

  // ERRORS
  output logic              err_stale,
  output logic              err_short,
  output logic              err_long,
  output logic              err_missing
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    TAKE,
    FILL,
    DROP_STALE,
    DROP_LONG
  } state_t;

  state_t            state;
  state_t            state_next;
  logic [9:0]        expected_index;
  logic              expected_kind;
  logic [9:0]        following_index;
  logic              following_kind;
  logic              following_any;
  logic              following_known;
  logic              after_missing;    // a packet was taken as missing and none taken since
  logic [LEN_W-1:0]  remaining;        // output beats still owed
  logic              taking;           // state is TAKE
  logic              filling;          // state is FILL
  logic              dropping;         // state is DROP_STALE or DROP_LONG

  logic is_expected;
  logic is_following;
  logic in_beat;
  logic out_beat;
  logic last_owed;

  // CLASSIFY FIRST BEAT
  // The first beat is only looked at in WAIT and taken from the next cycle on,
  // so the index compare stays out of the ready path.
  assign is_expected  = (s_tuser == expected_index) && (s_tdest == expected_kind);
  // Once an expected packet has been taken as missing because any packet
  // counted as following, no further packet counts as following until one is
  // taken, so the packet that arrived is either the expected one at its turn or
  // stale.
  assign is_following = !after_missing
                     && (following_any || ((s_tuser == following_index) && (s_tdest == following_kind)));

  // HANDSHAKES
  assign s_tready  = (taking && m_tready) || dropping;
  assign m_tvalid  = (taking && s_tvalid) || filling;
  assign m_tdata   = taking ? s_tdata : '0;
  assign last_owed = (remaining == LEN_W'(1));
  assign m_tlast   = last_owed;
  assign in_beat   = s_tvalid && s_tready;
  assign out_beat  = m_tvalid && m_tready;
  assign busy      = (state != IDLE);

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (arm) state_next = WAIT;
      end

      WAIT: begin
        if (s_tvalid) begin
          if (is_expected) begin
            state_next = TAKE;
          end else if (!following_known) begin
            state_next = WAIT;
          end else if (is_following) begin
            state_next = FILL;
          end else begin
            state_next = DROP_STALE;
          end
        end
      end

      TAKE: begin
        if (out_beat) begin
          if (last_owed) begin
            state_next = s_tlast ? IDLE : DROP_LONG;
          end else if (s_tlast) begin
            state_next = FILL;
          end
        end
      end

      FILL: begin
        if (out_beat && last_owed) state_next = IDLE;
      end

      DROP_STALE: begin
        if (in_beat && s_tlast) state_next = WAIT;
      end

      DROP_LONG: begin
        if (in_beat && s_tlast) state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      taking          <= 1'b0;
      filling         <= 1'b0;
      dropping        <= 1'b0;
      expected_index  <= '0;
      expected_kind   <= 1'b0;
      following_index <= '0;
      following_kind  <= 1'b0;
      following_any   <= 1'b0;
      following_known <= 1'b0;
      after_missing   <= 1'b0;
      remaining       <= '0;
      err_stale       <= 1'b0;
      err_short       <= 1'b0;
      err_long        <= 1'b0;
      err_missing     <= 1'b0;
    end else begin
      state       <= state_next;
      taking      <= (state_next == TAKE);
      filling     <= (state_next == FILL);
      dropping    <= (state_next == DROP_STALE) || (state_next == DROP_LONG);
      err_stale   <= (state == WAIT) && (state_next == DROP_STALE);
      err_missing <= (state == WAIT) && (state_next == FILL);
      err_short   <= (state == TAKE) && (state_next == FILL);
      err_long    <= (state == TAKE) && (state_next == DROP_LONG);

      if (state == IDLE && arm) begin
        expected_index  <= exp_index;
        expected_kind   <= exp_kind;
        remaining       <= length;
      end else if (out_beat) begin
        remaining <= remaining - LEN_W'(1);
      end

      if ((state == IDLE && arm) || (!following_known && next_known)) begin
        following_index <= next_index;
        following_kind  <= next_kind;
        following_any   <= next_any;
        following_known <= next_known;
      end

      if (state == WAIT && state_next == FILL && following_any) begin
        after_missing <= 1'b1;
      end else if (state == WAIT && state_next == TAKE) begin
        after_missing <= 1'b0;
      end
    end
  end

endmodule
