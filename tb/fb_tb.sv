module fb_tb;
  import fb_model_pkg::*;
  import fb_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 0.889;
  real high_ns;
  real low_ns;
  real cfg_phase_ns;
  longint cycle = 0;
  longint cfg_cycle = 0;

  // PORTS
  logic [127:0] pyr_tdata;
  logic         pyr_tvalid;
  logic         pyr_tready;
  logic         pyr_tlast;
  logic [9:0]   pyr_tuser;
  logic         pyr_tdest;
  logic [127:0] mos_tdata;
  logic         mos_tvalid;
  logic         mos_tready;
  logic         mos_tlast;
  logic [9:0]   mos_tuser;
  logic         mos_tdest;
  logic [63:0]  flow_in_tdata;
  logic         flow_in_tvalid;
  logic         flow_in_tready;
  logic         flow_in_tlast;
  logic [9:0]   flow_in_tuser;
  logic         flow_in_tdest;
  logic [63:0]  flow_out_tdata;
  logic         flow_out_tvalid;
  logic         flow_out_tready;
  logic         flow_out_tlast;
  logic [9:0]   flow_out_tuser;
  logic [127:0] bayer_tdata;
  logic         bayer_tvalid;
  logic         bayer_tready;
  logic         bayer_tlast;
  logic [9:0]   bayer_tuser;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  // RUN STATE
  string test;
  int run_seed;
  longint cycle_limit;
  int pyr_offers_pushed;
  int flow_offers_pushed;
  int mos_offers_pushed;
  fb_frame frames [$];            // launched since the last reset of the core
  fb_offer remnant_pyr;
  fb_offer remnant_flow;
  fb_offer remnant_mos;
  fb_flow_image no_images [3];
  logic [15:0] errors_required;
  logic [15:0] errors_allowed;
  logic [15:0] errors_any [$];
  longint status_settled;         // STATUS is judged from this cycle on
  longint access_cycle;
  int status_margin;              // core cycles of status lag allowed
  longint window_start;
  longint window_end;

  // DESIGN
  flameback_hdr dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .pyr_tdata       (pyr_tdata),
    .pyr_tvalid      (pyr_tvalid),
    .pyr_tready      (pyr_tready),
    .pyr_tlast       (pyr_tlast),
    .pyr_tuser       (pyr_tuser),
    .mos_tdata       (mos_tdata),
    .mos_tvalid      (mos_tvalid),
    .mos_tready      (mos_tready),
    .mos_tlast       (mos_tlast),
    .mos_tuser       (mos_tuser),
    .flow_in_tdata   (flow_in_tdata),
    .flow_in_tvalid  (flow_in_tvalid),
    .flow_in_tready  (flow_in_tready),
    .flow_in_tlast   (flow_in_tlast),
    .flow_in_tuser   (flow_in_tuser),
    .flow_in_tdest   (flow_in_tdest),
    .flow_out_tdata  (flow_out_tdata),
    .flow_out_tvalid (flow_out_tvalid),
    .flow_out_tready (flow_out_tready),
    .flow_out_tlast  (flow_out_tlast),
    .flow_out_tuser  (flow_out_tuser),
    .bayer_tdata     (bayer_tdata),
    .bayer_tvalid    (bayer_tvalid),
    .bayer_tready    (bayer_tready),
    .bayer_tlast     (bayer_tlast),
    .bayer_tuser     (bayer_tuser),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // DMA
  fb_stream_source #(.WIDTH(128), .NAME("pyr")) u_pyr (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (pyr_tdata),
    .tvalid (pyr_tvalid),
    .tready (pyr_tready),
    .tlast  (pyr_tlast),
    .tuser  (pyr_tuser),
    .tdest  (pyr_tdest)
  );

  fb_stream_source #(.WIDTH(128), .NAME("mos")) u_mos (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (mos_tdata),
    .tvalid (mos_tvalid),
    .tready (mos_tready),
    .tlast  (mos_tlast),
    .tuser  (mos_tuser),
    .tdest  (mos_tdest)
  );

  fb_stream_source #(.WIDTH(64), .NAME("flow_in")) u_flow_in (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (flow_in_tdata),
    .tvalid (flow_in_tvalid),
    .tready (flow_in_tready),
    .tlast  (flow_in_tlast),
    .tuser  (flow_in_tuser),
    .tdest  (flow_in_tdest)
  );

  fb_stream_sink #(.WIDTH(64), .NAME("flow_out")) u_flow_out (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (flow_out_tdata),
    .tvalid (flow_out_tvalid),
    .tready (flow_out_tready),
    .tlast  (flow_out_tlast),
    .tuser  (flow_out_tuser)
  );

  fb_stream_sink #(.WIDTH(128), .NAME("bayer")) u_bayer (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (bayer_tdata),
    .tvalid (bayer_tvalid),
    .tready (bayer_tready),
    .tlast  (bayer_tlast),
    .tuser  (bayer_tuser)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at a phase unrelated to the core clock
  initial begin
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    cfg_phase_ns = 1.313 + 0.217 * (run_seed % 7);
    #(cfg_phase_ns);
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk)
    if (cycle_limit > 0 && cycle > cycle_limit)
      bench_fail($sformatf("watchdog: %s ran past %0d cycles: %s", test, cycle_limit, port_state()));

  // REGISTER PORT MONITOR
  logic cfg_req_before = 1'b0;
  logic cfg_ack_before = 1'b0;
  int cfg_out_of_reset = 0;       // cycles since cfg_rst_n rose
  int cfg_out_of_reset_before = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!cfg_rst_n) begin
      if (cfg_ack)
        bench_fail($sformatf("cfg_ack high while cfg_rst_n is low (cfg cycle %0d)", cfg_cycle));
    end else begin
      if (cfg_ack && cfg_ack_before)
        bench_fail($sformatf("cfg_ack high for more than one cycle (cfg cycle %0d)", cfg_cycle));
      if (cfg_ack && !(cfg_req_before && !cfg_ack_before))
        bench_fail($sformatf("cfg_ack without an access in the cycle before (cfg cycle %0d)", cfg_cycle));
      if (!cfg_ack && cfg_req_before && !cfg_ack_before && cfg_out_of_reset_before >= 4)
        bench_fail($sformatf("access at address %h not acknowledged in the next cycle (cfg cycle %0d)", cfg_addr, cfg_cycle));
    end
    cfg_req_before = cfg_req && cfg_rst_n;
    cfg_ack_before = cfg_ack;
    cfg_out_of_reset_before = cfg_out_of_reset;
    cfg_out_of_reset = cfg_rst_n ? cfg_out_of_reset + 1 : 0;
  end

  // REGISTER ACCESS
  // The sequencer drives the block's inputs at falling edges only, so that no
  // process sampling at the rising edge can see a change made on that edge.
  // An access is held until cfg_ack is seen, and with hold set cfg_req stays
  // high for the access that follows.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit chained = 1'b0, input bit hold = 1'b0);
    int waited;

    if (!chained)
      @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    waited = 0;
    access_cycle = -1;
    do begin
      @(negedge cfg_clk);
      if (access_cycle < 0)
        access_cycle = cycle;
      waited++;
      if (waited > 40)
        bench_fail($sformatf("no cfg_ack for the access at address %h", address));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    if (!hold)
      cfg_req = 1'b0;
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    cfg_access(1'b1, address, value, ignored);
  endtask

  task automatic cfg_read_register(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] read;

    cfg_read_register(address, read);
    if ((read & mask) != (value & mask))
      bench_fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, read, value, mask));
  endtask

  task automatic write_settings(input fb_settings_t s, input bit run);
    cfg_write_register(ADDR_SLOT_PERIOD, s.slot_period);
    cfg_write_register(ADDR_ITERATIONS, s.iterations);
    cfg_write_register(ADDR_RATIO, s.ratio);
    cfg_write_register(ADDR_ALPHA, s.alpha);
    cfg_write_register(ADDR_MERGE_SHIFT, s.merge_shift);
    cfg_write_register(ADDR_LEVEL0_SIZE, s.size[0]);
    cfg_write_register(ADDR_LEVEL1_SIZE, s.size[1]);
    cfg_write_register(ADDR_LEVEL2_SIZE, s.size[2]);
    cfg_write_register(ADDR_CTRL, {s.ctrl[31:1], run});
  endtask

  // Registers that a reset of the register side leaves at their reset values stay unwritten
  task automatic program_keeping_reset_values(input fb_settings_t s);
    cfg_write_register(ADDR_SLOT_PERIOD, s.slot_period);
    cfg_write_register(ADDR_ITERATIONS, s.iterations);
    cfg_write_register(ADDR_LEVEL0_SIZE, s.size[0]);
    cfg_write_register(ADDR_LEVEL1_SIZE, s.size[1]);
    cfg_write_register(ADDR_LEVEL2_SIZE, s.size[2]);
    cfg_write_register(ADDR_CTRL, {s.ctrl[31:1], 1'b1});
  endtask

  task automatic stop_after_frame(input fb_settings_t s);
    cfg_write_register(ADDR_CTRL, {s.ctrl[31:1], 1'b0});
  endtask

  // RESETS
  task automatic power_up(input bit hold_core);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    if (!hold_core)
      release_core();
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    status_settled = cycle + status_margin;
  endtask

  // The DMA keeps the rest of a packet that has begun to move, and withdraws
  // one that has not.
  function automatic void restart_dma();
    remnant_pyr = u_pyr.restart();
    remnant_flow = u_flow_in.restart();
    remnant_mos = u_mos.restart();
    u_flow_out.flush();
    u_bayer.flush();
    frames.delete();
    $display("core reset at cycle %0d: partial packets kept: pyramid %s, flow in %s, mosaic %s", cycle,
             describe(remnant_pyr), describe(remnant_flow), describe(remnant_mos));
  endfunction

  function automatic string port_state();
    return $sformatf("pyramid %0d beats queued (valid %b slot %0d ready %b), flow in %0d (valid %b slot %0d kind %0d ready %b), mosaic %0d (valid %b slot %0d ready %b), flow out %0d expected, Bayer %0d expected",
                     u_pyr.queue.size(), pyr_tvalid, pyr_tuser, pyr_tready,
                     u_flow_in.queue.size(), flow_in_tvalid, flow_in_tuser, flow_in_tdest, flow_in_tready,
                     u_mos.queue.size(), mos_tvalid, mos_tuser, mos_tready, u_flow_out.pending(), u_bayer.pending());
  endfunction

  function automatic string describe(input fb_offer offer);
    if (offer == null)
      return "none";
    return $sformatf("slot %0d kind %0d, %0d beats", offer.index, offer.kind, offer.beats);
  endfunction

  // The caller queues the next frame between the two halves, so that the DMA
  // offers a beat on every input in every cycle of the reset and in the first
  // cycle after it.
  task automatic begin_core_reset(input bit offered_everywhere);
    @(negedge clk);
    rst_n = 1'b0;
    if (offered_everywhere && !(pyr_tvalid && mos_tvalid && flow_in_tvalid))
      bench_fail($sformatf("bench: an input had no beat to offer at the reset in cycle %0d", cycle));
    @(negedge clk);
    restart_dma();
  endtask

  task automatic end_core_reset(input int low_cycles, input bit offered_everywhere);
    repeat (low_cycles - 1) begin
      @(negedge clk);
      if (offered_everywhere && !(pyr_tvalid && mos_tvalid && flow_in_tvalid))
        bench_fail($sformatf("bench: an input offered no beat in reset in cycle %0d: %s", cycle, port_state()));
    end
    rst_n = 1'b1;
    status_settled = cycle + 2 * status_margin;
    @(negedge clk);
    if (offered_everywhere && !(pyr_tvalid && mos_tvalid && flow_in_tvalid))
      bench_fail($sformatf("bench: an input offered no beat in the first cycle after reset: %s", port_state()));
  endtask

  // FRAMES
  function automatic fb_frame plan(input int number, input fb_settings_t s, input int style, input int seeds,
                                   input fb_flow_image earlier [3]);
    fb_frame f;

    f = new(number, s, style, seeds, run_seed * 1000 + number, earlier);
    if (remnant_pyr != null)
      f.pyr.offers.push_front(remnant_pyr);
    if (remnant_flow != null)
      f.flow.offers.push_front(remnant_flow);
    if (remnant_mos != null)
      f.mos.offers.push_front(remnant_mos);
    remnant_pyr = null;
    remnant_flow = null;
    remnant_mos = null;
    return f;
  endfunction

  // A remnant is already at the port and is not pushed again
  function automatic int push_offers(input fb_stream stream);
    int first;

    first = -1;
    foreach (stream.offers[n]) begin
      if (stream.offers[n].content == CONTENT_RAW)
        continue;
      case (stream.input_index)
        INPUT_PYR: begin
          if (first < 0)
            first = pyr_offers_pushed;
          u_pyr.push(stream.offers[n], pyr_offers_pushed++);
        end
        INPUT_MOS: u_mos.push(stream.offers[n], mos_offers_pushed++);
        default: u_flow_in.push(stream.offers[n], flow_offers_pushed++);
      endcase
    end
    return first;
  endfunction

  function automatic void launch(input fb_frame f);
    fb_expected_t beat;
    int last_flow;
    int last_bayer;

    f.finish();
    f.first_pyr_offer = push_offers(f.pyr);
    void'(push_offers(f.flow));
    void'(push_offers(f.mos));

    last_flow = f.tiles.size() - 1;
    last_bayer = f.last_merged();
    foreach (f.tiles[k]) begin
      foreach (f.data[k].flow[n]) begin
        beat.data = {64'd0, f.data[k].flow[n]};
        beat.last = (n == f.data[k].flow.size() - 1);
        beat.user = k;
        beat.frame = f.number;
        beat.beat = n;
        beat.frame_end = beat.last && k == last_flow;
        u_flow_out.expect_beat(beat);
      end
      foreach (f.data[k].bayer[n]) begin
        beat.data = f.data[k].bayer[n];
        beat.last = (n == f.data[k].bayer.size() - 1);
        beat.user = k;
        beat.frame = f.number;
        beat.beat = n;
        beat.frame_end = beat.last && k == last_bayer;
        u_bayer.expect_beat(beat);
      end
    end

    errors_required |= f.errors_required;
    errors_allowed |= f.errors_allowed;
    foreach (f.errors_any[n])
      errors_any.push_back(f.errors_any[n]);
    frames.push_back(f);
    $display("frame %0d: %0d slots, %0d flow-out and %0d Bayer beats expected, errors expected %h", f.number,
             f.tiles.size(), f.flow_beats, f.bayer_beats, f.errors_required);
  endfunction

  // An input may take the first beats of a packet early, into its skid
  // buffer, so a frame counts as begun once its first pyramid packet is
  // sixteen beats in.
  function automatic longint frame_started(input fb_frame f);
    if (f.first_pyr_offer >= 0 && u_pyr.well_into.exists(f.first_pyr_offer))
      return u_pyr.well_into[f.first_pyr_offer];
    return -1;
  endfunction

  function automatic longint frame_finished(input fb_frame f);
    longint flow_done;
    longint bayer_done;

    if (!u_flow_out.frame_done.exists(f.number))
      return -1;
    flow_done = u_flow_out.frame_done[f.number];
    if (f.bayer_beats == 0)
      return flow_done;
    if (!u_bayer.frame_done.exists(f.number))
      return -1;
    bayer_done = u_bayer.frame_done[f.number];
    return (bayer_done > flow_done) ? bayer_done : flow_done;
  endfunction

  task automatic wait_started(input fb_frame f, input int limit);
    longint deadline;

    deadline = cycle + limit;
    while (frame_started(f) < 0) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame %0d did not take its first pyramid beat within %0d cycles: %s", f.number, limit, port_state()));
    end
    f.started = frame_started(f);
  endtask

  task automatic wait_done(input fb_frame f, input int limit, input bit poll);
    longint deadline;

    deadline = cycle + limit;
    while (frame_finished(f) < 0) begin
      if (poll)
        check_status();
      else
        @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame %0d not finished within %0d cycles: %s", f.number, limit, port_state()));
    end
    f.done = frame_finished(f);
    if (f.started < 0)
      f.started = frame_started(f);
  endtask

  // STATUS
  // FRAMES may never count a frame before its last beat has moved, and BUSY may
  // never read 0 while a frame that began more than the status lag ago still has
  // beats to deliver.
  task automatic check_status();
    logic [31:0] status;
    longint at;
    int completed;
    int completed_earlier;
    longint started;
    longint finished;

    cfg_read_register(ADDR_STATUS, status);
    at = access_cycle;
    if (status[15:1] != 0)
      bench_fail($sformatf("STATUS reads %h, undefined bits set", status));
    if (at < status_settled)
      return;
    completed = 0;
    completed_earlier = 0;
    foreach (frames[n]) begin
      finished = frame_finished(frames[n]);
      started = frame_started(frames[n]);
      if (finished >= 0 && finished <= at)
        completed++;
      if (finished >= 0 && finished <= at - status_margin)
        completed_earlier++;
      if (!status[0] && started >= 0 && started < at - status_margin && (finished < 0 || finished > at))
        bench_fail($sformatf("STATUS.BUSY reads 0 at cycle %0d while frame %0d, begun at cycle %0d, still has beats to deliver: %s",
                             at, frames[n].number, started, port_state()));
    end
    if (int'(status[31:16]) > completed)
      bench_fail($sformatf("STATUS.FRAMES reads %0d at cycle %0d, but only %0d frames have delivered their last beat: %s",
                           status[31:16], at, completed, port_state()));
    if (int'(status[31:16]) < completed_earlier)
      bench_fail($sformatf("STATUS.FRAMES reads %0d at cycle %0d, but %0d frames finished more than the status lag before",
                           status[31:16], at, completed_earlier));
  endtask

  task automatic expect_idle(input int frames_completed);
    repeat (status_margin) @(posedge clk);
    cfg_expect(ADDR_STATUS, {frames_completed[15:0], 16'd0}, 32'hFFFF_FFFF, "STATUS once idle");
  endtask

  task automatic check_errors(input bit settle = 1'b1);
    logic [31:0] value;

    if (settle)
      repeat (status_margin) @(posedge clk);
    cfg_read_register(ADDR_ERROR, value);
    if (value[31:16] != 0)
      bench_fail($sformatf("ERROR reads %h, undefined bits set", value));
    if ((value[15:0] & errors_required) != errors_required)
      bench_fail($sformatf("ERROR reads %h, bits %h expected", value, errors_required));
    if ((value[15:0] & ~errors_allowed) != 0)
      bench_fail($sformatf("ERROR reads %h, bits %h not expected", value, value[15:0] & ~errors_allowed));
    foreach (errors_any[n])
      if ((value[15:0] & errors_any[n]) == 0)
        bench_fail($sformatf("ERROR reads %h, one of bits %h expected", value, errors_any[n]));
  endtask

  task automatic clear_errors();
    cfg_write_register(ADDR_ERROR, 32'h0000_FFFF);
    errors_required = '0;
    errors_allowed = '0;
    errors_any.delete();
  endtask

  // End of a run: every expected beat arrived, nothing left at the inputs, nothing more comes out
  task automatic finish_run();
    if (u_flow_out.pending() != 0 || u_bayer.pending() != 0)
      bench_fail($sformatf("%0d flow-out and %0d Bayer beats never arrived", u_flow_out.pending(), u_bayer.pending()));
    repeat (300) @(posedge clk);
    if (!u_pyr.idle() || !u_flow_in.idle() || !u_mos.idle())
      bench_fail($sformatf("packets left unread at the inputs: pyramid %0d, flow in %0d, mosaic %0d beats",
                           u_pyr.queue.size(), u_flow_in.queue.size(), u_mos.queue.size()));
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic void window_figures();
    $display("FIGURE load_start_ns %0d", longint'($itor(window_start) * period_ns));
    $display("FIGURE load_end_ns %0d", longint'($itor(window_end) * period_ns));
  endfunction

  // Spacing of two flow-out packets, in cycles
  function automatic longint spacing(input int frame, input int first_slot, input int second_slot);
    int first_key;
    int second_key;

    first_key = frame * 1024 + first_slot;
    second_key = frame * 1024 + second_slot;
    if (!u_flow_out.packet_start.exists(first_key) || !u_flow_out.packet_start.exists(second_key))
      bench_fail($sformatf("bench: flow-out packets %0d and %0d of frame %0d not both seen", first_slot, second_slot, frame));
    return u_flow_out.packet_start[second_key] - u_flow_out.packet_start[first_key];
  endfunction

  // RUNS
  localparam int DEFAULT_LANES = 4;   // LANES of the block as instantiated, its default

  // Shared by the workload, partial and idle runs, so that their power figures compare
  localparam int POWER_PERIOD = 13900;
  localparam int POWER_ITERATIONS = 22;
  localparam int POWER_SLOTS = 2;

  // Window of a power frame: from its first pyramid beat to the start of the
  // frame end, which begins with the flow out of the last tile
  task automatic wait_window(input fb_frame f);
    int last_key;
    longint deadline;

    last_key = f.number * 1024 + f.tiles.size() - 1;
    deadline = cycle + POWER_SLOTS * POWER_PERIOD + 2000;
    while (!u_flow_out.packet_start.exists(last_key)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame %0d: flow out of the last tile not begun by cycle %0d: %s", f.number, cycle, port_state()));
    end
    window_start = u_pyr.first_accepted[f.first_pyr_offer];
    window_end = u_flow_out.packet_start[last_key];
  endtask

  // Every slot of a power frame lasts exactly SLOT_PERIOD, a few cycles either way
  function automatic void expect_binding(input fb_frame f);
    longint measured;

    if (f.tiles.size() != POWER_SLOTS)
      bench_fail($sformatf("bench: power frame of %0d slots", f.tiles.size()));
    for (int slot = 0; slot < POWER_SLOTS; slot++) begin
      if (slot == 0)
        measured = u_flow_out.packet_start[f.number * 1024] - window_start;
      else
        measured = spacing(f.number, slot - 1, slot);
      $display("frame %0d slot %0d lasted %0d cycles against SLOT_PERIOD %0d", f.number, slot, measured, POWER_PERIOD);
      if (measured < POWER_PERIOD - 16 || measured > POWER_PERIOD + 16)
        bench_fail($sformatf("frame %0d slot %0d lasted %0d cycles, SLOT_PERIOD is %0d", f.number, slot, measured, POWER_PERIOD));
    end
  endfunction

  // The power analysis simulates these runs on the netlist, and each must end
  // within 30,000 cycles. The frame end of a power frame fits only if STATUS
  // and ERROR share one settling wait.
  localparam longint POWER_RUN_CYCLES = 30000;

  task automatic finish_power_frame(input fb_frame f);
    wait_done(f, 20000, 1'b0);
    expect_idle(1);
    check_errors(1'b0);
    finish_run();
  endtask

  task automatic run_workload();
    fb_settings_t load;
    fb_frame only;

    // Every slot relaxed, the merge of tile 0 beside the relaxation of tile 1
    load = make_settings(1, 1'b1, 0, POWER_PERIOD, POWER_ITERATIONS, POWER_ITERATIONS, POWER_ITERATIONS,
                         68, 16, 64, 16, 16, 16);
    power_up(1'b1);
    write_settings(load, 1'b1);
    only = plan(1, load, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(load);
    wait_window(only);
    expect_binding(only);
    $display("FIGURE lanes %0d", DEFAULT_LANES);
    window_figures();
    finish_power_frame(only);
  endtask

  task automatic run_idle();
    fb_settings_t load;

    load = make_settings(1, 1'b1, 0, POWER_PERIOD, POWER_ITERATIONS, POWER_ITERATIONS, POWER_ITERATIONS,
                         68, 16, 64, 16, 16, 16);
    power_up(1'b1);
    write_settings(load, 1'b0);
    release_core();
    window_start = cycle;
    window_end = window_start + POWER_SLOTS * POWER_PERIOD;
    while (cycle + 1000 < window_end) begin
      repeat (1000) @(posedge clk);
      cfg_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS with RUN clear");
    end
    while (cycle < window_end)
      @(posedge clk);
    window_figures();
    check_errors();
    finish_run();
  endtask

  task automatic run_partial();
    fb_settings_t load;
    fb_frame only;

    // Level 1 relaxes and level 0 does not, so the two slots alternate
    load = make_settings(2, 1'b0, 3'b001, POWER_PERIOD, 0, POWER_ITERATIONS, 0, 64, 16, 64, 16, 16, 16);
    power_up(1'b1);
    write_settings(load, 1'b1);
    only = plan(1, load, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(load);
    wait_window(only);
    expect_binding(only);
    window_figures();
    finish_power_frame(only);
  endtask

  // Slots of one and of three iterations, with a period short enough never to bind
  task automatic run_throughput();
    fb_settings_t slope;
    fb_frame only;
    longint relaxed_once;
    longint relaxed_thrice;
    real iteration_cycles;

    slope = make_settings(2, 1'b1, 3'b001, 16, 3, 1, 1, 16, 16, 68, 16, 16, 16);
    power_up(1'b1);
    write_settings(slope, 1'b1);
    only = plan(1, slope, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(slope);
    wait_done(only, 20000, 1'b0);

    relaxed_once = spacing(1, 0, 1);
    relaxed_thrice = spacing(1, 1, 2);
    iteration_cycles = $itor(relaxed_thrice - relaxed_once) / 2.0;
    $display("slot of one iteration %0d cycles, of three iterations %0d cycles", relaxed_once, relaxed_thrice);

    // An iteration faster than one pixel per lane per cycle means the default has changed
    if (iteration_cycles < 2048.0 / DEFAULT_LANES)
      bench_fail($sformatf("iteration of %0.1f cycles is faster than %0d lanes allow", iteration_cycles, DEFAULT_LANES));
    if (iteration_cycles == $itor($rtoi(iteration_cycles)))
      $display("FIGURE iteration_cycles %0d", $rtoi(iteration_cycles));
    else
      $display("FIGURE iteration_cycles %0.1f", iteration_cycles);
    $display("FIGURE lanes %0d", DEFAULT_LANES);
    expect_idle(1);
    check_errors();
    finish_run();
  endtask

  task automatic run_two_frame();
    fb_settings_t early;
    fb_settings_t later;
    fb_frame first;
    fb_frame second;

    early = make_settings(2, 1'b1, 3'b001, 200, 1, 2, 1, 40, 16, 40, 20, 16, 16);
    later = make_settings(3, 1'b1, 3'b011, 300, 1, 2, 1, 16, 40, 32, 24, 16, 16);
    later.ratio = 2000;
    later.alpha = 500;
    later.merge_shift = 5;
    power_up(1'b1);
    u_pyr.start(run_seed + 10, 20, 3);
    u_flow_in.start(run_seed + 11, 20, 3);
    u_mos.start(run_seed + 12, 20, 3);
    u_flow_out.hold_frame_end = 300;
    u_bayer.hold_frame_end = 300;
    write_settings(early, 1'b1);
    first = plan(1, early, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(first);
    release_core();
    wait_started(first, 2000);

    // Settings written while a frame runs take effect at the next frame
    write_settings(later, 1'b1);
    second = plan(2, later, STYLE_SCENE, SEED_DERIVED, first.current);
    launch(second);
    wait_done(first, 20000, 1'b1);
    wait_started(second, 2000);
    stop_after_frame(later);
    wait_done(second, 20000, 1'b1);
    expect_idle(2);
    check_errors();
    finish_run();
  endtask

  task automatic run_malformed();
    fb_settings_t broken;
    fb_settings_t clean;
    fb_frame first;
    fb_frame second;
    fb_offer offer;
    int n;

    broken = make_settings(2, 1'b1, 3'b001, 100, 1, 1, 1, 68, 16, 124, 16, 16, 16);
    clean = make_settings(1, 1'b1, 3'b000, 100, 1, 1, 1, 40, 16, 16, 16, 16, 16);
    power_up(1'b1);
    u_pyr.start(run_seed + 20, 15, 4);
    u_flow_in.start(run_seed + 21, 15, 4);
    u_mos.start(run_seed + 22, 15, 4);
    u_flow_out.start(run_seed + 23, 80);
    u_bayer.start(run_seed + 24, 80);
    write_settings(broken, 1'b1);
    first = plan(1, broken, STYLE_SCENE, SEED_RANDOM, no_images);

    // Pyramid: slot 1 short, a stale copy of slot 0 before slot 2, slot 3 missing, slot 4 long
    first.pyr.offers[first.pyr.find(1, 0)].beats = 200;
    offer = new(0, 0, PYR_BEATS, CONTENT_PYR, 0);
    first.pyr.offers.insert(first.pyr.find(2, 0), offer);
    first.pyr.offers.delete(first.pyr.find(3, 0));
    first.pyr.offers[first.pyr.find(4, 0)].beats = PYR_BEATS + 9;

    // Flow in: a stale seed and a long seed 1, a packet of the wrong kind and a short
    // seed 2, seed 4 missing, merge 3 long, merge 4 short
    offer = new(0, KIND_SEED, 50, CONTENT_SEED, 0);
    first.flow.offers.insert(first.flow.find(1, KIND_SEED), offer);
    first.flow.offers[first.flow.find(1, KIND_SEED)].beats = SEED_COPY_BEATS + 7;
    offer = new(2, KIND_MERGE, 30, CONTENT_JUNK, -1);
    first.flow.offers.insert(first.flow.find(2, KIND_SEED), offer);
    first.flow.offers[first.flow.find(2, KIND_SEED)].beats = 500;
    first.flow.offers.delete(first.flow.find(4, KIND_SEED));
    n = first.flow.find(3, KIND_MERGE);
    first.flow.offers[n].beats = first.flow.offers[n].beats + 3;
    n = first.flow.find(4, KIND_MERGE);
    first.flow.offers[n].beats = first.flow.offers[n].beats / 2;

    // Mosaic: a stale packet, tile 3 missing, tile 4 short
    offer = new(1, 0, 40, CONTENT_JUNK, -1);
    first.mos.offers.push_front(offer);
    first.mos.offers.delete(first.mos.find(3, 0));
    first.mos.offers[first.mos.find(4, 0)].beats = WINDOW_BEATS + 20;

    launch(first);
    release_core();
    wait_started(first, 2000);
    write_settings(clean, 1'b1);
    second = plan(2, clean, STYLE_SCENE, SEED_RANDOM, first.current);
    launch(second);
    wait_done(first, 30000, 1'b0);

    // Every error of the first frame, then cleared by writing ones
    check_errors();
    clear_errors();
    cfg_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after writing ones");
    wait_started(second, 2000);
    stop_after_frame(clean);
    wait_done(second, 20000, 1'b0);
    expect_idle(2);
    check_errors();
    finish_run();
  endtask

  task automatic run_reset_core();
    fb_settings_t first_settings;
    fb_settings_t second_settings;
    fb_settings_t third_settings;
    fb_settings_t last_settings;
    fb_settings_t scratch;
    fb_frame first;
    fb_frame second;
    fb_frame third;
    fb_frame last;

    first_settings = make_settings(2, 1'b1, 3'b001, 100, 1, 1, 1, 68, 16, 68, 16, 16, 16);
    second_settings = make_settings(1, 1'b1, 3'b000, 100, 1, 1, 1, 124, 16, 16, 16, 16, 16);
    second_settings.ratio = 1500;
    third_settings = make_settings(2, 1'b1, 3'b001, 100, 1, 1, 1, 16, 16, 68, 16, 16, 16);
    third_settings.alpha = 300;
    last_settings = make_settings(1, 1'b1, 3'b000, 100, 2, 1, 1, 16, 16, 16, 16, 16, 16);
    last_settings.merge_shift = 1;

    // First load, then a reset of the core in slot 2 with its pyramid packet half read
    power_up(1'b1);
    write_settings(first_settings, 1'b1);
    first = plan(1, first_settings, STYLE_SCENE, SEED_RANDOM, no_images);
    launch(first);
    release_core();
    wait_started(first, 2000);
    write_settings(second_settings, 1'b1);
    while (!(u_pyr.first_accepted.exists(first.first_pyr_offer + 2) && u_pyr.beats_into_packet >= 100)) begin
      @(posedge clk);
      if (cycle > 30000)
        bench_fail("bench: slot 2 of frame 1 never started");
    end
    begin_core_reset(1'b1);

    // Second load uses the settings written before the reset, cut in slot 2 again
    second = plan(2, second_settings, STYLE_SCENE, SEED_RANDOM, no_images);
    launch(second);
    end_core_reset(6, 1'b1);
    wait_started(second, 3000);
    write_settings(third_settings, 1'b1);
    while (!(u_pyr.first_accepted.exists(second.first_pyr_offer + 2) && u_pyr.beats_into_packet >= 100)) begin
      @(posedge clk);
      if (cycle > 40000)
        bench_fail("bench: slot 2 of frame 2 never started");
    end
    begin_core_reset(1'b1);

    // Third load runs to the end
    third = plan(3, third_settings, STYLE_SCENE, SEED_RANDOM, no_images);
    launch(third);
    end_core_reset(4, 1'b1);
    wait_started(third, 3000);
    stop_after_frame(third_settings);
    wait_done(third, 20000, 1'b1);

    // Resets of the core while it keeps loading with RUN clear and the registers change
    fork
      begin
        for (int n = 0; n < 6; n++) begin
          repeat (29 + 23 * n) @(posedge clk);
          begin_core_reset(1'b0);
          end_core_reset(4 + n % 3, 1'b0);
        end
      end
      begin
        for (int n = 0; n < 6; n++) begin
          scratch = make_settings(1 + n % 3, n % 2, n, 1000 + n, n, n, n, 16 + 4 * n, 16 + n, 16, 16, 16, 16);
          write_settings(scratch, 1'b0);
        end
      end
    join

    write_settings(last_settings, 1'b1);
    last = plan(4, last_settings, STYLE_SCENE, SEED_RANDOM, no_images);
    launch(last);
    wait_started(last, 3000);
    stop_after_frame(last_settings);
    wait_done(last, 20000, 1'b1);
    expect_idle(1);
    check_errors();
    finish_run();
  endtask

  // Reset of the register side in mid-frame, with a write presented during the
  // reset and a read presented from the last cycle of reset on
  task automatic reset_registers();
    logic [31:0] value;
    int waited;

    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = ADDR_ALPHA;
    cfg_wdata = 32'h1234;
    repeat (2) @(negedge cfg_clk);
    cfg_req = 1'b0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_CTRL;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 20)
        bench_fail("the read presented across the end of cfg_rst_n was never acknowledged");
    end while (!cfg_ack);
    value = cfg_rdata;
    cfg_req = 1'b0;
    if (value != 32'h0000_003E)
      bench_fail($sformatf("CTRL read in the first cycle after cfg_rst_n reads %h, expected 0000003e", value));
    cfg_expect(ADDR_ALPHA, 32'd256, 32'hFFFF_FFFF, "ALPHA written during cfg_rst_n");
  endtask

  task automatic run_reset_cfg();
    fb_settings_t settings [5];
    fb_frame frame [5];
    fb_frame none;

    settings[0] = make_settings(1, 1'b0, 3'b000, 100, 1, 1, 1, 40, 16, 16, 16, 16, 16);
    settings[1] = make_settings(1, 1'b1, 3'b000, 100, 1, 1, 1, 16, 16, 16, 16, 16, 16);
    settings[2] = make_settings(1, 1'b0, 3'b000, 100, 2, 1, 1, 40, 16, 16, 16, 16, 16);
    settings[3] = make_settings(1, 1'b0, 3'b000, 120, 1, 1, 1, 40, 20, 16, 16, 16, 16);
    settings[4] = make_settings(1, 1'b1, 3'b000, 100, 1, 1, 1, 16, 20, 16, 16, 16, 16);
    foreach (settings[n]) begin
      if (n == 1 || n == 4) begin
        settings[n].ratio = 256;
        settings[n].alpha = 256;
        settings[n].merge_shift = 3;
      end else begin
        settings[n].ratio = 3000 + n;
        settings[n].alpha = 1000 + n;
        settings[n].merge_shift = 6 + n;
      end
    end

    // After one load
    power_up(1'b1);
    write_settings(settings[0], 1'b1);
    frame[0] = plan(1, settings[0], STYLE_SCENE, SEED_RANDOM, no_images);
    launch(frame[0]);
    release_core();
    wait_started(frame[0], 2000);
    repeat (600) @(posedge clk);
    reset_registers();
    wait_done(frame[0], 20000, 1'b0);

    // RUN came back clear, so no frame follows
    repeat (1500) @(posedge clk);
    expect_idle(1);
    program_keeping_reset_values(settings[1]);
    frame[1] = plan(2, settings[1], STYLE_SCENE, SEED_RANDOM, no_images);
    launch(frame[1]);
    wait_started(frame[1], 3000);
    stop_after_frame(settings[1]);
    wait_done(frame[1], 20000, 1'b0);
    expect_idle(2);

    // After two loads, counted from a reset of both sides
    frames.delete();
    power_up(1'b1);
    write_settings(settings[2], 1'b1);
    frame[2] = plan(3, settings[2], STYLE_SCENE, SEED_RANDOM, no_images);
    launch(frame[2]);
    release_core();
    wait_started(frame[2], 2000);
    write_settings(settings[3], 1'b1);
    frame[3] = plan(4, settings[3], STYLE_SCENE, SEED_RANDOM, no_images);
    launch(frame[3]);
    wait_started(frame[3], 20000);
    repeat (600) @(posedge clk);
    reset_registers();
    wait_done(frame[3], 20000, 1'b0);
    repeat (1500) @(posedge clk);
    expect_idle(2);
    program_keeping_reset_values(settings[4]);
    frame[4] = plan(5, settings[4], STYLE_SCENE, SEED_RANDOM, no_images);
    launch(frame[4]);
    wait_started(frame[4], 3000);
    stop_after_frame(settings[4]);
    wait_done(frame[4], 20000, 1'b0);
    expect_idle(3);
    check_errors();
    finish_run();
  endtask

  task automatic run_backpressure();
    fb_settings_t s;
    fb_frame only;

    s = make_settings(2, 1'b1, 3'b001, 100, 1, 1, 1, 68, 16, 64, 16, 16, 16);
    power_up(1'b1);
    u_pyr.start(run_seed + 30, 30, 4);
    u_flow_in.start(run_seed + 31, 30, 4);
    u_mos.start(run_seed + 32, 30, 4);
    u_flow_out.start(run_seed + 33, 40);
    u_bayer.start(run_seed + 34, 25);
    write_settings(s, 1'b1);
    only = plan(1, s, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(s);

    // A long stall as flow out of tile 0 begins, and again in the Bayer packet of tile 1
    while (u_flow_out.received == 0)
      @(posedge clk);
    u_flow_out.stall(2500);
    while (u_bayer.received < 200) begin
      @(posedge clk);
      if (cycle > 30000)
        bench_fail("bench: Bayer packet of tile 1 never began");
    end
    u_bayer.stall(3000);
    while (u_flow_out.packet_start.size() < 3) begin
      @(posedge clk);
      if (cycle > 30000)
        bench_fail("bench: flow out of tile 2 never began");
    end
    u_flow_out.stall(1500);
    wait_done(only, 30000, 1'b1);
    expect_idle(1);
    check_errors();
    finish_run();
  endtask

  task automatic run_edges();
    fb_settings_t s;
    fb_frame only;

    // Level 1 is 124x44 with width bits 1:0 set, so its last core column is 8 wide
    s = make_settings(2, 1'b1, 3'b001, 16, 2, 1, 1, 16, 40, 127, 44, 16, 16);
    s.ratio = 4095;
    s.alpha = 0;
    s.merge_shift = 0;
    power_up(1'b1);
    u_pyr.start(run_seed + 40, 10, 2);
    u_flow_in.start(run_seed + 41, 10, 2);
    u_mos.start(run_seed + 42, 10, 2);
    u_flow_out.start(run_seed + 43, 70);
    u_bayer.start(run_seed + 44, 70);
    write_settings(s, 1'b1);
    only = plan(1, s, STYLE_EXTREME, SEED_EXTREME, no_images);
    launch(only);
    count_corners(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(s);
    wait_done(only, 40000, 1'b0);
    expect_idle(1);
    check_errors();
    finish_run();
  endtask

  // Saturated flow values and clamped Bayer samples among the expected beats
  function automatic void count_corners(input fb_frame f);
    int saturated;
    int flows;
    int clamped;
    int samples;
    int value;

    saturated = 0;
    flows = 0;
    clamped = 0;
    samples = 0;
    foreach (f.data[k]) begin
      foreach (f.data[k].flow[n]) begin
        for (int part = 0; part < 4; part++) begin
          value = int'($signed(f.data[k].flow[n][16*part +: 16]));
          flows++;
          if (value == 8191 || value == -8192)
            saturated++;
        end
      end
      foreach (f.data[k].bayer[n]) begin
        for (int part = 0; part < 8; part++) begin
          value = int'(f.data[k].bayer[n][16*part +: 10]);
          samples++;
          if (value == 0 || value == 1023)
            clamped++;
        end
      end
    end
    $display("frame %0d: %0d of %0d flow values saturated, %0d of %0d Bayer samples at 0 or 1023", f.number,
             saturated, flows, clamped, samples);
    if (saturated == 0 || saturated == flows || clamped == 0)
      bench_fail("bench: the edge stimulus reaches no saturated flow or clamped sample");
  endfunction

  // Every pixel off the frame edge has the denominator 295761. Its division
  // leaves a remainder 24 short of the divisor, so a small error in the last
  // stages of the divider shows in the last bit of the mantissa.
  localparam int STRIPE_DENOMINATOR = 295761;

  task automatic run_reciprocal();
    fb_settings_t s;
    fb_frame only;

    s = make_settings(1, 1'b0, 3'b000, 16, 3, 1, 1, 68, 32, 16, 16, 16, 16);
    s.ratio = 4095;
    s.alpha = STRIPE_DENOMINATOR - 500 * 500;
    power_up(1'b1);
    write_settings(s, 1'b1);
    only = plan(1, s, STYLE_STRIPES, SEED_RANDOM, no_images);
    launch(only);
    count_denominator(only, 0, STRIPE_DENOMINATOR);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(s);
    wait_done(only, 20000, 1'b1);
    expect_idle(1);
    check_errors();
    finish_run();
  endtask

  // Pixels of one level whose gradients give the denominator wanted
  function automatic void count_denominator(input fb_frame f, input int level, input int wanted);
    fb_gradient_t g;
    int width;
    int height;
    int found;
    int ln [3][3];
    int sw [3][3];

    width = f.cfg.width[level];
    height = f.cfg.height[level];
    found = 0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int dy = 0; dy < 3; dy++) begin
          for (int dx = 0; dx < 3; dx++) begin
            ln[dy][dx] = normalize(long_w(f.style, f.scene, level, clamp_int(x + dx - 1, 0, width - 1),
                                          clamp_int(y + dy - 1, 0, height - 1)), f.cfg.ratio);
            sw[dy][dx] = short_w(f.style, f.scene, level, clamp_int(x + dx - 1, 0, width - 1),
                                 clamp_int(y + dy - 1, 0, height - 1));
          end
        end
        g = gradient(ln[1][0], ln[1][2], ln[0][1], ln[2][1], ln[1][1],
                     sw[1][0], sw[1][2], sw[0][1], sw[2][1], sw[1][1], f.cfg.alpha);
        if (f.cfg.alpha + g.ix * g.ix + g.iy * g.iy == wanted)
          found++;
      end
    end
    $display("frame %0d: %0d of %0d pixels of level %0d have the denominator %0d", f.number, found, width * height,
             level, wanted);
    if (found < width * height / 2)
      bench_fail($sformatf("bench: the stripes give the denominator %0d at only %0d pixels", wanted, found));
  endfunction

  task automatic run_registers();
    localparam int COUNT = 9;
    logic [7:0] address [COUNT];
    logic [31:0] reset_value [COUNT];
    logic [31:0] mask [COUNT];
    logic [31:0] compare [COUNT];
    logic [7:0] unused [6];
    logic [31:0] value;
    fb_settings_t s;
    fb_frame only;
    fb_offer offer;

    address = '{ADDR_CTRL, ADDR_SLOT_PERIOD, ADDR_ITERATIONS, ADDR_RATIO, ADDR_ALPHA, ADDR_MERGE_SHIFT,
                ADDR_LEVEL0_SIZE, ADDR_LEVEL1_SIZE, ADDR_LEVEL2_SIZE};
    reset_value = '{32'h0000_003E, 32'd36058, 32'h003F_3F3F, 32'd256, 32'd256, 32'd3,
                    32'h021C_03C0, 32'h010E_01E0, 32'h0087_00F0};
    // Width bits 1:0 are taken as 0 by the core, and their read value is left open
    mask = '{32'h0000_007F, 32'h000F_FFFF, 32'h00FF_FFFF, 32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_000F,
             32'h07FF_07FC, 32'h07FF_07FC, 32'h07FF_07FC};
    compare = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                32'hFFFF_FFFC, 32'hFFFF_FFFC, 32'hFFFF_FFFC};
    unused = '{8'h24, 8'h28, 8'h2C, 8'h38, 8'h80, 8'hFC};

    // The core stays in reset, so no setting written here is ever loaded
    power_up(1'b1);
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], reset_value[n], 32'hFFFF_FFFF, "reset value");
    cfg_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset value");
    cfg_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR reset value");
    foreach (unused[n])
      cfg_expect(unused[n], 32'd0, 32'hFFFF_FFFF, "unused address");

    // All ones, then distinct values, so that no two registers share a bit
    for (int n = 0; n < COUNT; n++)
      cfg_write_register(address[n], 32'hFFFF_FFFF);
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], mask[n], compare[n], "all ones");
    for (int n = 0; n < COUNT; n++)
      cfg_write_register(address[n], 32'h1357_9BDF * (n + 1) ^ 32'hA5A5_5A5A);
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], (32'h1357_9BDF * (n + 1) ^ 32'hA5A5_5A5A) & mask[n], compare[n], "distinct values");
    for (int n = 0; n < COUNT; n++)
      cfg_write_register(address[n], 32'd0);
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], 32'd0, 32'hFFFF_FFFF, "zeros");

    // Read-only, write-one-to-clear and unused addresses ignore writes
    cfg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a write");
    cfg_write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    cfg_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR after writing ones");
    foreach (unused[n]) begin
      cfg_write_register(unused[n], 32'hFFFF_FFFF);
      cfg_expect(unused[n], 32'd0, 32'hFFFF_FFFF, "unused address after a write");
    end
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], 32'd0, 32'hFFFF_FFFF, "after writes elsewhere");

    // Address bits 1:0 are ignored
    cfg_write_register(ADDR_RATIO + 8'd3, 32'h0000_0ABC);
    cfg_expect(ADDR_RATIO + 8'd1, 32'h0000_0ABC, 32'hFFFF_FFFF, "RATIO through byte address 0x0d");
    cfg_expect(ADDR_RATIO, 32'h0000_0ABC, 32'hFFFF_FFFF, "RATIO written through byte address 0x0f");

    // Back to back with cfg_req held high, two cycles an access
    cfg_access(1'b1, ADDR_ALPHA, 32'h0000_BEEF, value, 1'b0, 1'b1);
    cfg_access(1'b0, ADDR_ALPHA, 32'd0, value, 1'b1, 1'b1);
    if (value != 32'h0000_BEEF)
      bench_fail($sformatf("ALPHA read back to back reads %h", value));
    cfg_access(1'b1, ADDR_MERGE_SHIFT, 32'h0000_0007, value, 1'b1, 1'b1);
    cfg_access(1'b0, ADDR_MERGE_SHIFT, 32'd0, value, 1'b1, 1'b0);
    if (value != 32'h0000_0007)
      bench_fail($sformatf("MERGE_SHIFT read back to back reads %h", value));

    // A reset of the register side restores every reset value
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    for (int n = 0; n < COUNT; n++)
      cfg_expect(address[n], reset_value[n], 32'hFFFF_FFFF, "reset value after cfg_rst_n");

    // A small frame with a stale pyramid packet sets ERROR bit 0
    s = make_settings(1, 1'b1, 3'b000, 16, 1, 1, 1, 16, 16, 16, 16, 16, 16);
    write_settings(s, 1'b1);
    only = plan(1, s, STYLE_NOISE, SEED_RANDOM, no_images);
    offer = new(5, 0, 20, CONTENT_JUNK, -1);
    only.pyr.offers.push_front(offer);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(s);
    wait_done(only, 20000, 1'b1);
    expect_idle(1);
    check_errors();
    cfg_expect(ADDR_ERROR, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR after a stale pyramid packet");
    cfg_write_register(ADDR_ERROR, 32'h0000_0000);
    cfg_expect(ADDR_ERROR, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR after writing zero");
    cfg_write_register(ADDR_ERROR, 32'h0000_FFFE);
    cfg_expect(ADDR_ERROR, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR after writing ones elsewhere");
    cfg_write_register(ADDR_ERROR, 32'h0000_0001);
    cfg_expect(ADDR_ERROR, 32'h0000_0000, 32'hFFFF_FFFF, "ERROR after writing one to its bit");
    clear_errors();
    finish_run();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    cycle_limit = 45000;
    status_margin = 240;
    status_settled = 0;
    errors_required = '0;
    errors_allowed = '0;
    pyr_offers_pushed = 0;
    flow_offers_pushed = 0;
    mos_offers_pushed = 0;
    foreach (no_images[n])
      no_images[n] = null;
    if (test == "workload" || test == "partial" || test == "idle")
      cycle_limit = POWER_RUN_CYCLES;
    $display("test %s, seed %0d", test, run_seed);
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "two_frame": run_two_frame();
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "registers": run_registers();
      "reciprocal": run_reciprocal();
      "throughput": run_throughput();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
