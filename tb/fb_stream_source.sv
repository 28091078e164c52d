module fb_stream_source #(
  parameter int    WIDTH = 128,
  parameter string NAME  = "pyr"
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  input  logic             tready,
  output logic             tlast,
  output logic [9:0]       tuser,
  output logic             tdest
);
  import fb_bench_pkg::*;

  fb_source_beat_t queue [$];
  fb_random random;
  int gap_percent;                // chance of a gap after a beat
  int gap_longest;
  int gap_left;
  longint cycle;
  longint first_accepted [int];   // cycle of each offer's first moved beat
  longint well_into [int];        // cycle of its sixteenth, or its last if shorter
  longint third_accepted [int];   // cycle of its third, the first that the port buffer cannot take early
  int beats_into_packet;

  initial begin
    random = new(1);
    gap_percent = 0;
    gap_longest = 0;
    gap_left = 0;
    cycle = 0;
    beats_into_packet = 0;
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    tdest = 1'b0;
  end

  // CONTROL
  function automatic void start(input int seed, input int percent, input int longest);
    random = new(seed);
    gap_percent = percent;
    gap_longest = longest;
  endfunction

  function automatic void push(input fb_offer offer, input int offer_number);
    fb_source_beat_t beat;

    if (offer.data.size() == 0 || offer.data.size() != offer.beats)
      bench_fail($sformatf("bench: %s packet of slot %0d has %0d beats of data for %0d", NAME, offer.index,
                           offer.data.size(), offer.beats));
    foreach (offer.data[n]) begin
      beat.data = offer.data[n];
      beat.last = (n == offer.data.size() - 1);
      beat.user = offer.index;
      beat.dest = offer.kind[0];
      beat.offer = offer_number;
      beat.first = (n == 0);
      queue.push_back(beat);
    end
  endfunction

  // After a reset of the core: keep the rest of a packet that has begun to
  // move and drop everything else. The beats kept are returned as an offer, so
  // that the bench can work out what the block makes of them.
  function automatic fb_offer restart();
    fb_offer rest;
    int keep;

    keep = 0;
    if (beats_into_packet > 0) begin
      while (keep < queue.size()) begin
        keep++;
        if (queue[keep-1].last)
          break;
      end
    end
    while (queue.size() > keep)
      void'(queue.pop_back());
    beats_into_packet = 0;
    if (keep == 0)
      return null;
    rest = new(queue[0].user, int'(queue[0].dest), keep, CONTENT_RAW, -1);
    for (int n = 0; n < keep; n++)
      rest.data.push_back(queue[n].data);
    rest.ready = 1'b1;
    return rest;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !tvalid;
  endfunction

  // DRIVER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && tready)
      bench_fail($sformatf("%s_tready high while rst_n is low (cycle %0d)", NAME, cycle));

    if (tvalid && tready) begin
      if (queue[0].first)
        first_accepted[queue[0].offer] = cycle;
      if (!well_into.exists(queue[0].offer) && (beats_into_packet == 15 || queue[0].last))
        well_into[queue[0].offer] = cycle;
      if (beats_into_packet == 2)
        third_accepted[queue[0].offer] = cycle;
      beats_into_packet = queue[0].last ? 0 : beats_into_packet + 1;
      void'(queue.pop_front());
      gap_left = (gap_percent > 0 && random.chance(gap_percent)) ? random.range(1, gap_longest) : 0;
    end else if (gap_left > 0 && rst_n) begin
      gap_left--;
    end

    // A beat once offered stays until it moves. In reset the head of the queue
    // is offered, which may be the first beat after a restart.
    if (!(tvalid && !tready) || !rst_n) begin
      if (queue.size() > 0 && (gap_left == 0 || !rst_n)) begin
        tdata <= queue[0].data[WIDTH-1:0];
        tlast <= queue[0].last;
        tuser <= queue[0].user[9:0];
        tdest <= queue[0].dest;
        tvalid <= 1'b1;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
