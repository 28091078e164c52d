// 256-word single-port SRAM on the kit macro fakeram_256x64.
module fb_sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [59:0]  wdata,
  output logic [59:0]  rdata
);

  logic [63:0] write_word;
  logic [63:0] read_word;
  logic [3:0]  unused_read;

  assign write_word = {{4{1'b0}}, wdata};

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  assign {unused_read, rdata} = read_word;

endmodule
