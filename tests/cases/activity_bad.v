module flameback_hdr (clk, ready, count);
  input clk;
  output ready;
  output [1:0] count;
  BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y(ready));
  DFFHQNx1_ASAP7_75t_R u_count0 (.CLK(clk), .D(ready), .QN(count[0]));
  DFFHQNx1_ASAP7_75t_R u_count1 (.CLK(clk), .D(count[0]), .QN(count[1]));
endmodule
