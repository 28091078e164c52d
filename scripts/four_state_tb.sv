`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_NS = 0.889;
  localparam real CFG_CLK_NS = 5.0;
  localparam real CFG_PHASE_NS = 1.313;     // no multiple of the core period meets it
  localparam real SETTLE_NS = 0.001;        // outputs are read this long after each edge
  localparam int RESET_CFG_CYCLES = 8;      // at least four of each clock
  localparam int RUN_CFG_CYCLES = 120;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // PORTS
  // Every input is known from the start, and the input streams stay idle.
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          pyr_tready;
  wire          mos_tready;
  wire          flow_in_tready;
  wire  [63:0]  flow_out_tdata;
  wire          flow_out_tvalid;
  wire          flow_out_tlast;
  wire  [9:0]   flow_out_tuser;
  wire  [127:0] bayer_tdata;
  wire          bayer_tvalid;
  wire          bayer_tlast;
  wire  [9:0]   bayer_tuser;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  flameback_hdr dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .pyr_tdata       (128'd0),
    .pyr_tvalid      (1'b0),
    .pyr_tready      (pyr_tready),
    .pyr_tlast       (1'b0),
    .pyr_tuser       (10'd0),
    .mos_tdata       (128'd0),
    .mos_tvalid      (1'b0),
    .mos_tready      (mos_tready),
    .mos_tlast       (1'b0),
    .mos_tuser       (10'd0),
    .flow_in_tdata   (64'd0),
    .flow_in_tvalid  (1'b0),
    .flow_in_tready  (flow_in_tready),
    .flow_in_tlast   (1'b0),
    .flow_in_tuser   (10'd0),
    .flow_in_tdest   (1'b0),
    .flow_out_tdata  (flow_out_tdata),
    .flow_out_tvalid (flow_out_tvalid),
    .flow_out_tready (1'b1),
    .flow_out_tlast  (flow_out_tlast),
    .flow_out_tuser  (flow_out_tuser),
    .bayer_tdata     (bayer_tdata),
    .bayer_tvalid    (bayer_tvalid),
    .bayer_tready    (1'b1),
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

  // CONTROL OUTPUTS
  // The first five are held low by rst_n and the last by cfg_rst_n.
  localparam int CONTROLS = 8;
  localparam int GATED_BY_RST = 5;
  localparam string NAMES [CONTROLS] = '{"pyr_tready", "mos_tready", "flow_in_tready", "flow_out_tvalid",
                                         "bayer_tvalid", "flow_out_tlast", "bayer_tlast", "cfg_ack"};
  wire [CONTROLS-1:0] control = {cfg_ack, bayer_tlast, flow_out_tlast, bayer_tvalid, flow_out_tvalid, flow_in_tready,
                                 mos_tready, pyr_tready};

  function automatic bit in_core_domain(input int index);
    return index != CONTROLS - 1;
  endfunction

  // FINDINGS
  // One finding per check and signal, with the time it was first seen and how often.
  int seen [string];
  realtime first [string];
  longint checks = 0;

  function automatic void finding(input string key);
    if (!seen.exists(key)) begin
      seen[key] = 0;
      first[key] = $realtime;
      $display("%0t: %s", $realtime, key);
    end
    seen[key]++;
  endfunction

  // MONITORS
  // The core domain is judged just after each edge of clk and the register side just after each
  // edge of cfg_clk. A domain is out of reset from the first rising edge after its reset port rises.
  bit core_out_of_reset = 1'b0;
  bit cfg_out_of_reset = 1'b0;

  always @(posedge clk) core_out_of_reset <= rst_n;
  always @(posedge cfg_clk) cfg_out_of_reset <= cfg_rst_n;

  always @(clk) begin
    #(SETTLE_NS);
    for (int index = 0; index < CONTROLS; index++) begin
      if (!in_core_domain(index))
        continue;
      checks++;
      if (index < GATED_BY_RST && !rst_n && control[index] !== 1'b0)
        finding($sformatf("in_reset %s", NAMES[index]));
      if (core_out_of_reset && rst_n && $isunknown(control[index]))
        finding($sformatf("unknown %s", NAMES[index]));
    end
    if (flow_out_tvalid === 1'b1 && $isunknown({flow_out_tdata, flow_out_tuser}))
      finding("unknown_data flow_out_tdata");
    if (bayer_tvalid === 1'b1 && $isunknown({bayer_tdata, bayer_tuser}))
      finding("unknown_data bayer_tdata");
  end

  always @(cfg_clk) begin
    #(SETTLE_NS);
    checks++;
    if (!cfg_rst_n && cfg_ack !== 1'b0)
      finding("in_reset cfg_ack");
    if (cfg_out_of_reset && cfg_rst_n && $isunknown(cfg_ack))
      finding("unknown cfg_ack");
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
      finding("unknown_data cfg_rdata");
  end

  // REGISTER ACCESS
  int acks = 0;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    int waited;

    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 40);
    if (cfg_ack === 1'b1)
      acks++;
    else
      finding($sformatf("no_ack address_%02h", address));
    cfg_req <= 1'b0;
  endtask

  localparam logic [7:0] ADDRESSES [11] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h30, 8'h34};

  // SEQUENCE
  int busy_readies;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from time zero, then released apart from any edge.
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Idle: every register read back once the configuration has loaded.
    repeat (30) @(posedge cfg_clk);
    foreach (ADDRESSES[index])
      cfg_access(1'b0, ADDRESSES[index], 32'd0);

    // RUN set, so that the core waits for its first packets with some tready high.
    cfg_access(1'b1, 8'h00, 32'h0000_003F);
    busy_readies = 0;
    for (int cycle = 0; cycle < 40 * 6 && busy_readies == 0; cycle++) begin
      @(negedge clk);
      if (pyr_tready === 1'b1 || flow_in_tready === 1'b1)
        busy_readies++;
    end
    if (busy_readies == 0)
      finding("setup no_tready_while_running");

    // The core reset alone, with readies high as it asserts.
    @(negedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The register side reset alone, with an access held through it.
    repeat (10) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    repeat (5) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_req = 1'b0;

    repeat (RUN_CFG_CYCLES) @(posedge cfg_clk);
    foreach (ADDRESSES[index])
      cfg_access(1'b0, ADDRESSES[index], 32'd0);
    repeat (4) @(posedge cfg_clk);

    // VERDICT
    if (checks == 0)
      finding("setup nothing_checked");
    if (acks != 2 * $size(ADDRESSES) + 1)
      finding($sformatf("setup %0d_accesses_acknowledged", acks));
    foreach (seen[key])
      $display("FAIL %s: %0d times from %0t", key, seen[key], first[key]);
    if (seen.size() != 0) begin
      $error("four_state: FAIL, %0d findings in %0d checks", seen.size(), checks);
      $finish;
    end
    $display("four_state: PASS, %0d checks of %0d control outputs, %0d register reads with known data", checks,
             CONTROLS, acks - 1);
    $finish;
  end

endmodule
