// Top with the block's ports whose control outputs break the reset rules in known ways.
module flameback_hdr #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [127:0] pyr_tdata,
  input  logic         pyr_tvalid,
  output logic         pyr_tready,
  input  logic         pyr_tlast,
  input  logic [9:0]   pyr_tuser,
  input  logic [127:0] mos_tdata,
  input  logic         mos_tvalid,
  output logic         mos_tready,
  input  logic         mos_tlast,
  input  logic [9:0]   mos_tuser,
  input  logic [63:0]  flow_in_tdata,
  input  logic         flow_in_tvalid,
  output logic         flow_in_tready,
  input  logic         flow_in_tlast,
  input  logic [9:0]   flow_in_tuser,
  input  logic         flow_in_tdest,
  output logic [63:0]  flow_out_tdata,
  output logic         flow_out_tvalid,
  input  logic         flow_out_tready,
  output logic         flow_out_tlast,
  output logic [9:0]   flow_out_tuser,
  output logic [127:0] bayer_tdata,
  output logic         bayer_tvalid,
  input  logic         bayer_tready,
  output logic         bayer_tlast,
  output logic [9:0]   bayer_tuser,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready_q;                // never reset, so unknown
  logic valid_q;
  logic ack_q;

  always_ff @(posedge clk)
    ready_q <= ready_q;

  // Reset to 1 and not held low by rst_n
  always_ff @(posedge clk)
    valid_q <= !rst_n || !flow_out_tready;

  // Answers a request held through its own reset
  always_ff @(posedge cfg_clk)
    ack_q <= cfg_req && !ack_q;

  assign pyr_tready      = ready_q;
  assign mos_tready      = 1'b0;
  assign flow_in_tready  = 1'b0;
  assign flow_out_tdata  = '0;
  assign flow_out_tvalid = valid_q;
  assign flow_out_tlast  = 1'b0;
  assign flow_out_tuser  = '0;
  assign bayer_tdata     = '0;
  assign bayer_tvalid    = 1'b0;
  assign bayer_tlast     = 1'bz;
  assign bayer_tuser     = '0;
  assign cfg_ack         = ack_q;
  assign cfg_rdata       = 'x;
  assign scan_out        = '0;

endmodule
