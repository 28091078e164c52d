module fb_stream_sink #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "flow_out"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  output logic             tready,
  input  logic             tlast,
  input  logic [9:0]       tuser
);
  import fb_bench_pkg::*;

  fb_expected_t expected [$];
  fb_random random;
  int ready_percent;
  int stall_left;
  int hold_frame_end;             // cycles to refuse the last beat of each frame
  int hold_left;
  bit holding_done;
  longint cycle;
  longint received;
  longint frame_done [int];       // cycle of each frame's last beat
  longint packet_start [int];     // cycle of each packet's first beat, by frame and slot
  longint packet_end [int];       // cycle of its last beat
  logic [WIDTH-1:0] packet_beats [int][$];
  bit waiting;
  logic [WIDTH-1:0] waiting_data;
  logic waiting_last;
  logic [9:0] waiting_user;
  bit in_packet;

  initial begin
    random = new(2);
    ready_percent = 100;
    stall_left = 0;
    hold_frame_end = 0;
    hold_left = 0;
    holding_done = 1'b0;
    cycle = 0;
    received = 0;
    waiting = 1'b0;
    in_packet = 1'b0;
    tready = 1'b1;
  end

  // CONTROL
  function automatic void start(input int seed, input int percent);
    random = new(seed);
    ready_percent = percent;
  endfunction

  function automatic void stall(input int cycles);
    stall_left = cycles;
  endfunction

  function automatic void expect_beat(input fb_expected_t beat);
    expected.push_back(beat);
  endfunction

  // Outputs of a frame cut short by a reset of the core
  function automatic void flush();
    expected.delete();
    in_packet = 1'b0;
    holding_done = 1'b0;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  // CHECKER
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (tvalid)
        bench_fail($sformatf("%s_tvalid high while rst_n is low (cycle %0d)", NAME, cycle));
      waiting = 1'b0;
    end else begin
      if (waiting && (!tvalid || tdata != waiting_data || tlast != waiting_last || tuser != waiting_user))
        bench_fail($sformatf("%s beat withdrawn or changed before it moved (cycle %0d)", NAME, cycle));

      if (tvalid && tready) begin
        if (expected.size() == 0)
          bench_fail($sformatf("%s unexpected beat, slot %0d, data %h (cycle %0d)", NAME, tuser, tdata, cycle));
        if (tdata != expected[0].data[WIDTH-1:0] || tlast != expected[0].last || tuser != expected[0].user[9:0])
          bench_fail($sformatf("%s frame %0d slot %0d beat %0d: expected data %h last %0d slot %0d, got data %h last %0d slot %0d (cycle %0d)",
                               NAME, expected[0].frame, expected[0].user, expected[0].beat,
                               expected[0].data[WIDTH-1:0], expected[0].last, expected[0].user,
                               tdata, tlast, tuser, cycle));
        if (!in_packet)
          packet_start[expected[0].frame * 1024 + expected[0].user] = cycle;
        packet_beats[expected[0].frame * 1024 + expected[0].user].push_back(tdata);
        if (tlast)
          packet_end[expected[0].frame * 1024 + expected[0].user] = cycle;
        in_packet = !tlast;
        if (expected[0].frame_end) begin
          frame_done[expected[0].frame] = cycle;
          holding_done = 1'b0;
        end
        void'(expected.pop_front());
        received++;
      end
      waiting = tvalid && !tready;
      waiting_data = tdata;
      waiting_last = tlast;
      waiting_user = tuser;
    end

    // Ready for the next cycle
    if (stall_left > 0)
      stall_left--;
    if (hold_left > 0)
      hold_left--;
    if (hold_frame_end > 0 && !holding_done && expected.size() > 0 && expected[0].frame_end) begin
      holding_done = 1'b1;
      hold_left = hold_frame_end;
    end
    tready <= (stall_left == 0) && (hold_left == 0) && (ready_percent >= 100 || random.chance(ready_percent));
  end

endmodule
