module flameback_hdr(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire logic_clk;
  wire [3:0] q;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  TAPCELL_ASAP7_75t_R tap_2 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL u_clock_buffer (.A(gated_clk),
    .Y(buffered_clk));
  INVx1_ASAP7_75t_SL u_clock_inverter (.A(buffered_clk),
    .Y(inverted_clk));
  NAND2x1_ASAP7_75t_SL u_clock_logic (.A(gated_clk),
    .B(enable),
    .Y(logic_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(inverted_clk),
    .D(d[0]),
    .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL \q_reg[1]  (.CLK(clk),
    .D(d[1]),
    .QN(q[1]));
  SDFHx1_ASAP7_75t_L \q_reg[2]  (.CLK(logic_clk),
    .D(d[2]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \q_reg[3]  (.CLK(logic_clk),
    .D(d[3]),
    .QN(q[3]));
endmodule
