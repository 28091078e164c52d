// 256-word single-port SRAM on the kit macro fakeram_256x128.
module fb_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [111:0] wdata,
  output logic [111:0] rdata
);

  logic [127:0] write_word;
  logic [127:0] read_word;
  logic [15:0]  unused_read;

  assign write_word = {{16{1'b0}}, wdata};

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  assign {unused_read, rdata} = read_word;

endmodule
