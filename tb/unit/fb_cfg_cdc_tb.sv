// Configuration and status crossing with single-side resets at every handshake phase.
`timescale 1ps/1fs
module fb_cfg_cdc_tb;
  localparam int W = 143;
  localparam longint CLK_PERIOD = 889;

  logic clk = 0, cfg_clk = 0, rst_n = 0, cfg_rst_n = 0;
  logic rst, cfg_rst;
  logic load_request = 0, load_done;
  logic [W-1:0] shadow, config_in;
  logic busy = 0;
  logic [15:0] frames = 0, error_events = 0;
  logic status_load, status_busy;
  logic [15:0] status_frames, status_errors;

  fb_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst(rst));
  fb_reset_sync u_cfg_reset (.clk(cfg_clk), .rst_n(cfg_rst_n), .scan_mode(1'b0), .rst(cfg_rst));

  fb_cfg_cdc #(.CONFIG_W(W)) dut (
    .clk, .rst, .scan_en(1'b0), .load_request, .load_done, .shadow, .busy, .frames, .error_events,
    .cfg_clk, .cfg_rst, .config_in, .status_load, .status_busy, .status_frames, .status_errors);

  int errors = 0;
  task automatic fail(string msg);
    errors++;
    if (errors <= 10) $display("%0t: ERROR %s", $time, msg);
  endtask

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // CLOCKS
  int cfg_toggles = 0, clk_toggles = 0, cfg_edges_seen = 0, clk_edges_seen = 0;
  longint cfg_period;
  longint phase;
  initial begin
    if (!$value$plusargs("cfg_period=%d", cfg_period)) cfg_period = 5000;
    phase = $urandom_range(int'(cfg_period) - 1);
    #(phase);
    forever begin
      #(cfg_period / 2) cfg_clk = ~cfg_clk;
      cfg_toggles++;
    end
  end
  initial forever begin
    #444 clk = 1;
    #445 clk = 0;
    clk_toggles += 2;
  end

  // Every clock edge must reach the processes that wait for it.
  always @(posedge cfg_clk) cfg_edges_seen++;
  always @(negedge cfg_clk) cfg_edges_seen++;
  always @(posedge clk) clk_edges_seen++;
  always @(negedge clk) clk_edges_seen++;

  // CHANGES
  // Register outputs are compared with their last seen values at every clock
  // edge and before every check, and a change is dated to the last edge of the
  // clock that writes the register. This does not rely on a simulator waking
  // processes on changes inside gated clock domains.
  longint clk_rise_time = 0, cfg_rise_time = 0;
  longint hold_change_time = 0, status_change_time = 0;
  logic [W-1:0] hold_seen;
  logic [32:0] status_seen;

  function automatic void note_changes();
    if (dut.hold !== hold_seen) begin
      hold_seen = dut.hold;
      hold_change_time = cfg_rise_time;
    end
    if ({status_busy, status_frames, status_errors} !== status_seen) begin
      status_seen = {status_busy, status_frames, status_errors};
      status_change_time = clk_rise_time;
    end
  endfunction

  // The acknowledge as the core's synchronizer samples it, newest first.
  logic [2:0] load_ack_samples = '1;

  always @(posedge clk) begin
    note_changes();
    clk_rise_time = $time;
    load_ack_samples = {load_ack_samples[1:0], dut.load_ack};
  end
  always @(posedge cfg_clk) begin
    note_changes();
    cfg_rise_time = $time;
  end
  always @(negedge clk) note_changes();

  // RESET TIMES
  longint core_reset_time = 0, core_reset_end = 0, cfg_reset_time = 0, cfg_reset_end = 0;
  always @(negedge rst) core_reset_end = $time;
  always @(negedge cfg_rst) cfg_reset_end = $time;

  // CONFIGURATION REGISTERS
  // Every bit of the word carries the same generation number, so a torn or old
  // copy shows. A write lands at a cfg_clk edge, as in the register file, and a
  // reset of the configuration side gives a generation of its own.
  logic [31:0] generation = 1;
  logic [31:0] generation_at_edge;
  bit cfg_reset_seen = 0;
  function automatic logic [W-1:0] pattern(logic [31:0] g);
    logic [W-1:0] p;
    for (int i = 0; i < W; i++) p[i] = g[i % 32];
    return p;
  endfunction
  assign config_in = pattern(generation);

  always @(posedge cfg_clk) begin
    generation_at_edge = generation;
    if (cfg_rst) begin
      if (!cfg_reset_seen) generation <= generation + 1;
      cfg_reset_seen = 1;
    end else begin
      cfg_reset_seen = 0;
      if ($urandom_range(1) == 1) generation <= generation + 1;
    end
  end

  // CAPTURE
  // The hold register changes only at an edge that raises the acknowledge, and
  // then holds the register values from before that edge. A capture answers a
  // request that was high within the synchronizer's reach.
  longint ack_rise_time = 0, cfg_fall_time = 0, req_fall_time = 0;
  bit ack_before = 0;
  int captures = 0;
  always @(posedge dut.load_ack) ack_rise_time = $time;
  always @(negedge dut.load_req) req_fall_time = $time;
  always @(negedge cfg_clk) begin
    bit ack_rose;
    note_changes();
    ack_rose = dut.load_ack && !ack_before;
    if (ack_rose) begin
      captures++;
      if (dut.hold !== pattern(generation_at_edge))
        fail($sformatf("capture %h is not the registers before its edge (generation %0d)", dut.hold[31:0], generation_at_edge));
      if (!dut.load_req && req_fall_time < cfg_rise_time - 3 * cfg_period - CLK_PERIOD)
        fail($sformatf("capture answers no request (request low since %0d)", req_fall_time));
    end
    if (hold_change_time > cfg_fall_time && !ack_rose)
      fail("hold register changed without a rising acknowledge");
    ack_before = dut.load_ack;
    cfg_fall_time = $time;
  end

  // LOADS
  longint request_time = 0, req_rise_time = 0;
  logic [31:0] generation_at_request = 0, generation_at_core_reset = 0;
  int loads = 0, loads_since_reset = 0, loads_since_core_reset = 0, idle_wait = 0;
  longint load_cycles_total = 0, load_cycles_max = 0;
  bit load_req_before = 0;
  always @(posedge dut.load_req) req_rise_time = $time;

  // The core raises a request only on an acknowledge seen low, which its
  // synchronizer took two edges before.
  always @(negedge clk) begin
    if (dut.load_req && !load_req_before && load_ack_samples[2])
      fail("load request raised while the acknowledge was high");
    load_req_before = dut.load_req;
  end

  always @(negedge clk) begin
    if (rst) begin
      load_request <= 0;
      idle_wait = 0;
    end else if (load_request && load_done) begin
      logic [31:0] got;
      longint copy_time, bound_time, cycles;
      logic [31:0] bound_generation;
      note_changes();
      copy_time = clk_rise_time;
      got = shadow[31:0];
      // A copy on the edge before the core reset is checked only at the next
      // falling edge, so it is still bound by its own request.
      if (loads_since_core_reset == 0 && copy_time > core_reset_time) begin
        bound_time = core_reset_time;
        bound_generation = generation_at_core_reset;
      end else begin
        bound_time = req_rise_time;
        bound_generation = generation_at_request;
      end
      if (shadow !== pattern(got)) fail($sformatf("torn shadow %h", shadow));
      else if (got < bound_generation) fail($sformatf("stale load, generation %0d, at least %0d expected", got, bound_generation));
      if (shadow !== dut.hold) fail("shadow differs from the hold register");
      if (hold_change_time > ack_rise_time) fail("hold register changed after the acknowledge rose");
      if (hold_change_time > copy_time - CLK_PERIOD) fail("hold register changed within a cycle of the copy");
      if (ack_rise_time <= bound_time)
        fail($sformatf("load completed by an acknowledge from %0d, older than %s at %0d", ack_rise_time,
                       loads_since_core_reset == 0 ? "the core reset" : "the request", bound_time));
      cycles = (copy_time - request_time) / cfg_period;
      load_cycles_total += cycles;
      if (cycles > load_cycles_max && request_time > later(core_reset_end, cfg_reset_end)) load_cycles_max = cycles;
      loads++;
      loads_since_reset++;
      loads_since_core_reset++;
      load_request <= 0;
      // Now and then the core runs a frame before it asks again.
      if ($urandom_range(7) == 0) idle_wait = $urandom_range(int'(40 * cfg_period / CLK_PERIOD));
      else idle_wait = $urandom_range(30);
    end else if (!load_request) begin
      if (idle_wait == 0) begin
        load_request <= 1;
        generation_at_request = generation;
        request_time = $time;
      end else begin
        idle_wait--;
      end
    end
  end

  // STATUS SOURCE
  // Each error event is recorded with the number of snapshots taken before it,
  // so it must arrive with the next snapshot.
  typedef struct {
    int  bit_index;
    int  snapshot;
    bit  delivered;
    bit  excused;
  } error_event_t;
  error_event_t events[$];
  int event_count = 0, events_delivered = 0, events_excused = 0;

  int snapshots = 0;
  int frame_divider = 0;
  logic [15:0] snapshot_frames [1024];
  logic        snapshot_busy [1024];
  int          snapshot_deliveries [1024];
  longint status_rise_time = 0;

  always @(negedge clk) begin
    error_events <= 0;
    if (rst) begin
      frames <= 0;
      busy <= 0;
      frame_divider = 0;
    end else begin
      if (++frame_divider == 37) begin
        frame_divider = 0;
        frames <= frames + 1;
        busy <= !frames[0];
      end
      if ($urandom_range(39) == 0) begin
        error_event_t e;
        e.bit_index = $urandom_range(15);
        e.snapshot = snapshots;
        e.delivered = 0;
        e.excused = 0;
        error_events[e.bit_index] <= 1;
        events.push_back(e);
        event_count++;
      end
    end
  end

  // A snapshot is taken as the status request rises. Every event older than
  // the snapshot before it must have arrived by then.
  always @(posedge dut.status_req) begin
    snapshots++;
    status_rise_time = $time;
    snapshot_frames[snapshots % 1024] = frames;
    snapshot_busy[snapshots % 1024] = busy;
    snapshot_deliveries[snapshots % 1024] = 0;
    foreach (events[i]) begin
      if (!events[i].delivered && !events[i].excused && events[i].snapshot <= snapshots - 2) begin
        fail($sformatf("error bit %0d lost (event before snapshot %0d)", events[i].bit_index, events[i].snapshot + 1));
        events[i].excused = 1;
      end
    end
    for (int i = events.size() - 1; i >= 0; i--) begin
      if (events[i].snapshot <= snapshots - 4) events.delete(i);
    end
  end

  // A reset of the core loses the events that it has not yet sent.
  always @(posedge rst) begin
    foreach (events[i]) begin
      if (!events[i].delivered && !events[i].excused) begin
        events[i].excused = 1;
        events_excused++;
      end
    end
  end

  // STATUS SINK
  longint status_capture_time = -1;
  int status_count = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst && status_load) begin
      int s;
      note_changes();
      s = snapshots;
      status_count++;
      status_capture_time = $time;
      if (status_change_time > $time - cfg_period)
        fail($sformatf("status hold changed %0d ps before its capture", $time - status_change_time));
      if (status_frames !== snapshot_frames[s % 1024] || status_busy !== snapshot_busy[s % 1024])
        fail($sformatf("status frames %0d busy %0d, snapshot %0d holds %0d and %0d", status_frames, status_busy,
                       s, snapshot_frames[s % 1024], snapshot_busy[s % 1024]));
      snapshot_deliveries[s % 1024]++;
      if (snapshot_deliveries[s % 1024] > 1 && cfg_reset_time < status_rise_time)
        fail($sformatf("snapshot %0d delivered twice without a reset of the configuration side", s));
      for (int b = 0; b < 16; b++) begin
        if (status_errors[b] === 1'b1) begin
          bit known;
          known = 0;
          foreach (events[i]) begin
            if (events[i].bit_index == b && events[i].snapshot == s - 1) begin
              known = 1;
              if (!events[i].delivered) events_delivered++;
              events[i].delivered = 1;
            end
          end
          if (!known) fail($sformatf("spurious error bit %0d in snapshot %0d", b, s));
        end else if (status_errors[b] !== 1'b0) begin
          fail($sformatf("error bit %0d unknown", b));
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    note_changes();
    if (status_capture_time >= 0 && status_change_time >= status_capture_time)
      fail("status hold changed at its capture edge");
    status_capture_time = -1;
  end

  // LIVENESS
  longint limit;
  always @(negedge clk) begin
    longint since;
    limit = 30 * cfg_period + 100 * CLK_PERIOD;
    if (!rst && !cfg_rst) begin
      since = later(request_time, later(core_reset_end, cfg_reset_end));
      if (load_request && $time - since > limit) begin
        fail($sformatf("load requested at %0d does not complete", request_time));
        request_time = $time;
      end
      since = later(status_rise_time, later(core_reset_end, cfg_reset_end));
      if ($time - since > limit) begin
        fail($sformatf("no status transfer since %0d", status_rise_time));
        status_rise_time = $time;
      end
    end
  end

  // RESETS
  // A reset of one side alone is applied at a random time while a chosen
  // handshake stands in a chosen phase, after an odd or even number of loads
  // since the last reset.
  int hits [2][2][4][2];   // side, handshake, phase, parity

  function automatic int handshake_phase(int handshake);
    logic req, ack;
    req = handshake == 0 ? dut.load_req : dut.status_req;
    ack = handshake == 0 ? dut.load_ack : dut.status_ack;
    if (req && !ack) return 0;
    if (req && ack) return 1;
    if (!req && ack) return 2;
    return 3;
  endfunction

  // The reset pins change half a picosecond away from any clock edge, because
  // the simulator can lose a clock edge that meets a change from another
  // process in the same time step.
  task automatic reset_core(int cycles);
    core_reset_time = $time;
    generation_at_core_reset = generation;
    #0.5;
    loads_since_core_reset = 0;
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(CLK_PERIOD - 1) + 0.5);
    rst_n = 1;
  endtask

  task automatic reset_cfg(int cycles);
    cfg_reset_time = $time;
    #0.5;
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    #($urandom_range(int'(cfg_period) - 1) + 0.5);
    cfg_rst_n = 1;
  endtask

  // WATCHDOG
  initial begin
    longint watchdog;
    if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = 64'd20_000_000_000;
    #(watchdog);
    $fatal(1, "BENCH FAIL watchdog at %0d ps", $time);
  end

  int n_resets, min_hits;
  initial begin
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("resets=%d", n_resets)) n_resets = 600;
    if (!$value$plusargs("min_hits=%d", min_hits)) min_hits = 3;
    $display("cfg_clk period %0d ps, phase %0d ps, %0d resets", cfg_period, phase, n_resets);
    repeat (6) @(posedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (50) @(posedge cfg_clk);
    if (loads == 0) fail("no load after reset");
    for (int i = 0; i < n_resets; i++) begin
      int side, handshake, phase_wanted, parity;
      bit found;
      side = $urandom_range(1);
      handshake = $urandom_range(1);
      phase_wanted = $urandom_range(3);
      parity = $urandom_range(1);
      repeat ($urandom_range(50, 400)) @(posedge clk);
      found = 0;
      for (int t = 0; t < 20000 && !found; t++) begin
        #($urandom_range(1, 300));
        found = !rst && !cfg_rst && handshake_phase(handshake) == phase_wanted && loads_since_reset % 2 == parity;
      end
      if (found) begin
        hits[side][handshake][phase_wanted][parity]++;
        loads_since_reset = 0;
        if (side == 0) reset_core($urandom_range(4, 12));
        else reset_cfg($urandom_range(4, 12));
      end
    end
    repeat (40) @(posedge cfg_clk);
    repeat (200) @(posedge clk);

    $display("loads %0d, captures %0d, status transfers %0d, snapshots %0d", loads, captures, status_count, snapshots);
    $display("load time in cfg_clk cycles: mean %0d, longest outside resets %0d",
             loads ? load_cycles_total / loads : 0, load_cycles_max);
    $display("error events %0d, delivered %0d, excused by core resets %0d", event_count, events_delivered, events_excused);
    for (int side = 0; side < 2; side++)
      for (int handshake = 0; handshake < 2; handshake++) begin
        string line;
        line = $sformatf("%s reset, %s handshake, phase even/odd:", side ? "cfg " : "core", handshake ? "status" : "load  ");
        for (int p = 0; p < 4; p++) begin
          line = {line, $sformatf(" %0d/%0d", hits[side][handshake][p][0], hits[side][handshake][p][1])};
          for (int parity = 0; parity < 2; parity++)
            if (hits[side][handshake][p][parity] < min_hits)
              fail($sformatf("too few resets in phase %0d of the %s handshake after %s loads",
                             p, handshake ? "status" : "load", parity ? "odd" : "even"));
        end
        $display("%s", line);
      end
    if (loads < n_resets / 2 || status_count < n_resets / 2) fail("too few transfers");
    if (events_delivered < event_count / 2) fail("too few error events delivered");
    if (cfg_edges_seen != cfg_toggles || clk_edges_seen != clk_toggles)
      fail($sformatf("clock edges lost: cfg_clk %0d of %0d, clk %0d of %0d", cfg_edges_seen, cfg_toggles, clk_edges_seen, clk_toggles));
    if (errors != 0) $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end
endmodule
