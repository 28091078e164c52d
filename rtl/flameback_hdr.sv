// Flameback-HDR optical-flow deghosting and RGBW remosaic engine.
module flameback_hdr #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // PYRAMID IN
  input  logic [127:0] pyr_tdata,
  input  logic         pyr_tvalid,
  output logic         pyr_tready,
  input  logic         pyr_tlast,
  input  logic [9:0]   pyr_tuser,

  // MOSAIC IN
  input  logic [127:0] mos_tdata,
  input  logic         mos_tvalid,
  output logic         mos_tready,
  input  logic         mos_tlast,
  input  logic [9:0]   mos_tuser,

  // FLOW IN
  input  logic [63:0]  flow_in_tdata,
  input  logic         flow_in_tvalid,
  output logic         flow_in_tready,
  input  logic         flow_in_tlast,
  input  logic [9:0]   flow_in_tuser,
  input  logic         flow_in_tdest,

  // FLOW OUT
  output logic [63:0]  flow_out_tdata,
  output logic         flow_out_tvalid,
  input  logic         flow_out_tready,
  output logic         flow_out_tlast,
  output logic [9:0]   flow_out_tuser,

  // BAYER OUT
  output logic [127:0] bayer_tdata,
  output logic         bayer_tvalid,
  input  logic         bayer_tready,
  output logic         bayer_tlast,
  output logic [9:0]   bayer_tuser,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==== RESETS ====

  logic rst;
  logic cfg_rst;

  fb_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  fb_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // Chains are stitched after placement.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ==== REGISTERS AND CONFIGURATION CROSSING ====

  localparam int CONFIG_W = 143;

  logic             reg_run;
  logic [1:0]       reg_levels;
  logic             reg_merge;
  logic [2:0]       reg_seed_mode;
  logic [19:0]      reg_slot_period;
  logic [23:0]      reg_iterations;
  logic [11:0]      reg_ratio;
  logic [15:0]      reg_alpha;
  logic [3:0]       reg_merge_shift;
  logic [2:0][10:0] reg_width;
  logic [2:0][10:0] reg_height;
  logic             regs_ack;
  logic             status_load;
  logic             status_busy;
  logic [15:0]      status_frames;
  logic [15:0]      status_errors;

  fb_regs u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (regs_ack),
    .cfg_rdata     (cfg_rdata),
    .run           (reg_run),
    .levels        (reg_levels),
    .merge         (reg_merge),
    .seed_mode     (reg_seed_mode),
    .slot_period   (reg_slot_period),
    .iterations    (reg_iterations),
    .ratio         (reg_ratio),
    .alpha         (reg_alpha),
    .merge_shift   (reg_merge_shift),
    .level_width   (reg_width),
    .level_height  (reg_height),
    .status_load   (status_load),
    .status_busy   (status_busy),
    .status_frames (status_frames),
    .status_errors (status_errors)
  );

  // Held low by the reset port itself, ahead of the synchronized reset.
  assign cfg_ack = regs_ack && cfg_rst_n;

  logic [CONFIG_W-1:0] config_word;
  logic [CONFIG_W-1:0] shadow;
  logic [2:0][8:0]     reg_width_quads;

  for (genvar level = 0; level < 3; level++) begin : gen_width
    assign reg_width_quads[level] = reg_width[level][10:2];
  end

  assign config_word = {reg_run, reg_levels, reg_merge, reg_seed_mode, reg_slot_period,
                        reg_iterations, reg_ratio, reg_alpha, reg_merge_shift,
                        reg_width_quads, reg_height};

  logic             run;
  logic [1:0]       levels;
  logic             merge;
  logic [2:0]       seed_mode;
  logic [19:0]      slot_period;
  logic [23:0]      iterations;
  logic [11:0]      ratio;
  logic [15:0]      alpha;
  logic [3:0]       merge_shift;
  logic [2:0][8:0]  width_quads;
  logic [2:0][10:0] level_width;
  logic [2:0][10:0] level_height;

  assign {run, levels, merge, seed_mode, slot_period, iterations, ratio, alpha, merge_shift,
          width_quads, level_height} = shadow;

  for (genvar level = 0; level < 3; level++) begin : gen_level_width
    assign level_width[level] = {width_quads[level], 2'b00};
  end

  logic        load_request;
  logic        load_done;
  logic        busy;
  logic [15:0] frames;
  logic [15:0] error_events;

  fb_cfg_cdc #(
    .CONFIG_W (CONFIG_W)
  ) u_cfg_cdc (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load_request  (load_request),
    .load_done     (load_done),
    .shadow        (shadow),
    .busy          (busy),
    .frames        (frames),
    .error_events  (error_events),
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .config_in     (config_word),
    .status_load   (status_load),
    .status_busy   (status_busy),
    .status_frames (status_frames),
    .status_errors (status_errors)
  );

  // ==== SEQUENCER AND FRAME GATE ====
  // The units, their SRAMs and the port buffers are clocked only while a frame
  // runs. The sequencer opens the gate as it leaves LOADING and closes it as it
  // returns, once every unit is idle and both output buffers are empty.

  logic frame_enable;
  logic frame_clk;

  fb_clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  logic [9:0]  tile_slot;
  logic [9:0]  tile_next_slot;
  logic        tile_upsample;
  logic        tile_field;
  logic [9:0]  seed_next_index;
  logic        seed_next_kind;
  logic [7:0]  tile_iterations;
  logic        norm_grad_skip;       // the tile's gradients are never read
  logic        norm_grad_start;
  logic        norm_grad_done;
  logic        seed_start;
  logic        seed_done;
  logic        relax_start;
  logic        relax_done;
  logic [9:0]  prev_slot;
  logic [6:0]  prev_c0x;
  logic [6:0]  prev_c1x;
  logic [5:0]  prev_c0y;
  logic [5:0]  prev_c1y;
  logic        prev_field;
  logic [9:0]  merge_next_index;
  logic        merge_next_kind;
  logic [9:0]  mosaic_next_index;
  logic        mosaic_next_any;
  logic        mosaic_next_known;
  logic        flow_out_start;
  logic        flow_out_done;
  logic        merge_start;
  logic        warp_merge_done;
  logic        infill_done;
  logic        flow_in_to_merge;
  logic        pyr_wanted;
  logic        mos_wanted;
  logic        flow_in_wanted;
  logic        flow_out_wanted;
  logic        bayer_wanted;
  logic [3:0]  norm_grad_err;
  logic [3:0]  seed_err;
  logic [3:0]  merge_flow_err;
  logic [3:0]  merge_mos_err;
  logic [15:0] errors;

  // ERROR bit 4s + e: s = pyramid, mosaic, seed, merge
  assign errors = {merge_flow_err, seed_err, merge_mos_err, norm_grad_err};

  logic flow_out_port_valid;
  logic bayer_port_valid;

  fb_seq u_seq (
    .clk               (clk),
    .frame_clk         (frame_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame_enable      (frame_enable),
    .load_request      (load_request),
    .load_done         (load_done),
    .run               (run),
    .levels            (levels),
    .merge             (merge),
    .seed_mode         (seed_mode),
    .slot_period       (slot_period),
    .iterations        (iterations),
    .level_width       (level_width),
    .level_height      (level_height),
    .busy              (busy),
    .frames            (frames),
    .errors            (errors),
    .error_events      (error_events),
    .tile_slot         (tile_slot),
    .tile_next_slot    (tile_next_slot),
    .tile_upsample     (tile_upsample),
    .tile_field        (tile_field),
    .seed_next_index   (seed_next_index),
    .seed_next_kind    (seed_next_kind),
    .tile_iterations   (tile_iterations),
    .norm_grad_start   (norm_grad_start),
    .norm_grad_done    (norm_grad_done),
    .seed_start        (seed_start),
    .seed_done         (seed_done),
    .relax_start       (relax_start),
    .relax_done        (relax_done),
    .prev_slot         (prev_slot),
    .prev_c0x          (prev_c0x),
    .prev_c1x          (prev_c1x),
    .prev_c0y          (prev_c0y),
    .prev_c1y          (prev_c1y),
    .prev_field        (prev_field),
    .merge_next_index  (merge_next_index),
    .merge_next_kind   (merge_next_kind),
    .mosaic_next_index (mosaic_next_index),
    .mosaic_next_any   (mosaic_next_any),
    .mosaic_next_known (mosaic_next_known),
    .flow_out_start    (flow_out_start),
    .flow_out_done     (flow_out_done),
    .merge_start       (merge_start),
    .warp_merge_done   (warp_merge_done),
    .infill_done       (infill_done),
    .outputs_empty     (!flow_out_port_valid && !bayer_port_valid),
    .flow_in_to_merge  (flow_in_to_merge),
    .pyr_wanted        (pyr_wanted),
    .mos_wanted        (mos_wanted),
    .flow_in_wanted    (flow_in_wanted),
    .flow_out_wanted   (flow_out_wanted),
    .bayer_wanted      (bayer_wanted)
  );

  // ==== STREAM PORTS ====
  // Every port has a skid buffer, so tready and tvalid come from registers.
  // Each is also held low by rst_n itself, so nothing moves in the cycles
  // before the synchronized reset takes hold. A buffer is clocked only while
  // the sequencer expects beats through it.

  logic [127:0] pyr_data;
  logic         pyr_valid;
  logic         pyr_ready;
  logic         pyr_last;
  logic [9:0]   pyr_user;
  logic         pyr_port_ready;

  fb_axis_skid #(
    .WIDTH (139)
  ) u_skid_pyr (
    .clk     (frame_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wanted  (pyr_wanted),
    .s_data  ({pyr_tlast, pyr_tuser, pyr_tdata}),
    .s_valid (pyr_tvalid),
    .s_ready (pyr_port_ready),
    .m_data  ({pyr_last, pyr_user, pyr_data}),
    .m_valid (pyr_valid),
    .m_ready (pyr_ready)
  );

  assign pyr_tready = pyr_port_ready && rst_n;

  logic [127:0] mos_data;
  logic         mos_valid;
  logic         mos_ready;
  logic         mos_last;
  logic [9:0]   mos_user;
  logic         mos_port_ready;

  fb_axis_skid #(
    .WIDTH (139)
  ) u_skid_mos (
    .clk     (frame_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wanted  (mos_wanted),
    .s_data  ({mos_tlast, mos_tuser, mos_tdata}),
    .s_valid (mos_tvalid),
    .s_ready (mos_port_ready),
    .m_data  ({mos_last, mos_user, mos_data}),
    .m_valid (mos_valid),
    .m_ready (mos_ready)
  );

  assign mos_tready = mos_port_ready && rst_n;

  logic [63:0] flow_in_data;
  logic        flow_in_valid;
  logic        flow_in_ready;
  logic        flow_in_last;
  logic [9:0]  flow_in_user;
  logic        flow_in_dest;
  logic        flow_in_port_ready;

  fb_axis_skid #(
    .WIDTH (76)
  ) u_skid_flow_in (
    .clk     (frame_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wanted  (flow_in_wanted),
    .s_data  ({flow_in_tdest, flow_in_tlast, flow_in_tuser, flow_in_tdata}),
    .s_valid (flow_in_tvalid),
    .s_ready (flow_in_port_ready),
    .m_data  ({flow_in_dest, flow_in_last, flow_in_user, flow_in_data}),
    .m_valid (flow_in_valid),
    .m_ready (flow_in_ready)
  );

  assign flow_in_tready = flow_in_port_ready && rst_n;

  logic [63:0] flow_out_data;
  logic        flow_out_valid;
  logic        flow_out_ready;
  logic        flow_out_last;
  logic [9:0]  flow_out_user;

  fb_axis_skid #(
    .WIDTH   (75),
    .TO_PORT (1'b1)
  ) u_skid_flow_out (
    .clk     (frame_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wanted  (flow_out_wanted),
    .s_data  ({flow_out_last, flow_out_user, flow_out_data}),
    .s_valid (flow_out_valid),
    .s_ready (flow_out_ready),
    .m_data  ({flow_out_tlast, flow_out_tuser, flow_out_tdata}),
    .m_valid (flow_out_port_valid),
    .m_ready (flow_out_tready)
  );

  assign flow_out_tvalid = flow_out_port_valid && rst_n;

  logic [127:0] bayer_data;
  logic         bayer_valid;
  logic         bayer_ready;
  logic         bayer_last;
  logic [9:0]   bayer_user;

  fb_axis_skid #(
    .WIDTH   (139),
    .TO_PORT (1'b1)
  ) u_skid_bayer (
    .clk     (frame_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wanted  (bayer_wanted),
    .s_data  ({bayer_last, bayer_user, bayer_data}),
    .s_valid (bayer_valid),
    .s_ready (bayer_ready),
    .m_data  ({bayer_tlast, bayer_tuser, bayer_tdata}),
    .m_valid (bayer_port_valid),
    .m_ready (bayer_tready)
  );

  assign bayer_tvalid = bayer_port_valid && rst_n;

  // FLOW IN OWNER
  logic seed_flow_valid;
  logic seed_flow_ready;
  logic merge_flow_valid;
  logic merge_flow_ready;

  assign seed_flow_valid  = flow_in_valid && !flow_in_to_merge;
  assign merge_flow_valid = flow_in_valid && flow_in_to_merge;
  assign flow_in_ready    = flow_in_to_merge ? merge_flow_ready : seed_flow_ready;

  // ==== MEMORY REQUESTS ====
  // Units drive zero on every request signal while they are idle, and the
  // sequencer keeps units that share a bank apart in time.

  logic [3:0]         seed_f_ce;
  logic [3:0]         seed_f_we;
  logic [3:0][7:0]    seed_f_addr;
  logic [3:0][111:0]  seed_f_wdata;
  logic [3:0]         flow_out_f_ce;
  logic [3:0]         flow_out_f_we;
  logic [3:0][7:0]    flow_out_f_addr;
  logic [3:0][111:0]  flow_out_f_wdata;
  logic [3:0]         relax_f_ce;
  logic [3:0]         relax_f_we;
  logic [3:0][7:0]    relax_f_addr;
  logic [3:0][111:0]  relax_f_wdata;
  logic [3:0][111:0]  f_rdata;

  logic [1:0]         norm_grad_g_we;
  logic [7:0]         norm_grad_g_addr;
  logic [255:0]       norm_grad_g_wdata;
  logic [1:0]         relax_g_ce;
  logic [1:0][7:0]    relax_g_addr;
  logic [1:0][255:0]  g_rdata;

  logic [3:0]         w_ce;
  logic [3:0]         w_we;
  logic [3:0][7:0]    w_addr;
  logic [3:0][59:0]   w_wdata;
  logic [3:0][59:0]   w_rdata;

  // FLOW FIELDS
  logic [3:0]         f_ce;
  logic [3:0]         f_we;
  logic [3:0][7:0]    f_addr;
  logic [3:0][111:0]  f_wdata;

  assign f_ce    = seed_f_ce    | flow_out_f_ce    | relax_f_ce;
  assign f_we    = seed_f_we    | flow_out_f_we    | relax_f_we;
  assign f_addr  = seed_f_addr  | flow_out_f_addr  | relax_f_addr;
  assign f_wdata = seed_f_wdata | flow_out_f_wdata | relax_f_wdata;

  fb_sram_256x128 u_sram_f0 (
    .clk   (frame_clk),
    .ce    (f_ce[0]),
    .we    (f_we[0]),
    .addr  (f_addr[0]),
    .wdata (f_wdata[0]),
    .rdata (f_rdata[0])
  );

  fb_sram_256x128 u_sram_f1 (
    .clk   (frame_clk),
    .ce    (f_ce[1]),
    .we    (f_we[1]),
    .addr  (f_addr[1]),
    .wdata (f_wdata[1]),
    .rdata (f_rdata[1])
  );

  fb_sram_256x128 u_sram_f2 (
    .clk   (frame_clk),
    .ce    (f_ce[2]),
    .we    (f_we[2]),
    .addr  (f_addr[2]),
    .wdata (f_wdata[2]),
    .rdata (f_rdata[2])
  );

  fb_sram_256x128 u_sram_f3 (
    .clk   (frame_clk),
    .ce    (f_ce[3]),
    .we    (f_we[3]),
    .addr  (f_addr[3]),
    .wdata (f_wdata[3]),
    .rdata (f_rdata[3])
  );

  // GRADIENT TILE
  // Normalize and gradient drives one address for both banks, so it is
  // steered to the bank being written.
  logic [1:0]        g_ce;
  logic [1:0][7:0]   g_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_g_request
    assign g_ce[bank]   = norm_grad_g_we[bank] | relax_g_ce[bank];
    assign g_addr[bank] = (norm_grad_g_we[bank] ? norm_grad_g_addr : 8'd0) | relax_g_addr[bank];
  end

  fb_sram_256x256 u_sram_g0 (
    .clk   (frame_clk),
    .ce    (g_ce[0]),
    .we    (norm_grad_g_we[0]),
    .addr  (g_addr[0]),
    .wdata (norm_grad_g_wdata),
    .rdata (g_rdata[0])
  );

  fb_sram_256x256 u_sram_g1 (
    .clk   (frame_clk),
    .ce    (g_ce[1]),
    .we    (norm_grad_g_we[1]),
    .addr  (g_addr[1]),
    .wdata (norm_grad_g_wdata),
    .rdata (g_rdata[1])
  );

  // WARP WINDOW
  fb_sram_256x64 u_sram_w0 (
    .clk   (frame_clk),
    .ce    (w_ce[0]),
    .we    (w_we[0]),
    .addr  (w_addr[0]),
    .wdata (w_wdata[0]),
    .rdata (w_rdata[0])
  );

  fb_sram_256x64 u_sram_w1 (
    .clk   (frame_clk),
    .ce    (w_ce[1]),
    .we    (w_we[1]),
    .addr  (w_addr[1]),
    .wdata (w_wdata[1]),
    .rdata (w_rdata[1])
  );

  fb_sram_256x64 u_sram_w2 (
    .clk   (frame_clk),
    .ce    (w_ce[2]),
    .we    (w_we[2]),
    .addr  (w_addr[2]),
    .wdata (w_wdata[2]),
    .rdata (w_rdata[2])
  );

  fb_sram_256x64 u_sram_w3 (
    .clk   (frame_clk),
    .ce    (w_ce[3]),
    .we    (w_we[3]),
    .addr  (w_addr[3]),
    .wdata (w_wdata[3]),
    .rdata (w_rdata[3])
  );

  // ==== UNITS ====

  assign norm_grad_skip = (tile_iterations == 8'd0);

  fb_norm_grad u_norm_grad (
    .clk       (frame_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ratio     (ratio),
    .alpha     (alpha),
    .start     (norm_grad_start),
    .skip      (norm_grad_skip),
    .slot      (tile_slot),
    .next_slot (tile_next_slot),
    .done      (norm_grad_done),
    .err       (norm_grad_err),
    .s_tdata   (pyr_data),
    .s_tvalid  (pyr_valid),
    .s_tready  (pyr_ready),
    .s_tlast   (pyr_last),
    .s_tuser   (pyr_user),
    .g_we      (norm_grad_g_we),
    .g_addr    (norm_grad_g_addr),
    .g_wdata   (norm_grad_g_wdata)
  );

  fb_seed u_seed (
    .clk        (frame_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (seed_start),
    .slot       (tile_slot),
    .upsample   (tile_upsample),
    .field      (tile_field),
    .next_index (seed_next_index),
    .next_kind  (seed_next_kind),
    .done       (seed_done),
    .err        (seed_err),
    .s_tdata    (flow_in_data),
    .s_tvalid   (seed_flow_valid),
    .s_tready   (seed_flow_ready),
    .s_tlast    (flow_in_last),
    .s_tuser    (flow_in_user),
    .s_tdest    (flow_in_dest),
    .f_ce       (seed_f_ce),
    .f_we       (seed_f_we),
    .f_addr     (seed_f_addr),
    .f_wdata    (seed_f_wdata)
  );

  fb_relax #(
    .LANES (LANES)
  ) u_relax (
    .clk        (frame_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (relax_start),
    .iterations (tile_iterations),
    .field      (tile_field),
    .done       (relax_done),
    .g_ce       (relax_g_ce),
    .g_addr     (relax_g_addr),
    .g_rdata    (g_rdata),
    .f_ce       (relax_f_ce),
    .f_we       (relax_f_we),
    .f_addr     (relax_f_addr),
    .f_wdata    (relax_f_wdata),
    .f_rdata    (f_rdata)
  );

  fb_flow_out u_flow_out (
    .clk      (frame_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (flow_out_start),
    .slot     (prev_slot),
    .field    (prev_field),
    .c0x      (prev_c0x),
    .c1x      (prev_c1x),
    .c0y      (prev_c0y),
    .c1y      (prev_c1y),
    .done     (flow_out_done),
    .f_ce     (flow_out_f_ce),
    .f_we     (flow_out_f_we),
    .f_addr   (flow_out_f_addr),
    .f_wdata  (flow_out_f_wdata),
    .f_rdata  (f_rdata),
    .m_tdata  (flow_out_data),
    .m_tvalid (flow_out_valid),
    .m_tready (flow_out_ready),
    .m_tlast  (flow_out_last),
    .m_tuser  (flow_out_user)
  );

  logic       entry_valid;
  logic       entry_ready;
  logic [9:0] entry_tr;
  logic [9:0] entry_bl;
  logic [9:0] entry_wm;

  fb_warp_merge u_warp_merge (
    .clk             (frame_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (merge_start),
    .slot            (prev_slot),
    .c0x             (prev_c0x),
    .c1x             (prev_c1x),
    .c0y             (prev_c0y),
    .c1y             (prev_c1y),
    .ratio           (ratio),
    .merge_shift     (merge_shift),
    .next_flow_index (merge_next_index),
    .next_flow_kind  (merge_next_kind),
    .next_mos_index  (mosaic_next_index),
    .next_mos_any    (mosaic_next_any),
    .next_mos_known  (mosaic_next_known),
    .done            (warp_merge_done),
    .err_flow        (merge_flow_err),
    .err_mos         (merge_mos_err),
    .flow_tdata      (flow_in_data),
    .flow_tvalid     (merge_flow_valid),
    .flow_tready     (merge_flow_ready),
    .flow_tlast      (flow_in_last),
    .flow_tuser      (flow_in_user),
    .flow_tdest      (flow_in_dest),
    .mos_tdata       (mos_data),
    .mos_tvalid      (mos_valid),
    .mos_tready      (mos_ready),
    .mos_tlast       (mos_last),
    .mos_tuser       (mos_user),
    .w_ce            (w_ce),
    .w_we            (w_we),
    .w_addr          (w_addr),
    .w_wdata         (w_wdata),
    .w_rdata         (w_rdata),
    .e_valid         (entry_valid),
    .e_ready         (entry_ready),
    .e_tr            (entry_tr),
    .e_bl            (entry_bl),
    .e_wm            (entry_wm)
  );

  fb_infill u_infill (
    .clk          (frame_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (merge_start),
    .slot         (prev_slot),
    .c0x          (prev_c0x),
    .c1x          (prev_c1x),
    .c0y          (prev_c0y),
    .c1y          (prev_c1y),
    .done         (infill_done),
    .e_valid      (entry_valid),
    .e_ready      (entry_ready),
    .e_tr         (entry_tr),
    .e_bl         (entry_bl),
    .e_wm         (entry_wm),
    .bayer_tdata  (bayer_data),
    .bayer_tvalid (bayer_valid),
    .bayer_tready (bayer_ready),
    .bayer_tlast  (bayer_last),
    .bayer_tuser  (bayer_user)
  );

endmodule
