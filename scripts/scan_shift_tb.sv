`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int SHOWN = 4;                 // mismatches printed for each chain

  // CLOCKS
  // The tester drives both clocks from the same edge in shift.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // PORTS
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         pyr_tready;
  wire         mos_tready;
  wire         flow_in_tready;
  wire  [63:0] flow_out_tdata;
  wire         flow_out_tvalid;
  wire         flow_out_tlast;
  wire  [9:0]  flow_out_tuser;
  wire  [127:0] bayer_tdata;
  wire         bayer_tvalid;
  wire         bayer_tlast;
  wire  [9:0]  bayer_tuser;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  flameback_hdr dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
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
    .flow_out_tready (1'b0),
    .flow_out_tlast  (flow_out_tlast),
    .flow_out_tuser  (flow_out_tuser),
    .bayer_tdata     (bayer_tdata),
    .bayer_tvalid    (bayer_tvalid),
    .bayer_tready    (1'b0),
    .bayer_tlast     (bayer_tlast),
    .bayer_tuser     (bayer_tuser),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERN
  // A 32-bit xorshift for each chain, seeded apart, so that no two chains carry the same bits.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;

    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // A bit driven before rising edge n leaves the chain of L flops after edge n + L - 1, and is
  // read before edge n + L, inverted when L is odd.
  int longest;
  int cycles;
  logic [31:0] state [CHAIN_COUNT];
  logic history [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int total_compared;
  int total_mismatches;
  logic expected;

  initial begin
    if (CHAIN_COUNT != 16)
      $fatal(1, "scan_shift: the chain table lists %0d chains, the block has 16", CHAIN_COUNT);
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < 1)
        $fatal(1, "scan_shift: chain %0d has no flop", chain);
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = 2 * longest + 64;
    $display("scan_shift: %0d chains of up to %0d flops, %0d shift cycles at %0.1f ns", CHAIN_COUNT, longest, cycles,
             PERIOD_NS);

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (n >= CHAIN_LENGTH[chain]) begin
          expected = history[chain][n - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < SHOWN)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        history[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    total_compared = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %4d mismatches", chain, CHAIN_LENGTH[chain], compared[chain],
               mismatches[chain]);
      total_compared += compared[chain];
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches != 0 || total_compared == 0) begin
      $error("scan_shift: FAIL, %0d of %0d bits differ", total_mismatches, total_compared);
      $finish;
    end
    $display("scan_shift: PASS, %0d chains, %0d bits compared", CHAIN_COUNT, total_compared);
    $finish;
  end

endmodule
