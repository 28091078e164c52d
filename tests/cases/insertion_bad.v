module flameback_hdr(clk, cfg_clk, d, q);
  input clk;
  input cfg_clk;
  input [3:0] d;
  output [3:0] q;
  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  wire clock_13;
  wire clock_14;
  wire clock_15;
  wire clock_16;
  wire clock_17;
  wire clock_18;
  wire clock_19;
  wire clock_20;
  wire clock_21;
  wire clock_22;
  wire clock_23;
  wire clock_24;
  wire clock_25;
  wire clock_26;
  wire clock_27;
  wire clock_28;
  wire gated_clock;
  wire inverted_clock;
  wire [3:0] q;

  assign clock_0 = clk;
  BUFx2_ASAP7_75t_R u_clock_buffer_0 (.A(clock_0),
    .Y(clock_1));
  BUFx2_ASAP7_75t_R u_clock_buffer_1 (.A(clock_1),
    .Y(clock_2));
  BUFx2_ASAP7_75t_R u_clock_buffer_2 (.A(clock_2),
    .Y(clock_3));
  BUFx2_ASAP7_75t_R u_clock_buffer_3 (.A(clock_3),
    .Y(clock_4));
  BUFx2_ASAP7_75t_R u_clock_buffer_4 (.A(clock_4),
    .Y(clock_5));
  BUFx2_ASAP7_75t_R u_clock_buffer_5 (.A(clock_5),
    .Y(clock_6));
  BUFx2_ASAP7_75t_R u_clock_buffer_6 (.A(clock_6),
    .Y(clock_7));
  BUFx2_ASAP7_75t_R u_clock_buffer_7 (.A(clock_7),
    .Y(clock_8));
  BUFx2_ASAP7_75t_R u_clock_buffer_8 (.A(clock_8),
    .Y(clock_9));
  BUFx2_ASAP7_75t_R u_clock_buffer_9 (.A(clock_9),
    .Y(clock_10));
  BUFx2_ASAP7_75t_R u_clock_buffer_10 (.A(clock_10),
    .Y(clock_11));
  BUFx2_ASAP7_75t_R u_clock_buffer_11 (.A(clock_11),
    .Y(clock_12));
  BUFx2_ASAP7_75t_R u_clock_buffer_12 (.A(clock_12),
    .Y(clock_13));
  BUFx2_ASAP7_75t_R u_clock_buffer_13 (.A(clock_13),
    .Y(clock_14));
  BUFx2_ASAP7_75t_R u_clock_buffer_14 (.A(clock_14),
    .Y(clock_15));
  BUFx2_ASAP7_75t_R u_clock_buffer_15 (.A(clock_15),
    .Y(clock_16));
  BUFx2_ASAP7_75t_R u_clock_buffer_16 (.A(clock_16),
    .Y(clock_17));
  BUFx2_ASAP7_75t_R u_clock_buffer_17 (.A(clock_17),
    .Y(clock_18));
  BUFx2_ASAP7_75t_R u_clock_buffer_18 (.A(clock_18),
    .Y(clock_19));
  BUFx2_ASAP7_75t_R u_clock_buffer_19 (.A(clock_19),
    .Y(clock_20));
  BUFx2_ASAP7_75t_R u_clock_buffer_20 (.A(clock_20),
    .Y(clock_21));
  BUFx2_ASAP7_75t_R u_clock_buffer_21 (.A(clock_21),
    .Y(clock_22));
  BUFx2_ASAP7_75t_R u_clock_buffer_22 (.A(clock_22),
    .Y(clock_23));
  BUFx2_ASAP7_75t_R u_clock_buffer_23 (.A(clock_23),
    .Y(clock_24));
  BUFx2_ASAP7_75t_R u_clock_buffer_24 (.A(clock_24),
    .Y(clock_25));
  BUFx2_ASAP7_75t_R u_clock_buffer_25 (.A(clock_25),
    .Y(clock_26));
  BUFx2_ASAP7_75t_R u_clock_buffer_26 (.A(clock_26),
    .Y(clock_27));
  BUFx2_ASAP7_75t_R u_clock_buffer_27 (.A(clock_27),
    .Y(clock_28));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clock_28),
    .ENA(d[0]),
    .SE(1'b0),
    .GCLK(gated_clock));
  INVx1_ASAP7_75t_R u_clock_inverter (.A(clock_12),
    .Y(inverted_clock));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gated_clock),
    .D(d[0]),
    .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(clock_28),
    .D(d[1]),
    .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg[2]  (.CLK(inverted_clock),
    .D(d[2]),
    .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \q_reg[3]  (.CLK(cfg_clk),
    .D(d[3]),
    .QN(q[3]));
endmodule
