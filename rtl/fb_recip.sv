// Pipelined reciprocal of the gradient denominator, one result per clock.
module fb_recip (
  input  logic        clk,           // pipeline step clock
  input  logic [19:0] denominator,   // 1 or more
  output logic [4:0]  bit_length,    // 18 clocks after the input
  output logic [15:0] mantissa
);

  // The mantissa floor((2^(E+15) - 1) / D) is found by restoring division of
  // the normalized dividend 2^35 - 2^(20-E) by D shifted left to bit 19.
  // Dividend bits and the first partial remainder are registered ahead of
  // their stage, so that each stage holds one subtract and its select.

  // BIT LENGTH
  logic [4:0]  length_found;
  logic [4:0]  measured_length;
  logic [19:0] measured;

  always_comb begin
    length_found = 5'd0;
    for (int b = 0; b < 20; b++) begin
      if (denominator[b]) length_found = 5'(b + 1);
    end
  end

  always_ff @(posedge clk) begin
    measured_length <= length_found;
    measured        <= denominator;
  end

  // NORMALIZE
  logic [19:0] shifted;
  logic [19:0] first_partial;

  assign shifted = measured << (5'd20 - measured_length);

  always_comb begin
    case (measured_length)
      5'd1:    first_partial = 20'h7fff8;
      5'd2:    first_partial = 20'h7fffc;
      5'd3:    first_partial = 20'h7fffe;
      default: first_partial = 20'h7ffff;
    endcase
  end

  logic [4:0]  exponent [0:16];
  logic [18:0] divisor [0:15];       // bit 19 is always 1
  logic [19:0] remainder [0:15];
  logic        dividend_bit [0:15];
  logic [15:0] quotient [1:16];      // stage m holds bits 15 down to 16 - m

  // DIVIDE
  logic [20:0] trial [0:15];
  logic [20:0] difference [0:15];
  logic        take [0:15];

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      trial[m]      = {remainder[m], dividend_bit[m]};
      difference[m] = trial[m] - {2'b01, divisor[m]};
      take[m]       = !difference[m][20];
    end
  end

  always_ff @(posedge clk) begin
    exponent[0]     <= measured_length;
    divisor[0]      <= shifted[18:0];
    remainder[0]    <= first_partial;
    dividend_bit[0] <= measured_length >= 5'd5;
    for (int m = 0; m < 16; m++) begin
      exponent[m + 1] <= exponent[m];
      if (m < 15) begin
        divisor[m + 1]      <= divisor[m];
        remainder[m + 1]    <= take[m] ? difference[m][19:0] : trial[m][19:0];
        dividend_bit[m + 1] <= ({1'b0, exponent[m]} + 6'(14 - m)) >= 6'd20;
      end
      quotient[m + 1][15 - m] <= take[m];
      for (int b = 16 - m; b < 16; b++) begin
        quotient[m + 1][b] <= quotient[m][b];
      end
    end
  end

  assign bit_length = exponent[16];
  assign mantissa   = quotient[16];

endmodule
