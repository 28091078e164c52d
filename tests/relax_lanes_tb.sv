// Relaxation at another lane count against the four-lane band sweep, from the same memories.
module relax_lanes_tb;

  parameter int LANES = 6;

  localparam int RUNS = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ENGINES
  // Each engine has its own copy of the four flow banks and the two gradient memories.
  logic              start;
  logic [7:0]        iterations;
  logic              field;
  logic [1:0]        done;
  logic [1:0][1:0]   g_ce;
  logic [1:0][1:0][7:0]   g_addr;
  logic [1:0][1:0][255:0] g_rdata;
  logic [1:0][3:0]        f_ce;
  logic [1:0][3:0]        f_we;
  logic [1:0][3:0][7:0]   f_addr;
  logic [1:0][3:0][111:0] f_wdata;
  logic [1:0][3:0][111:0] f_rdata;

  fb_relax #(
    .LANES (4)
  ) u_reference (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .iterations (iterations),
    .field      (field),
    .done       (done[0]),
    .g_ce       (g_ce[0]),
    .g_addr     (g_addr[0]),
    .g_rdata    (g_rdata[0]),
    .f_ce       (f_ce[0]),
    .f_we       (f_we[0]),
    .f_addr     (f_addr[0]),
    .f_wdata    (f_wdata[0]),
    .f_rdata    (f_rdata[0])
  );

  fb_relax #(
    .LANES (LANES)
  ) u_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .iterations (iterations),
    .field      (field),
    .done       (done[1]),
    .g_ce       (g_ce[1]),
    .g_addr     (g_addr[1]),
    .g_rdata    (g_rdata[1]),
    .f_ce       (f_ce[1]),
    .f_we       (f_we[1]),
    .f_addr     (f_addr[1]),
    .f_wdata    (f_wdata[1]),
    .f_rdata    (f_rdata[1])
  );

  // MEMORIES
  // Read data is unknown after a cycle without an access, as on the macros.
  logic [111:0] flow_bank [2][4][256];
  logic [255:0] grad_bank [2][2][256];
  int           conflicts;

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (f_ce[e][b]) begin
          if (f_we[e][b])
            flow_bank[e][b][f_addr[e][b]] <= f_wdata[e][b];
          f_rdata[e][b] <= flow_bank[e][b][f_addr[e][b]];
        end else begin
          f_rdata[e][b] <= 'x;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (g_ce[e][p])
          g_rdata[e][p] <= grad_bank[e][p][g_addr[e][p]];
        else
          g_rdata[e][p] <= 'x;
      end
    end
  end

  // LANE LATENCY
  // For every word written, cycles from the newest read of a word that its update uses to its
  // write, both taken on the ports.
  int read_time [2][16][32];
  int now;
  int worst_latency [2];

  always @(posedge clk) begin
    now++;
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (f_ce[e][b] && !f_we[e][b])
          read_time[e][2 * f_addr[e][b][7:5] + b % 2][f_addr[e][b][4:0]] = now;
      end
      for (int b = 0; b < 4; b++) begin
        if (f_ce[e][b] && f_we[e][b]) begin
          int band;
          int row;
          int newest;
          band   = 2 * f_addr[e][b][7:5] + b % 2;
          row    = f_addr[e][b][4:0];
          newest = read_time[e][band][row];
          if (row > 0 && read_time[e][band][row - 1] > newest)
            newest = read_time[e][band][row - 1];
          if (row < 31 && read_time[e][band][row + 1] > newest)
            newest = read_time[e][band][row + 1];
          if (band > 0 && read_time[e][band - 1][row] > newest)
            newest = read_time[e][band - 1][row];
          if (band < 15 && read_time[e][band + 1][row] > newest)
            newest = read_time[e][band + 1][row];
          if (now - newest > worst_latency[e])
            worst_latency[e] = now - newest;
        end
      end
    end
  end

  // RUNS
  int  failures;
  int  cycles [2];
  int  run_cycles [RUNS][2];
  bit  finished [2];

  task automatic fill(input int run);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        logic [111:0] word;
        for (int p = 0; p < 4; p++) begin
          // Smooth flow with noise, and a few saturated values on the later runs.
          word[28*p +: 14]      = 14'($urandom_range(0, 16383));
          word[28*p + 14 +: 14] = 14'($urandom_range(0, 16383));
          if (run < 2) begin
            word[28*p +: 14]      = 14'(signed'(14'($urandom_range(0, 511))) - 14'sd256);
            word[28*p + 14 +: 14] = 14'(signed'(14'($urandom_range(0, 511))) - 14'sd256);
          end
        end
        flow_bank[0][b][a] = word;
        flow_bank[1][b][a] = word;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 256; a++) begin
        logic [255:0] word;
        word = '0;
        for (int q = 0; q < 4; q++) begin
          logic [4:0]  e;
          logic [15:0] m;
          e = 5'($urandom_range(1, 20));
          m = 16'($urandom_range(32768, 65535));
          word[64*q +: 51] = {e, m, 10'($urandom), 10'($urandom), 10'($urandom)};
        end
        grad_bank[0][p][a] = word;
        grad_bank[1][p][a] = word;
      end
    end
  endtask

  initial begin
    start      = 1'b0;
    iterations = 8'd0;
    field      = 1'b0;
    failures   = 0;
    conflicts  = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int run = 0; run < RUNS; run++) begin
      fill(run);
      iterations <= 8'(1 + run);
      field      <= 1'(run);
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      finished = '{0, 0};
      cycles   = '{0, 0};
      fork
        begin
          for (int n = 0; n < 40000 && !(finished[0] && finished[1]); n++) begin
            @(posedge clk);
            for (int e = 0; e < 2; e++) begin
              if (!finished[e])
                cycles[e]++;
              if (done[e])
                finished[e] = 1'b1;
            end
          end
        end
      join
      if (!(finished[0] && finished[1])) begin
        $display("BENCH FAIL run %0d: engines did not finish (%0d, %0d)", run, finished[0], finished[1]);
        failures++;
        break;
      end
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 256; a++) begin
          if (flow_bank[1][b][a] !== flow_bank[0][b][a]) begin
            if (failures < 10)
              $display("BENCH FAIL run %0d: bank %0d address %0d is %h, band sweep gives %h",
                       run, b, a, flow_bank[1][b][a], flow_bank[0][b][a]);
            failures++;
          end
        end
      end
      run_cycles[run] = cycles;
      $display("run %0d: %0d iterations, %0d cycles at 4 lanes, %0d at %0d lanes",
               run, 1 + run, cycles[0], cycles[1], LANES);
      $display("FIGURE run_%0d_cycles %0d", run, cycles[1]);
    end
    $display("iteration %0d cycles at 4 lanes, %0d at %0d lanes", (run_cycles[RUNS-1][0] - run_cycles[1][0]) / (RUNS - 2),
             (run_cycles[RUNS-1][1] - run_cycles[1][1]) / (RUNS - 2), LANES);
    $display("lane latency %0d cycles at 4 lanes, %0d at %0d lanes", worst_latency[0], worst_latency[1], LANES);
    $display("FIGURE lane_latency_cycles %0d", worst_latency[1]);
    if (worst_latency[1] > 16) begin
      $display("BENCH FAIL a lane update took %0d cycles from its newest read to its write", worst_latency[1]);
      failures++;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d words differ", failures);
    $finish;
  end

  // Both engines must keep to one access per macro and cycle, which the separate ports show
  // only as a single request; a write and a read in one cycle on one bank would be one port.
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        if (f_ce[1][b] === 1'bx)
          $display("BENCH FAIL unknown chip enable on flow bank %0d", b);
      end
    end
  end

  // With six lanes the word and gradient reads of lane 5 stay inside their queue words only at an
  // even stream position, which the equivalence proof takes as given.
  if (LANES == 6) begin : gen_even_position
    always @(posedge clk) begin
      if (!rst && (u_engine.gen_stream.u_stream.fed[0] || u_engine.gen_stream.u_stream.done_pixels[0]))
        $display("BENCH FAIL odd stream position: fed %0d, done %0d",
                 u_engine.gen_stream.u_stream.fed, u_engine.gen_stream.u_stream.done_pixels);
    end
  end

endmodule
