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
  int lanes;                      // LANES of the block as built, from +lanes
  longint cycle_limit;
  int pyr_offers_pushed;
  int flow_offers_pushed;
  int mos_offers_pushed;
  fb_frame frames [$];            // launched since the last reset of the core
  fb_offer remnant_pyr;
  fb_offer remnant_flow;
  fb_offer remnant_mos;
  fb_offer mos_left [$];          // mosaic offers that the last frame launched left at the port
  fb_input_state_t mos_state;
  int mos_follower_due;           // frame whose last mosaic packet waits for the next offer, or -1
  fb_frame mos_declared;          // frame judged on a declared next frame with RUN, not yet launched
  fb_flow_image no_images [3];
  logic [15:0] errors_required;
  logic [15:0] errors_allowed;
  logic [15:0] errors_any [$];
  longint status_settled;         // STATUS is judged from this cycle on
  longint access_cycle;
  int status_margin;              // core cycles of status lag allowed
  longint window_start;
  longint window_end;

  // REGISTERS AS WRITTEN
  typedef struct {
    longint cycle;
    fb_settings_t registers;
  } fb_register_change_t;

  fb_settings_t register_shadow;
  fb_register_change_t register_changes [$];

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
    if (write)
      note_write(address, wdata);
    if (!hold)
      cfg_req = 1'b0;
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    cfg_access(1'b1, address, value, ignored);
  endtask

  // The shadow changes as cfg_ack is seen, at most one cfg_clk cycle after the write
  function automatic void note_registers();
    register_changes.push_back('{cycle: cycle, registers: register_shadow});
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] value);
    case (address[7:2])
      ADDR_CTRL[7:2]: register_shadow.ctrl = value;
      ADDR_SLOT_PERIOD[7:2]: register_shadow.slot_period = value;
      ADDR_ITERATIONS[7:2]: register_shadow.iterations = value;
      ADDR_RATIO[7:2]: register_shadow.ratio = value;
      ADDR_ALPHA[7:2]: register_shadow.alpha = value;
      ADDR_MERGE_SHIFT[7:2]: register_shadow.merge_shift = value;
      ADDR_LEVEL0_SIZE[7:2]: register_shadow.size[0] = value;
      ADDR_LEVEL1_SIZE[7:2]: register_shadow.size[1] = value;
      ADDR_LEVEL2_SIZE[7:2]: register_shadow.size[2] = value;
      default: return;
    endcase
    note_registers();
  endfunction

  function automatic void note_register_reset();
    register_shadow.ctrl = 32'h0000_003E;
    register_shadow.slot_period = 32'd36052;
    register_shadow.iterations = 32'h003F_3F3F;
    register_shadow.ratio = 32'd256;
    register_shadow.alpha = 32'd256;
    register_shadow.merge_shift = 32'd3;
    register_shadow.size[0] = 32'h021C_03C0;
    register_shadow.size[1] = 32'h010E_01E0;
    register_shadow.size[2] = 32'h0087_00F0;
    note_registers();
  endfunction

  always @(negedge cfg_rst_n)
    note_register_reset();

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
    forget_mosaic();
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

  // A reset of the core realigns mosaic in, and the DMA withdraws what was left there
  function automatic void forget_mosaic();
    mos_left.delete();
    mos_state = '{unfollowed: 1'b0, awaits_offer: 1'b0, awaited: -1, judged_by_next: 1'b0, consumed: 0};
    mos_follower_due = -1;
    mos_declared = null;
  endfunction

  // The DMA keeps the rest of a packet that has begun to move, and withdraws
  // one that has not.
  function automatic void restart_dma();
    remnant_pyr = u_pyr.restart();
    remnant_flow = u_flow_in.restart();
    remnant_mos = u_mos.restart();
    forget_mosaic();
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
  task automatic begin_core_reset(input bit offered_everywhere, input bit at_once = 1'b0);
    if (!at_once)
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

  // A remnant, or an offer that an earlier frame left, is already at the port and is not pushed again
  function automatic int push_offers(input fb_stream stream);
    int first;

    first = -1;
    foreach (stream.offers[n]) begin
      if (stream.offers[n].content == CONTENT_RAW || stream.offers[n].pushed)
        continue;
      stream.offers[n].pushed = 1'b1;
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

  // With own_flow the caller feeds flow in from the block's own flow out
  function automatic void launch(input fb_frame f, input bit own_flow = 1'b0);
    fb_expected_t beat;
    int last_flow;
    int last_bayer;

    // Mosaic offers left by the frame before come first, and the first of them, or of this
    // frame's own, is the one that a missing last packet before was waiting for
    for (int n = mos_left.size() - 1; n >= 0; n--)
      f.mos.offers.push_front(mos_left[n]);
    expect_declared_frame(f);
    if (f.mos.offers.size() > 0 && mos_follower_due >= 0) begin
      if (mos_state.awaited >= 0 && !(f.mos.offers[0].index == mos_state.awaited && f.mos.offers[0].kind == KIND_SEED))
        bench_fail($sformatf("bench: frame %0d's last mosaic packet was taken as missing when the offers ran out, which the block does only when slot %0d is offered next, but the next offer is slot %0d",
                             mos_follower_due, mos_state.awaited, f.mos.offers[0].index));
      mos_follower_due = -1;
    end
    f.mos.state = mos_state;
    f.finish();
    mos_state = f.mos.state;
    mos_left.delete();
    for (int n = mos_state.consumed; n < f.mos.offers.size(); n++)
      mos_left.push_back(f.mos.offers[n]);
    if (mos_state.awaits_offer)
      mos_follower_due = f.number;
    if (f.judged_by_next)
      $display("frame %0d: last mosaic packet judged on a next frame with RUN %0d, MERGE %0d and level 0 from slot %0d",
               f.number, f.next_settings.ctrl[0], f.next_settings.ctrl[3], first_level0_slot(settings_config(f.next_settings)));
    if (f.judged_by_next && f.next_settings.ctrl[0])
      mos_declared = f;

    f.first_pyr_offer = push_offers(f.pyr);
    if (!own_flow)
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

  // DECLARED NEXT FRAME
  function automatic bit same_next(input fb_config_t held, input fb_config_t declared);
    if (held.run != declared.run)
      return 1'b0;
    if (!held.run)
      return 1'b1;
    if (held.merge != declared.merge)
      return 1'b0;
    return !held.merge || first_level0_slot(held) == first_level0_slot(declared);
  endfunction

  function automatic string next_text(input fb_config_t c);
    return $sformatf("RUN %0d MERGE %0d level 0 from slot %0d", c.run, c.merge, first_level0_slot(c));
  endfunction

  // The frame launched after one that was judged on a declared next frame must be that frame
  function automatic void expect_declared_frame(input fb_frame f);
    fb_config_t declared;

    if (mos_declared == null)
      return;
    declared = settings_config(mos_declared.next_settings);
    if (f.cfg.merge != declared.merge || (f.cfg.merge && first_level0_slot(f.cfg) != first_level0_slot(declared)))
      bench_fail($sformatf("bench: frame %0d's last mosaic packet was judged on a next frame with %s, but frame %0d has MERGE %0d and level 0 from slot %0d",
                           mos_declared.number, next_text(declared), f.number, f.cfg.merge, first_level0_slot(f.cfg)));
    mos_declared = null;
  endfunction

  // The core loads the next frame's registers a few cfg_clk cycles after a frame end begins, and
  // the frame end begins a few cycles before the first flow-out beat of the last tile. Every set
  // that the registers held within CAPTURE_MARGIN cycles of that beat must be the declared one,
  // so a write close to the load fails the run rather than leave the load undecided.
  localparam int CAPTURE_MARGIN = 200;

  function automatic void check_loaded_set(input fb_frame f);
    fb_config_t declared;
    fb_config_t held;
    longint begun;
    int key;

    key = f.number * 1024 + f.tiles.size() - 1;
    if (!u_flow_out.packet_start.exists(key))
      bench_fail($sformatf("bench: frame %0d's last mosaic packet was judged on its next frame, but its frame end was never seen", f.number));
    begun = u_flow_out.packet_start[key];
    declared = settings_config(f.next_settings);
    foreach (register_changes[n]) begin
      if (register_changes[n].cycle > begun + CAPTURE_MARGIN)
        break;
      if (n + 1 < register_changes.size() && register_changes[n + 1].cycle <= begun - CAPTURE_MARGIN)
        continue;
      held = settings_config(register_changes[n].registers);
      if (!same_next(held, declared))
        bench_fail($sformatf("bench: frame %0d's last mosaic packet was judged on a next frame with %s, but from cycle %0d the registers held %s, within %0d cycles of the frame end that began by cycle %0d",
                             f.number, next_text(declared), register_changes[n].cycle, next_text(held), CAPTURE_MARGIN, begun));
    end
    f.next_checked = 1'b1;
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
    if (f.judged_by_next && !f.next_checked)
      check_loaded_set(f);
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
    if (mos_follower_due >= 0)
      bench_fail($sformatf("bench: frame %0d was checked with its last mosaic packet missing, but no mosaic packet followed it",
                           mos_follower_due));
    if (mos_declared != null)
      bench_fail($sformatf("bench: frame %0d's last mosaic packet was judged on a next frame that was never launched",
                           mos_declared.number));
    foreach (frames[n])
      if (frames[n].judged_by_next && !frames[n].next_checked)
        check_loaded_set(frames[n]);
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
  localparam int LANE_OVERHEAD = 16;  // cycles an iteration may take beyond 2048 / LANES

  function automatic int pixel_cycles();
    return (2048 + lanes - 1) / lanes;
  endfunction

  // Shared by the workload, partial and idle runs, so that their power figures compare
  localparam int POWER_PERIOD = 13900;
  localparam int POWER_ITERATIONS = 22;
  localparam int POWER_SLOTS = 2;

  // With other lanes the count is scaled so that its iterations, each at the limit of
  // 2048 / LANES + 16 cycles, take no longer than 22 with four lanes, and the period binds as
  // it does there: 11 iterations with two lanes, and 16, 27 and 32 with three, five and six.
  function automatic int power_iterations();
    return POWER_ITERATIONS * (2048 / DEFAULT_LANES + LANE_OVERHEAD) / (pixel_cycles() + LANE_OVERHEAD);
  endfunction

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
    load = make_settings(1, 1'b1, 0, POWER_PERIOD, power_iterations(), power_iterations(), power_iterations(),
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
    $display("FIGURE lanes %0d", lanes);
    window_figures();
    finish_power_frame(only);
  endtask

  task automatic run_idle();
    fb_settings_t load;

    load = make_settings(1, 1'b1, 0, POWER_PERIOD, power_iterations(), power_iterations(), power_iterations(),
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
    load = make_settings(2, 1'b0, 3'b001, POWER_PERIOD, 0, power_iterations(), 0, 64, 16, 64, 16, 16, 16);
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

  // POWER FRAMES
  // One frame serves full and partial load (verification notes, Power runs): a 64x32 level 1 that
  // is not relaxed, then a 120x32 level 0 of two tiles that are, with the merge on. Slots 0 and 1
  // are the partial-load window and slots 1 and 2 the full-load window. Idle programs the same
  // settings with RUN clear. A run ends as the frame end begins, once every beat of the first two
  // tiles has been checked, so that it stays within 30,000 cycles.
  localparam int LOAD_PERIOD = 9600;
  localparam int LOAD_SETUP = 2400;    // cycles of a slot left to setup: about 2,300 and a margin
  localparam int LOAD_SLOTS = 3;
  localparam int WINDOW_SLOTS = 2;

  // Padding that a relaxed tile may hold, as a share of its 2,048 pixels: that of the
  // specification's level 0 of 960x540, whose last tile row holds 20 rows past the edge in each of
  // its 17 tiles: 17 x 20 x 64 pixels of 17 x 23 x 2,048.
  localparam longint PAD_LIMIT_PIXELS = 17 * 20 * 64;
  localparam longint PAD_LIMIT_TOTAL = 17 * 23 * 2048;

  string power_fault;

  // As many iterations as fit the period after setup at this lane count, at the limit of
  // 2048 / LANES + 16 cycles each: 6, 10, 13, 16 and 20 with two to six lanes.
  function automatic int load_iterations();
    int count;

    count = (LOAD_PERIOD - LOAD_SETUP) / (pixel_cycles() + LANE_OVERHEAD);
    if (power_fault == "overrun")
      count += 1;
    return count;
  endfunction

  function automatic fb_settings_t load_settings();
    int width;
    int period;

    width = (power_fault == "padding") ? 100 : 120;
    period = (power_fault == "long") ? LOAD_PERIOD + 6000 : (power_fault == "short") ? LOAD_PERIOD - 1500 : LOAD_PERIOD;
    return make_settings(2, 1'b1, 0, period, load_iterations(), 0, 0, width, 32, 64, 32, 16, 16);
  endfunction

  // Pixels of tile (tx, ty) of a level of width x height that lie past its edge
  function automatic int padding_pixels(input int width, input int height, input int tx, input int ty);
    int inside_x;
    int inside_y;

    inside_x = clamp_int(width - 56 * tx, 0, 64);
    inside_y = clamp_int(height - 24 * ty, 0, 32);
    return 2048 - inside_x * inside_y;
  endfunction

  // Every tile of every relaxed level is textured
  function automatic void expect_textured(input fb_settings_t s);
    int levels;
    int width;
    int height;
    int pad;

    levels = s.ctrl[2:1];
    for (int level = 0; level < levels; level++) begin
      if (s.iterations[8 * level +: 8] == 0)
        continue;
      width = s.size[level][10:0];
      height = s.size[level][26:16];
      for (int ty = 0; ty < tile_rows(height); ty++)
        for (int tx = 0; tx < tile_columns(width); tx++) begin
          pad = padding_pixels(width, height, tx, ty);
          $display("level %0d tile (%0d, %0d): %0d of 2048 pixels past the edge", level, tx, ty, pad);
          if (longint'(pad) * PAD_LIMIT_TOTAL > PAD_LIMIT_PIXELS * 2048)
            bench_fail($sformatf("level %0d tile (%0d, %0d) is relaxed with %0d of 2048 pixels past the edge, more than the %0d of %0d of the 960x540 level 0",
                                 level, tx, ty, pad, PAD_LIMIT_PIXELS, PAD_LIMIT_TOTAL));
        end
    end
  endfunction

  // Start of each slot of the frame, and of the frame end after it. Flow out of tile k begins as
  // slot k + 1 begins, and that of the last tile as the frame end begins.
  task automatic wait_load_slots(input fb_frame f, output longint starts [LOAD_SLOTS + 1]);
    int last_key;
    longint deadline;

    if (f.tiles.size() != LOAD_SLOTS)
      bench_fail($sformatf("bench: power frame of %0d slots", f.tiles.size()));
    last_key = f.number * 1024 + LOAD_SLOTS - 1;
    deadline = cycle + LOAD_SLOTS * LOAD_PERIOD + 2000;
    while (!u_flow_out.packet_start.exists(last_key)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame %0d: flow out of the last tile not begun by cycle %0d: %s", f.number, cycle, port_state()));
    end
    starts[0] = u_pyr.first_accepted[f.first_pyr_offer];
    for (int slot = 1; slot <= LOAD_SLOTS; slot++)
      starts[slot] = u_flow_out.packet_start[f.number * 1024 + slot - 1];
  endtask

  // Every slot lasts exactly the period that the bench means to program
  function automatic void expect_load_binding(input longint starts [LOAD_SLOTS + 1]);
    longint measured;

    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      measured = starts[slot + 1] - starts[slot];
      $display("slot %0d lasted %0d cycles against SLOT_PERIOD %0d", slot, measured, LOAD_PERIOD);
      if (measured < LOAD_PERIOD - 16 || measured > LOAD_PERIOD + 16)
        bench_fail($sformatf("slot %0d lasted %0d cycles, SLOT_PERIOD is %0d", slot, measured, LOAD_PERIOD));
    end
  endfunction

  // Every flow-out and Bayer beat of the tiles before the last has arrived, and nothing was wrong
  task automatic finish_load_frame(input fb_frame f);
    foreach (u_flow_out.expected[n])
      if (u_flow_out.expected[n].user != LOAD_SLOTS - 1)
        bench_fail($sformatf("flow out of slot %0d not complete as the frame end begins", u_flow_out.expected[n].user));
    foreach (u_bayer.expected[n])
      if (u_bayer.expected[n].user != LOAD_SLOTS - 1)
        bench_fail($sformatf("Bayer out of slot %0d not complete as the frame end begins", u_bayer.expected[n].user));
    check_errors(1'b0);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Window of WINDOW_SLOTS slots from slot first_slot
  task automatic run_load_frame(input int first_slot);
    fb_settings_t load;
    fb_frame only;
    longint starts [LOAD_SLOTS + 1];

    load = load_settings();
    expect_textured(load);
    power_up(1'b1);
    write_settings(load, 1'b1);
    only = plan(1, load, STYLE_SCENE, SEED_DERIVED, no_images);
    launch(only);
    release_core();
    wait_started(only, 2000);
    stop_after_frame(load);

    // Ends the run as slot 2 begins, with flow out of slot 1 still to come
    if (power_fault == "early") begin
      while (!u_flow_out.packet_start.exists(only.number * 1024 + 1))
        @(posedge clk);
      finish_load_frame(only);
    end
    wait_load_slots(only, starts);
    expect_load_binding(starts);
    window_start = starts[first_slot];
    window_end = starts[first_slot + WINDOW_SLOTS];
    window_figures();
    finish_load_frame(only);
  endtask

  task automatic run_power_idle();
    fb_settings_t load;

    load = load_settings();
    power_up(1'b1);
    write_settings(load, 1'b0);
    release_core();
    window_start = cycle;
    window_end = window_start + WINDOW_SLOTS * load.slot_period;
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
    if (iteration_cycles == $itor($rtoi(iteration_cycles)))
      $display("FIGURE iteration_cycles %0d", $rtoi(iteration_cycles));
    else
      $display("FIGURE iteration_cycles %0.1f", iteration_cycles);
    $display("FIGURE lanes %0d", lanes);

    // An iteration faster than one pixel per lane per cycle means the block has other lanes than +lanes says
    if (iteration_cycles < 2048.0 / lanes)
      bench_fail($sformatf("iteration of %0.1f cycles is faster than %0d lanes allow", iteration_cycles, lanes));
    if (iteration_cycles - 2048.0 / lanes > LANE_OVERHEAD)
      bench_fail($sformatf("iteration of %0.1f cycles with %0d lanes is %0.1f cycles beyond 2048 / %0d, more than %0d",
                           iteration_cycles, lanes, iteration_cycles - 2048.0 / lanes, lanes, LANE_OVERHEAD));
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

  // Frames 3 and 4 of malformed take about 18,000 cycles each
  localparam longint MALFORMED_CYCLES = 90000;
  localparam int SPACED_PERIOD = 5600;  // binds with the run's gaps, whose slots take up to 5,500 cycles

  // Slots 0 to 2 of a frame, measured by their flow-out packets, last its SLOT_PERIOD
  function automatic void expect_period_binds(input fb_frame f);
    longint measured;

    for (int slot = 1; slot < f.tiles.size(); slot++) begin
      measured = spacing(f.number, slot - 1, slot);
      $display("frame %0d slot %0d lasted %0d cycles against SLOT_PERIOD %0d", f.number, slot - 1, measured,
               f.settings.slot_period);
      if (measured < f.settings.slot_period - 4 || measured > f.settings.slot_period + 4)
        bench_fail($sformatf("frame %0d slot %0d lasted %0d cycles, so SLOT_PERIOD %0d no longer binds and the missing mosaic packet is not judged one period after slot 0's",
                             f.number, slot - 1, measured, f.settings.slot_period));
    end
  endfunction

  task automatic run_malformed();
    fb_settings_t broken;
    fb_settings_t clean;
    fb_settings_t spaced;
    fb_frame first;
    fb_frame second;
    fb_frame third;
    fb_frame fourth;
    fb_offer offer;
    int n;

    cycle_limit = MALFORMED_CYCLES;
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

    // Mosaic packet of slot 1 missing in frames 3 and 4
    // The gate judges it exactly one SLOT_PERIOD after it took slot 0's packet. The period is one
    // cycle longer in frame 4, so the two judgments fall an even and an odd number of cycles after
    // the last take, and a gate whose state depends on that count fails in one of them.
    spaced = make_settings(1, 1'b1, 3'b000, SPACED_PERIOD, 0, 0, 0, 124, 16, 16, 16, 16, 16);
    write_settings(spaced, 1'b1);
    third = plan(3, spaced, STYLE_SCENE, SEED_RANDOM, second.current);
    if (third.tiles.size() != 3)
      bench_fail($sformatf("bench: frame 3 has %0d tiles, not 3", third.tiles.size()));
    third.mos.offers.delete(third.mos.find(1, 0));
    launch(third);
    wait_started(third, 2000);
    spaced.slot_period = SPACED_PERIOD + 1;
    write_settings(spaced, 1'b1);
    fourth = plan(4, spaced, STYLE_SCENE, SEED_RANDOM, third.current);
    fourth.mos.offers.delete(fourth.mos.find(1, 0));
    launch(fourth);
    wait_done(third, 25000, 1'b0);
    wait_started(fourth, 2000);
    stop_after_frame(spaced);
    wait_done(fourth, 25000, 1'b0);
    expect_period_binds(third);
    expect_period_binds(fourth);
    expect_idle(4);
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

    // Third load runs to the end, with RUN cleared before its frame end
    third = plan(3, third_settings, STYLE_SCENE, SEED_RANDOM, no_images);
    third.next_settings.ctrl[0] = 1'b0;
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
    reset_value = '{32'h0000_003E, 32'd36052, 32'h003F_3F3F, 32'd256, 32'd256, 32'd3,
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

  // WARP DIRECTION
  // The scene moves by (0.47, 0.35) pixels from the long exposure to the short one, on three
  // levels. The DMA returns the block's own flow as a system would: each upsampled seed from the
  // flow out of the coarser level, and each merge packet from the tile's own flow out.
  localparam int WARP_ITERATIONS = 40;
  localparam int WARP_EDGE = 4;           // level-0 pixels left out at each edge

  function automatic int warp_slot_cycles();
    return LOAD_SETUP + WARP_ITERATIONS * (pixel_cycles() + LANE_OVERHEAD);
  endfunction

  task automatic wait_flow_out(input fb_frame f, input int k, input int limit);
    int key;
    longint deadline;

    key = f.number * 1024 + k;
    deadline = cycle + limit;
    while (!u_flow_out.packet_end.exists(key)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame %0d: flow out of slot %0d not complete within %0d cycles: %s", f.number, k, limit,
                             port_state()));
    end
  endtask

  // Flow of one level as the block sent it
  function automatic fb_flow_image block_flow(input fb_frame f, input int level);
    fb_flow_image image;
    fb_tile_t t;
    logic [63:0] beat;
    int key;
    int position;
    int at;

    image = new(f.cfg.width[level], f.cfg.height[level]);
    foreach (f.tiles[k]) begin
      t = f.tiles[k];
      if (t.level != level)
        continue;
      key = f.number * 1024 + k;
      if (!u_flow_out.packet_end.exists(key))
        bench_fail($sformatf("bench: flow out of slot %0d of frame %0d used before it arrived", k, f.number));
      position = 0;
      for (int j = t.c0y; j < t.c1y; j++) begin
        for (int i = t.c0x; i < t.c1x; i += 2) begin
          beat = u_flow_out.packet_beats[key][position];
          for (int n = 0; n < 2; n++) begin
            at = image.position(STEP_X * t.tx + i + n, STEP_Y * t.ty + j);
            image.u[at] = int'($signed(beat[32*n +: 16]));
            image.v[at] = int'($signed(beat[32*n + 16 +: 16]));
          end
          position++;
        end
      end
    end
    return image;
  endfunction

  // Offers the flow-in packets of a frame in order, each once the flow out that it is made from
  // has arrived. A copied seed keeps its content, the previous frame's flow.
  task automatic feed_own_flow(input fb_frame f, input int limit);
    fb_offer offer;
    fb_tile_t t;
    fb_flow_image coarse;
    logic [63:0] flow_out [$];
    logic [63:0] merge [$];
    logic [63:0] beat;
    logic [31:0] value;
    int position;
    int at;

    foreach (f.flow.offers[n]) begin
      offer = f.flow.offers[n];
      t = f.tiles[offer.tile];
      if (offer.kind == KIND_MERGE) begin
        wait_flow_out(f, offer.tile, limit);
        flow_out = u_flow_out.packet_beats[f.number * 1024 + offer.tile];
        merge_packet(t, flow_out, merge);
        foreach (merge[m])
          offer.data[m] = {64'd0, merge[m]};
      end else if (f.cfg.seed_mode[t.level] && t.level + 1 < f.cfg.levels) begin
        foreach (f.tiles[m])
          if (f.tiles[m].level == t.level + 1)
            wait_flow_out(f, m, limit);
        coarse = block_flow(f, t.level + 1);

        // The second sample of each row's last beat is ignored and keeps its random bits
        for (int b = 0; b < COARSE_HEIGHT; b++) begin
          for (int column = 0; column < SEED_COARSE_BEATS_PER_ROW; column++) begin
            position = b * SEED_COARSE_BEATS_PER_ROW + column;
            beat = offer.data[position][63:0];
            for (int m = 0; m < 2; m++) begin
              if (2 * column + m < COARSE_WIDTH) begin
                at = coarse.position((STEP_X * t.tx) / 2 + 2 * column + m, (STEP_Y * t.ty) / 2 + b);
                value = coarse.u[at];
                beat[32*m +: 16] = value[15:0];
                value = coarse.v[at];
                beat[32*m + 16 +: 16] = value[15:0];
              end
            end
            offer.data[position] = {64'd0, beat};
          end
        end
      end
      @(negedge clk);
      u_flow_in.push(offer, flow_offers_pushed++);
    end
  endtask

  // Warping long W by the right flow puts it onto short W, so the residual of the merge falls
  // well below that of no warp. The bar is half: a flow with the wrong sign doubles the residual
  // and a flow near zero leaves it, while the right flow leaves little more than rounding.
  function automatic void expect_warp_onto_short(input fb_frame f);
    fb_flow_image flow;
    int width;
    int height;
    int u, v;
    int xi, yi;
    int corner [2][2];
    int short_value;
    int warped;
    int count;
    longint residual_flow;
    longint residual_zero;
    longint sum_u;
    longint sum_v;
    real mean_flow;
    real mean_zero;
    real mean_u;
    real mean_v;

    flow = block_flow(f, 0);
    width = f.cfg.width[0];
    height = f.cfg.height[0];
    count = 0;
    residual_flow = 0;
    residual_zero = 0;
    sum_u = 0;
    sum_v = 0;
    for (int y = WARP_EDGE; y < height - WARP_EDGE; y++) begin
      for (int x = WARP_EDGE; x < width - WARP_EDGE; x++) begin
        u = flow.u[flow.position(x, y)];
        v = flow.v[flow.position(x, y)];
        xi = x + (u >>> 10);
        yi = y + (v >>> 10);
        for (int dy = 0; dy < 2; dy++)
          for (int dx = 0; dx < 2; dx++)
            corner[dy][dx] = long_w(f.style, f.scene, 0, clamp_int(xi + dx, 0, width - 1),
                                    clamp_int(yi + dy, 0, height - 1));
        short_value = short_w(f.style, f.scene, 0, x, y);
        warped = warp(corner[0][0], corner[0][1], corner[1][0], corner[1][1], u & 1023, v & 1023);
        residual_flow += abs_int(normalize(warped, f.cfg.ratio) - short_value);
        residual_zero += abs_int(normalize(long_w(f.style, f.scene, 0, x, y), f.cfg.ratio) - short_value);
        sum_u += u;
        sum_v += v;
        count++;
      end
    end
    mean_flow = $itor(residual_flow) / count;
    mean_zero = $itor(residual_zero) / count;
    mean_u = $itor(sum_u) / count / 1024.0;
    mean_v = $itor(sum_v) / count / 1024.0;
    $display("level 0, %0d pixels at least %0d from the edges: mean flow (%0.3f, %0.3f) px, long W lies on short W at (%0.3f, %0.3f) px",
             count, WARP_EDGE, mean_u, mean_v, -SINES_MOTION_X, -SINES_MOTION_Y);
    $display("mean |Lw - Sw|: %0.2f warped by the block's flow, %0.2f without a warp", mean_flow, mean_zero);
    if (mean_zero < 4.0)
      bench_fail($sformatf("bench: the scene leaves a mean residual of only %0.2f without a warp", mean_zero));
    if (2.0 * mean_flow > mean_zero)
      bench_fail($sformatf("warp by the block's own flow leaves a mean residual |Lw - Sw| of %0.2f against %0.2f without a warp, more than half of it; the mean flow is (%0.3f, %0.3f) px where long W lies on short W at (%0.3f, %0.3f) px",
                           mean_flow, mean_zero, mean_u, mean_v, -SINES_MOTION_X, -SINES_MOTION_Y));
  endfunction

  function automatic int abs_int(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic run_warp_direction();
    fb_settings_t s;
    fb_frame only;

    s = make_settings(3, 1'b1, 3'b011, 0, WARP_ITERATIONS, WARP_ITERATIONS, WARP_ITERATIONS, 120, 56, 60, 28, 28, 16);
    s.ratio = 2048;
    cycle_limit = 7 * warp_slot_cycles() + 10000;
    power_up(1'b1);
    write_settings(s, 1'b1);
    only = plan(1, s, STYLE_SINES, SEED_DERIVED, no_images);
    launch(only, 1'b1);
    release_core();
    fork
      feed_own_flow(only, 3 * warp_slot_cycles());
    join_none
    wait_started(only, 2000);
    stop_after_frame(s);
    wait_done(only, 7 * warp_slot_cycles(), 1'b0);
    $display("frame %0d finished at cycle %0d", only.number, only.done);
    expect_idle(1);
    check_errors();
    expect_warp_onto_short(only);
    finish_run();
  endtask

  // MISSING MOSAIC AT A FRAME BOUNDARY
  // The DMA leaves out the mosaic packet of the first frame's only tile and goes on with the next
  // frame, whose registers are written while the first runs. Its first level-0 tile is in slot 1,
  // so the mosaic packet of slot 1 follows the missing one.
  localparam int MERGE_LIMIT = 6000;      // cycles from flow out to the end of a 20x28 merge

  task automatic run_missing_mosaic();
    fb_settings_t early;
    fb_settings_t later;
    fb_frame first;
    fb_frame second;
    logic [31:0] error_bits;
    logic [31:0] status;
    longint deadline;

    // Registers left unwritten keep their reset values, which the model is given
    early = make_settings(1, 1'b1, 3'b000, 0, 1, 0, 0, 20, 28, 480, 270, 240, 135);
    early.ratio = 256;
    early.alpha = 256;
    later = make_settings(2, 1'b1, 3'b000, 0, 0, 0, 0, 20, 28, 48, 19, 240, 135);
    later.ratio = 256;
    later.alpha = 256;
    power_up(1'b1);
    cfg_write_register(ADDR_CTRL, early.ctrl);
    cfg_write_register(ADDR_LEVEL0_SIZE, early.size[0]);
    cfg_write_register(ADDR_ITERATIONS, early.iterations);
    cfg_write_register(ADDR_SLOT_PERIOD, early.slot_period);
    first = plan(1, early, STYLE_SCENE, SEED_DERIVED, no_images);
    first.mos.offers.delete(first.mos.find(0, 0));
    first.next_settings = later;
    launch(first);
    release_core();
    wait_started(first, 2000);

    cfg_write_register(ADDR_LEVEL1_SIZE, later.size[1]);
    cfg_write_register(ADDR_ITERATIONS, later.iterations);
    cfg_write_register(ADDR_CTRL, later.ctrl);
    second = plan(2, later, STYLE_SCENE, SEED_DERIVED, first.current);
    launch(second);
    $display("mosaic packet of frame 2 slot 1 offered from cycle %0d, frame 1 begun at cycle %0d", cycle, first.started);

    // The first frame's tile is merged with a zero mosaic
    deadline = cycle + 10000;
    while (!u_flow_out.frame_done.exists(first.number)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame 1 sent no complete flow-out packet by cycle %0d: %s", cycle, port_state()));
    end
    $display("flow out of frame 1 complete at cycle %0d", u_flow_out.frame_done[first.number]);
    deadline = cycle + MERGE_LIMIT;
    while (!u_bayer.frame_done.exists(first.number)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        cfg_read_register(ADDR_ERROR, error_bits);
        cfg_read_register(ADDR_STATUS, status);
        bench_fail($sformatf("frame 1 sent %0d of its %0d Bayer beats within %0d cycles of its flow out, so its tile was not merged with a zero mosaic; ERROR reads %h (mosaic stale %b, mosaic missing %b) and STATUS %h; the mosaic packet of frame 2 slot 1 should have made frame 1's count as missing and then waited for its own turn: %s",
                             u_bayer.received, first.bayer_beats, MERGE_LIMIT, error_bits,
                             error_bits[4 * INPUT_MOS + ERROR_STALE], error_bits[4 * INPUT_MOS + ERROR_MISSING], status,
                             port_state()));
      end
    end
    $display("Bayer packet of frame 1 complete at cycle %0d", u_bayer.frame_done[first.number]);
    repeat (status_margin) @(posedge clk);
    cfg_read_register(ADDR_ERROR, error_bits);
    if (error_bits[4 * INPUT_MOS + ERROR_STALE])
      bench_fail($sformatf("ERROR reads %h after frame 1: the mosaic packet of frame 2 slot 1 was taken as stale", error_bits));
    if (!error_bits[4 * INPUT_MOS + ERROR_MISSING])
      bench_fail($sformatf("ERROR reads %h after frame 1: the mosaic packet of frame 1 is not reported missing", error_bits));
    check_errors(1'b0);

    // The second frame runs in full with the mosaic packet that waited
    wait_started(second, 3000);
    stop_after_frame(later);
    wait_done(second, 20000, 1'b1);
    expect_idle(2);
    check_errors();
    finish_run();
  endtask

  // REGISTERS WRITTEN BEFORE AND INSIDE A FRAME END
  // Frame 0 is one 44x20 tile whose mosaic packet the DMA leaves out, and the mosaic packet of
  // frame 1 slot 1 waits at the port from the start. Frame 1's registers, which move its first
  // level-0 tile to slot 1, are written in frame 0's only slot, and frame 2's inside frame 0's frame
  // end, after the load, so they reach frame 2 and not frame 1.
  localparam int END_WRITE_PERIOD = 4000; // frame 0's slot, long enough for frame 1's writes
  localparam int END_MERGE_LIMIT = 8000;  // cycles from flow out to the end of a 44x20 merge

  function automatic real microseconds(input longint from, input longint at);
    return $itor(at - from) * period_ns / 1000.0;
  endfunction

  task automatic run_frame_end_write();
    fb_settings_t early;
    fb_settings_t middle;
    fb_settings_t later;
    fb_frame first;
    fb_frame second;
    fb_frame third;
    logic [31:0] error_bits;
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint released;
    longint write_start;
    longint written;
    longint flow_done;
    longint deadline;

    early = make_settings(1, 1'b1, 3'b000, END_WRITE_PERIOD, 0, 0, 0, 44, 20, 480, 270, 240, 135);
    early.ratio = 256;
    early.alpha = 256;
    middle = early;
    middle.slot_period = 0;
    middle.ctrl = 32'h0000_000D;
    middle.size[1] = size_word(36, 24);
    later = make_settings(1, 1'b1, 3'b000, 0, 0, 0, 0, 68, 16, 480, 270, 240, 135);
    later.ratio = 3000;
    later.alpha = 256;
    later.merge_shift = 5;
    power_up(1'b1);
    first = plan(0, early, STYLE_SCENE, SEED_DERIVED, no_images);
    first.mos.offers.delete(first.mos.find(0, 0));
    first.next_settings = middle;
    launch(first);
    second = plan(1, middle, STYLE_SCENE, SEED_DERIVED, first.current);
    if (second.tiles.size() != 2 || second.tiles[0].level != 1 || !second.tiles[1].merged)
      bench_fail("bench: frame 1 is not a level-1 tile in slot 0 and a merged level-0 tile in slot 1");
    second.next_settings = later;
    launch(second);
    release_core();
    released = cycle;
    repeat (45) @(posedge clk);           // 0.04 us
    write_start = cycle;
    write_settings(early, 1'b1);
    $display("frame 0 registers written from %0.2f to %0.2f us after the release, CTRL %h last",
             microseconds(released, write_start), microseconds(released, cycle), early.ctrl);

    // Frame 1's registers, in frame 0's slot
    wait_started(first, 2000);
    write_start = cycle;
    write_settings(middle, 1'b1);
    written = cycle;
    $display("frame 1 registers written from %0.2f to %0.2f us, CTRL %h last", microseconds(released, write_start),
             microseconds(released, written), middle.ctrl);
    if (u_flow_out.received != 0)
      bench_fail($sformatf("frame 1's registers were not written inside frame 0's slot: %0d flow-out beats of frame 0 had moved when the last write was acknowledged at %0.2f us",
                           u_flow_out.received, microseconds(released, written)));

    // Frame end of frame 0, which begins with the flow out of its only tile
    deadline = cycle + END_WRITE_PERIOD + 10000;
    while (!u_flow_out.frame_done.exists(first.number)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("frame 0 sent no complete flow-out packet by cycle %0d: %s", cycle, port_state()));
    end
    flow_done = u_flow_out.frame_done[first.number];
    $display("frame 0: frame end begun at %0.2f us, %0d cycles after frame 1's registers, flow out complete at %0.2f us",
             microseconds(released, u_flow_out.packet_start[first.number * 1024]),
             u_flow_out.packet_start[first.number * 1024] - written, microseconds(released, flow_done));
    if (u_flow_out.packet_start[first.number * 1024] - written < CAPTURE_MARGIN)
      bench_fail($sformatf("frame 1's registers were acknowledged only %0d cycles before frame 0's flow out began",
                           u_flow_out.packet_start[first.number * 1024] - written));

    // Frame 2's registers. The frame end lasts until frame 0's last Bayer beat has moved, so a
    // write that completes before that beat lies inside it whatever the status lag.
    cfg_read_register(ADDR_STATUS, status_before);
    write_start = cycle;
    write_settings(later, 1'b1);
    written = cycle;
    cfg_read_register(ADDR_STATUS, status_after);
    $display("frame 2 registers written from %0.2f to %0.2f us, STATUS %h before and %h after",
             microseconds(released, write_start), microseconds(released, written), status_before, status_after);
    if (status_before != 32'h0000_0001 || status_after != 32'h0000_0001
        || (u_bayer.frame_done.exists(first.number) && u_bayer.frame_done[first.number] <= written))
      bench_fail($sformatf("frame 2's registers were not written inside frame 0's frame end: STATUS reads %h before and %h after, and frame 0's Bayer packet %s",
                           status_before, status_after,
                           u_bayer.frame_done.exists(first.number)
                             ? $sformatf("ended at %0.2f us", microseconds(released, u_bayer.frame_done[first.number]))
                             : "has not ended"));
    third = plan(2, later, STYLE_SCENE, SEED_DERIVED, second.current);
    third.next_settings.ctrl[0] = 1'b0;
    launch(third);

    // Frame 0's tile is merged with a zero mosaic
    deadline = flow_done + END_MERGE_LIMIT;
    while (!u_bayer.frame_done.exists(first.number)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        cfg_read_register(ADDR_ERROR, error_bits);
        cfg_read_register(ADDR_STATUS, status_after);
        bench_fail($sformatf("frame 0 sent %0d of its %0d Bayer beats by %0.2f us, %0d cycles after its flow out, so its tile was not merged with a zero mosaic; ERROR reads %h (mosaic stale %b, mosaic missing %b) and STATUS %h; the mosaic packet of frame 1 slot 1 should have made frame 0's count as missing and then waited for frame 1: %s",
                             u_bayer.received, first.bayer_beats, microseconds(released, cycle), END_MERGE_LIMIT,
                             error_bits, error_bits[4 * INPUT_MOS + ERROR_STALE], error_bits[4 * INPUT_MOS + ERROR_MISSING],
                             status_after, port_state()));
      end
    end
    $display("frame 0: Bayer packet complete at %0.2f us, %0d cycles after the flow out and %0d after the frame end began",
             microseconds(released, u_bayer.frame_done[first.number]), u_bayer.frame_done[first.number] - flow_done,
             u_bayer.frame_done[first.number] - u_flow_out.packet_start[first.number * 1024]);
    repeat (status_margin) @(posedge clk);
    cfg_read_register(ADDR_ERROR, error_bits);
    if (error_bits[4 * INPUT_MOS + ERROR_STALE])
      bench_fail($sformatf("ERROR reads %h after frame 0: the mosaic packet of frame 1 slot 1 was taken as stale", error_bits));
    if (!error_bits[4 * INPUT_MOS + ERROR_MISSING])
      bench_fail($sformatf("ERROR reads %h after frame 0: the mosaic packet of frame 0 is not reported missing", error_bits));
    check_errors(1'b0);

    // Frame 1 runs with the registers written in frame 0's slot and takes the packet that waited,
    // and frame 2 with those written in frame 0's frame end
    wait_started(second, 3000);
    $display("frame 1 begun at %0.2f us", microseconds(released, second.started));
    wait_done(second, 20000, 1'b1);
    $display("frame 1 finished at %0.2f us", microseconds(released, second.done));
    wait_started(third, 3000);
    stop_after_frame(later);
    wait_done(third, 20000, 1'b1);
    $display("frame 2 finished at %0.2f us", microseconds(released, third.done));
    expect_idle(3);
    check_errors();
    finish_run();
  endtask

  // STALE PACKET AHEAD OF A LAST MOSAIC PACKET
  // Three frames of one 36x19 tile, so the last slot of each is the next frame's first level-0
  // slot. A two-beat packet for slot 321, which no tile has, stands on mosaic in ahead of frame 0's
  // own packet.
  localparam int STALE_SLOT = 321;
  localparam longint STALE_CYCLES = 40000;

  // Only the registers that the run sets, CTRL last
  task automatic write_level0_settings(input fb_settings_t s);
    cfg_write_register(ADDR_SLOT_PERIOD, s.slot_period);
    cfg_write_register(ADDR_ITERATIONS, s.iterations);
    cfg_write_register(ADDR_RATIO, s.ratio);
    cfg_write_register(ADDR_ALPHA, s.alpha);
    cfg_write_register(ADDR_MERGE_SHIFT, s.merge_shift);
    cfg_write_register(ADDR_LEVEL0_SIZE, s.size[0]);
    cfg_write_register(ADDR_CTRL, s.ctrl);
  endtask

  // Each frame merges its own mosaic packet, and the ERROR bits of mosaic in are the ones given
  task automatic expect_own_mosaic(input fb_frame f);
    if (f.foreign_mosaic() >= 0)
      bench_fail($sformatf("bench: frame %0d tile %0d would be merged with another mosaic packet than its own", f.number,
                           f.foreign_mosaic()));
  endtask

  task automatic expect_mosaic_errors(input bit stale, input bit missing, input string when);
    logic [31:0] error_bits;

    cfg_read_register(ADDR_ERROR, error_bits);
    if (error_bits[4 * INPUT_MOS + ERROR_STALE] != stale || error_bits[4 * INPUT_MOS + ERROR_MISSING] != missing)
      bench_fail($sformatf("ERROR reads %h %s: mosaic stale %b and missing %b, expected %b and %b", error_bits, when,
                           error_bits[4 * INPUT_MOS + ERROR_STALE], error_bits[4 * INPUT_MOS + ERROR_MISSING], stale,
                           missing));
  endtask

  task automatic run_stale_last_mosaic();
    fb_settings_t s;
    fb_frame frame [3];
    fb_frame planned;
    fb_offer offer;

    cycle_limit = STALE_CYCLES;
    s = make_settings(1, 1'b1, 3'b110, 0, 1, 0, 0, 36, 19, 480, 270, 240, 135);
    s.ratio = 256;
    s.alpha = 256;
    s.merge_shift = 3;
    power_up(1'b1);
    write_level0_settings(s);
    // Each frame is changed through a handle of its own, because Verilator 5.046 loses a push to
    // a member queue reached through a fixed array of handles
    for (int n = 0; n < 3; n++) begin
      planned = plan(n, s, STYLE_SCENE, SEED_DERIVED, (n == 0) ? no_images : frame[n - 1].current);
      if (planned.tiles.size() != 1 || !planned.tiles[0].merged)
        bench_fail("bench: the frame is not one merged tile");
      if (n == 0) begin
        offer = new(STALE_SLOT, 0, 2, CONTENT_JUNK, -1);
        planned.mos.offers.push_front(offer);
      end
      launch(planned);
      expect_own_mosaic(planned);
      frame[n] = planned;
    end
    release_core();
    wait_started(frame[0], 2000);
    wait_done(frame[0], 15000, 1'b1);
    $display("frame 0: Bayer packet complete at cycle %0d", frame[0].done);
    repeat (status_margin) @(posedge clk);
    expect_mosaic_errors(1'b1, 1'b0, "after frame 0");

    // The registers again as frames 1 and 2 begin, and RUN cleared in frame 2
    wait_started(frame[1], 3000);
    write_level0_settings(s);
    wait_done(frame[1], 15000, 1'b1);
    wait_started(frame[2], 3000);
    write_level0_settings(s);
    stop_after_frame(s);
    wait_done(frame[2], 15000, 1'b1);
    $display("frames 1 and 2: Bayer packets complete at cycles %0d and %0d", frame[1].done, frame[2].done);
    expect_idle(3);
    expect_mosaic_errors(1'b1, 1'b0, "after frame 2");
    check_errors(1'b0);
    finish_run();
  endtask

  // REST OF A MOSAIC PACKET AFTER A RESET OF THE CORE
  // Frame A has two 56-wide tiles, and the core is reset while the merge of its last tile reads
  // the mosaic packet of slot 1. The DMA keeps the rest of that packet, and three frames of one
  // tile follow, so the rest stands ahead of the first frame's own packet of slot 0.
  localparam int REST_CUT_BEATS = 145;
  localparam int REST_LOW_CYCLES = 12;
  localparam longint REST_CYCLES = 60000;

  task automatic run_reset_core_rest();
    fb_settings_t cut;
    fb_settings_t after;
    fb_frame cut_frame;
    fb_frame frame [3];
    fb_frame planned;
    longint released;
    longint reset_at;
    int cut_offer;

    cycle_limit = REST_CYCLES;
    cut = make_settings(1, 1'b1, 3'b000, 0, 0, 0, 0, 112, 32, 480, 270, 240, 135);
    cut.ratio = 256;
    cut.alpha = 256;
    after = make_settings(1, 1'b1, 3'b101, 0, 1, 0, 0, 52, 17, 480, 270, 240, 135);
    after.ratio = 256;
    after.alpha = 256;
    power_up(1'b1);
    cfg_write_register(ADDR_SLOT_PERIOD, cut.slot_period);
    cfg_write_register(ADDR_ITERATIONS, cut.iterations);
    cfg_write_register(ADDR_LEVEL0_SIZE, cut.size[0]);
    cfg_write_register(ADDR_CTRL, cut.ctrl);
    cut_frame = plan(0, cut, STYLE_SCENE, SEED_DERIVED, no_images);
    if (cut_frame.tiles.size() != 2 || mos_length(cut_frame.tiles[1]) != 1192)
      bench_fail("bench: frame A is not two tiles with a mosaic packet of 1,192 beats in slot 1");
    cut_offer = mos_offers_pushed + 1;
    launch(cut_frame);
    release_core();
    released = cycle;
    wait_started(cut_frame, 2000);
    stop_after_frame(cut);

    // The reset lands at the falling edge after the beat that makes the count
    while (!(u_mos.first_accepted.exists(cut_offer) && u_mos.beats_into_packet >= REST_CUT_BEATS)) begin
      @(negedge clk);
      if (cycle > released + 20000)
        bench_fail($sformatf("frame A's mosaic packet of slot 1 did not reach %0d beats by cycle %0d: %s", REST_CUT_BEATS,
                             cycle, port_state()));
    end
    if (u_mos.beats_into_packet != REST_CUT_BEATS)
      bench_fail($sformatf("bench: the reset comes %0d beats into the mosaic packet of slot 1, not %0d",
                           u_mos.beats_into_packet, REST_CUT_BEATS));
    reset_at = cycle;
    begin_core_reset(1'b0, 1'b1);

    // The port buffer of flow in may already hold two beats of the merge packet of slot 1, and
    // the DMA withdraws its rest too, so that the mosaic rest is all that stays
    if (remnant_flow != null) begin
      $display("the DMA withdraws the rest of flow-in packet %s as well", describe(remnant_flow));
      u_flow_in.queue.delete();
      remnant_flow = null;
    end
    if (remnant_mos == null || remnant_mos.index != 1 || remnant_mos.beats != 1192 - REST_CUT_BEATS
        || remnant_pyr != null || remnant_flow != null)
      bench_fail("bench: the DMA did not keep the rest of the mosaic packet of slot 1 alone");
    for (int n = 0; n < 3; n++) begin
      planned = plan(n + 1, after, STYLE_SCENE, SEED_DERIVED, (n == 0) ? no_images : frame[n - 1].current);
      if (planned.tiles.size() != 1 || !planned.tiles[0].merged)
        bench_fail("bench: the frame after the reset is not one merged tile");
      launch(planned);
      expect_own_mosaic(planned);
      frame[n] = planned;
    end
    end_core_reset(REST_LOW_CYCLES, 1'b0);
    $display("rst_n low from %0.3f to %0.3f us after the release (cycles %0d to %0d), %0d beats of the mosaic packet of slot 1 moved",
             microseconds(released, reset_at), microseconds(released, cycle - 1), reset_at - released,
             cycle - 1 - released, REST_CUT_BEATS);

    // Three frames with the settings written after the reset, RUN cleared in the third
    cfg_write_register(ADDR_SLOT_PERIOD, after.slot_period);
    cfg_write_register(ADDR_ITERATIONS, after.iterations);
    cfg_write_register(ADDR_LEVEL0_SIZE, after.size[0]);
    cfg_write_register(ADDR_CTRL, after.ctrl);
    wait_started(frame[0], 3000);
    wait_done(frame[0], 15000, 1'b1);
    $display("frame 1: Bayer packet complete at %0.2f us", microseconds(released, frame[0].done));
    repeat (status_margin) @(posedge clk);
    expect_mosaic_errors(1'b1, 1'b0, "after the first frame after the reset");
    wait_started(frame[1], 3000);
    wait_done(frame[1], 15000, 1'b1);
    wait_started(frame[2], 3000);
    stop_after_frame(after);
    wait_done(frame[2], 15000, 1'b1);
    $display("frames 2 and 3: Bayer packets complete at %0.2f and %0.2f us", microseconds(released, frame[1].done),
             microseconds(released, frame[2].done));
    expect_idle(3);
    expect_mosaic_errors(1'b1, 1'b0, "after the third frame after the reset");
    check_errors(1'b0);
    finish_run();
  endtask

  // FRAME BUDGET
  // SLOT_PERIOD keeps its reset value, and 520 slots of it and the frame end must fit a frame of
  // 1080p60. The 176x36 level has 3x2 tiles, whose last core is 60x8 as at 960x540, so the frame
  // end takes as long. Slots are measured between the third beats of their pyramid packets,
  // because the port buffer may take the first two early.
  localparam longint FRAME_CYCLES_1080P60 = 18750000;
  localparam int SLOTS_1080P60 = 520;
  localparam int BUDGET_SLOTS = 6;
  localparam int BUDGET_ITERATIONS = 64;

  // The count of the specification with four lanes, scaled so that every count fills the slot
  // alike: 32, 48, 64, 79 and 94 with two to six lanes
  function automatic int budget_iterations();
    return BUDGET_ITERATIONS * (2048 / DEFAULT_LANES + LANE_OVERHEAD) / (pixel_cycles() + LANE_OVERHEAD);
  endfunction

  task automatic run_frame_budget();
    fb_settings_t s;
    fb_frame only;
    fb_offer next_pyr;
    fb_offer next_seed;
    logic [31:0] period;
    longint third [BUDGET_SLOTS + 1];
    longint measured;
    longint slot;
    longint frame_end;
    longint frame_total;
    longint deadline;
    int next_offer;

    // Eight slots of a 1080p60 frame, enough for one frame and the start of the next
    cycle_limit = 300000;
    power_up(1'b1);
    cfg_read_register(ADDR_SLOT_PERIOD, period);
    s = make_settings(1, 1'b1, 3'b000, period, budget_iterations(), budget_iterations(), budget_iterations(),
                      176, 36, 480, 270, 240, 135);
    s.ratio = 256;
    s.alpha = 256;
    cfg_write_register(ADDR_ITERATIONS, s.iterations);
    cfg_write_register(ADDR_LEVEL0_SIZE, s.size[0]);
    cfg_write_register(ADDR_CTRL, s.ctrl);
    only = plan(1, s, STYLE_SCENE, SEED_DERIVED, no_images);
    if (only.tiles.size() != BUDGET_SLOTS || core_width(only.tiles[BUDGET_SLOTS-1]) != 60
        || core_height(only.tiles[BUDGET_SLOTS-1]) != 8)
      bench_fail("bench: the budget frame is not six tiles with a last core of 60x8");
    launch(only);

    // Only the start of the next frame is watched, so its first packets are enough
    next_pyr = new(0, 0, PYR_BEATS, CONTENT_RAW, -1);
    next_pyr.data = only.data[0].pyr;
    next_pyr.ready = 1'b1;
    next_offer = pyr_offers_pushed;
    u_pyr.push(next_pyr, pyr_offers_pushed++);
    next_seed = new(0, KIND_SEED, SEED_COPY_BEATS, CONTENT_RAW, -1);
    repeat (SEED_COPY_BEATS) next_seed.data.push_back('0);
    next_seed.ready = 1'b1;
    u_flow_in.push(next_seed, flow_offers_pushed++);
    release_core();
    wait_started(only, 2000);

    deadline = cycle + (BUDGET_SLOTS + 1) * longint'(period) + 10000;
    while (!u_pyr.third_accepted.exists(next_offer)) begin
      @(posedge clk);
      if (cycle > deadline)
        bench_fail($sformatf("the next frame's slot 0 did not begin by cycle %0d: %s", cycle, port_state()));
    end
    for (int k = 0; k < BUDGET_SLOTS; k++)
      third[k] = u_pyr.third_accepted[only.first_pyr_offer + k];
    third[BUDGET_SLOTS] = u_pyr.third_accepted[next_offer];
    if (u_flow_out.pending() != 0 || u_bayer.pending() != 0)
      bench_fail($sformatf("the next frame began with %0d flow-out and %0d Bayer beats of frame 1 still to come",
                           u_flow_out.pending(), u_bayer.pending()));

    // Every slot lasts SLOT_PERIOD as read back. The port buffer is empty as the first slot after
    // reset begins, so the third beat of that slot moves two cycles later in it than in the
    // others, whose first two beats wait in the buffer, and slot 0 is held to a few cycles only.
    slot = third[2] - third[1];
    for (int k = 0; k < BUDGET_SLOTS - 1; k++) begin
      measured = third[k + 1] - third[k];
      $display("slot %0d lasted %0d cycles, SLOT_PERIOD reads %0d", k, measured, period);
      if ((k > 0 && measured != period) || measured < period - 4 || measured > period + 4)
        bench_fail($sformatf("slot %0d lasted %0d cycles, but SLOT_PERIOD reads %0d", k, measured, period));
    end

    repeat (status_margin) @(posedge clk);
    cfg_expect(ADDR_STATUS, 32'h0001_0001, 32'hFFFF_FFFF, "STATUS as the next frame runs");
    check_errors(1'b0);

    // Last slot, frame end and configuration load, less the last slot
    frame_end = third[BUDGET_SLOTS] - third[BUDGET_SLOTS - 1] - slot;
    frame_total = SLOTS_1080P60 * slot + frame_end;
    $display("frame end with the configuration load %0d cycles", frame_end);
    $display("1080p60 frame: %0d x %0d + %0d = %0d cycles of %0d", SLOTS_1080P60, slot, frame_end, frame_total,
             FRAME_CYCLES_1080P60);
    if (frame_total > FRAME_CYCLES_1080P60)
      bench_fail($sformatf("%0d slots of %0d cycles and a frame end of %0d take %0d cycles, more than the %0d of a frame at 60 frames per second and 1.125 GHz",
                           SLOTS_1080P60, slot, frame_end, frame_total, FRAME_CYCLES_1080P60));
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = DEFAULT_LANES;
    if (lanes < 2 || lanes > 6)
      bench_fail($sformatf("+lanes=%0d is outside 2 to 6", lanes));
    cycle_limit = 45000;
    status_margin = 240;
    status_settled = 0;
    errors_required = '0;
    errors_allowed = '0;
    pyr_offers_pushed = 0;
    flow_offers_pushed = 0;
    mos_offers_pushed = 0;
    forget_mosaic();
    note_register_reset();
    foreach (no_images[n])
      no_images[n] = null;
    if (!$value$plusargs("power_fault=%s", power_fault))
      power_fault = "";
    if (test == "workload" || test == "partial" || test == "idle" || test == "power_full" || test == "power_partial"
        || test == "power_idle")
      cycle_limit = POWER_RUN_CYCLES;
    $display("test %s, seed %0d, lanes %0d", test, run_seed, lanes);
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "power_full": run_load_frame(1);
      "power_partial": run_load_frame(0);
      "power_idle": run_power_idle();
      "two_frame": run_two_frame();
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "registers": run_registers();
      "reciprocal": run_reciprocal();
      "throughput": run_throughput();
      "warp_direction": run_warp_direction();
      "missing_mosaic": run_missing_mosaic();
      "frame_end_write": run_frame_end_write();
      "stale_last_mosaic": run_stale_last_mosaic();
      "reset_core_rest": run_reset_core_rest();
      "frame_budget": run_frame_budget();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
