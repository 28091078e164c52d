// Register port and register file on the configuration clock.
module fb_regs (
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             scan_en,

  // REGISTER PORT
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  // CONFIGURATION
  output logic             run,
  output logic [1:0]       levels,
  output logic             merge,
  output logic [2:0]       seed_mode,
  output logic [19:0]      slot_period,
  output logic [23:0]      iterations,
  output logic [11:0]      ratio,
  output logic [15:0]      alpha,
  output logic [3:0]       merge_shift,
  output logic [2:0][10:0] level_width,   // bits 1:0 always zero
  output logic [2:0][10:0] level_height,

  // STATUS
  input  logic             status_load,
  input  logic             status_busy,
  input  logic [15:0]      status_frames,
  input  logic [15:0]      status_errors
);

  localparam logic [5:0] ADDR_CTRL        = 6'h00;
  localparam logic [5:0] ADDR_SLOT_PERIOD = 6'h01;
  localparam logic [5:0] ADDR_ITERATIONS  = 6'h02;
  localparam logic [5:0] ADDR_RATIO       = 6'h03;
  localparam logic [5:0] ADDR_ALPHA       = 6'h04;
  localparam logic [5:0] ADDR_MERGE_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_LEVEL0_SIZE = 6'h06;
  localparam logic [5:0] ADDR_LEVEL1_SIZE = 6'h07;
  localparam logic [5:0] ADDR_LEVEL2_SIZE = 6'h08;
  localparam logic [5:0] ADDR_STATUS      = 6'h0C;
  localparam logic [5:0] ADDR_ERROR       = 6'h0D;

  logic [5:0]  word;
  logic        access;
  logic        write;
  logic        ack_q;
  logic [31:0] read_value;
  logic [6:0]  unused_bits;       // byte offset and undefined data bits
  logic        busy_q;
  logic [15:0] frames_q;
  logic [15:0] error_q;
  logic [2:0][31:0] size_word;

  assign word        = cfg_addr[7:2];
  assign unused_bits = {cfg_addr[1:0], cfg_wdata[31:27]};
  assign access      = cfg_req && !ack_q;
  assign write       = access && cfg_write;

  // ACCESS HANDSHAKE
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_CTRL:        read_value[6:0]  = {seed_mode, merge, levels, run};
      ADDR_SLOT_PERIOD: read_value[19:0] = slot_period;
      ADDR_ITERATIONS:  read_value[23:0] = iterations;
      ADDR_RATIO:       read_value[11:0] = ratio;
      ADDR_ALPHA:       read_value[15:0] = alpha;
      ADDR_MERGE_SHIFT: read_value[3:0]  = merge_shift;
      ADDR_LEVEL0_SIZE: read_value       = size_word[0];
      ADDR_LEVEL1_SIZE: read_value       = size_word[1];
      ADDR_LEVEL2_SIZE: read_value       = size_word[2];
      ADDR_STATUS:      read_value       = {frames_q, 15'd0, busy_q};
      ADDR_ERROR:       read_value[15:0] = error_q;
      default:          read_value       = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (access) begin
      cfg_rdata <= cfg_write ? 32'd0 : read_value;
    end
  end

  assign cfg_ack = ack_q;

  // CONFIGURATION REGISTERS
  // A write lands one cycle after the access, from a copy of the write data,
  // so that each register word sits behind a clock gate whose enable comes
  // from a register. A read can follow at the earliest one cycle later still.
  logic [26:0] write_data;
  logic        write_landing;
  logic [8:0]  word_enable;       // gate enables, open in reset
  logic [8:0]  word_clk;

  always_ff @(posedge cfg_clk) begin
    if (write) begin
      write_data <= cfg_wdata[26:0];
    end
  end

  // The gates stay open for one cycle after reset, when nothing may land.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_landing <= 1'b0;
    end else begin
      write_landing <= write;
    end
  end

  for (genvar index = 0; index < 9; index++) begin : gen_word_gate
    always_ff @(posedge cfg_clk) begin
      word_enable[index] <= cfg_rst || (write && word == 6'(index));
    end

    fb_clock_gate u_cg_word (
      .clk         (cfg_clk),
      .enable      (word_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[index])
    );
  end

  always_ff @(posedge word_clk[ADDR_CTRL[3:0]]) begin
    if (cfg_rst) begin
      {seed_mode, merge, levels, run} <= 7'h3E;
    end else if (write_landing) begin
      {seed_mode, merge, levels, run} <= write_data[6:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_SLOT_PERIOD[3:0]]) begin
    if (cfg_rst) begin
      slot_period <= 20'd36052;
    end else if (write_landing) begin
      slot_period <= write_data[19:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_ITERATIONS[3:0]]) begin
    if (cfg_rst) begin
      iterations <= 24'h3F3F3F;
    end else if (write_landing) begin
      iterations <= write_data[23:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_RATIO[3:0]]) begin
    if (cfg_rst) begin
      ratio <= 12'd256;
    end else if (write_landing) begin
      ratio <= write_data[11:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_ALPHA[3:0]]) begin
    if (cfg_rst) begin
      alpha <= 16'd256;
    end else if (write_landing) begin
      alpha <= write_data[15:0];
    end
  end

  always_ff @(posedge word_clk[ADDR_MERGE_SHIFT[3:0]]) begin
    if (cfg_rst) begin
      merge_shift <= 4'd3;
    end else if (write_landing) begin
      merge_shift <= write_data[3:0];
    end
  end

  localparam logic [8:0]  WIDTH_RESET [3]  = '{9'd240, 9'd120, 9'd60};
  localparam logic [10:0] HEIGHT_RESET [3] = '{11'd540, 11'd270, 11'd135};

  for (genvar level = 0; level < 3; level++) begin : gen_size_word
    logic [8:0]  width_q;        // width in units of 4 pixels
    logic [10:0] height_q;

    always_ff @(posedge word_clk[ADDR_LEVEL0_SIZE[3:0] + level]) begin
      if (cfg_rst) begin
        width_q  <= WIDTH_RESET[level];
        height_q <= HEIGHT_RESET[level];
      end else if (write_landing) begin
        width_q  <= write_data[10:2];
        height_q <= write_data[26:16];
      end
    end

    assign size_word[level]    = {5'd0, height_q, 5'd0, width_q, 2'd0};
    assign level_width[level]  = {width_q, 2'd0};
    assign level_height[level] = height_q;
  end

  // STATUS AND ERROR
  // An error event in the same cycle as its clear wins, so the bit stays set.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      busy_q   <= 1'b0;
      frames_q <= '0;
    end else if (status_load) begin
      busy_q   <= status_busy;
      frames_q <= status_frames;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~((write && word == ADDR_ERROR) ? cfg_wdata[15:0] : 16'd0))
               | (status_load ? status_errors : 16'd0);
    end
  end

endmodule
