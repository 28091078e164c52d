// Two-entry stream buffer that registers both handshake directions.
module fb_axis_skid #(
  parameter int WIDTH = 8,
  parameter bit TO_PORT = 1'b0    // m side leaves the block
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             wanted,      // registered: a unit expects beats

  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,

  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       ready_q;
  logic       valid_q;
  logic       s_beat;
  logic       m_beat;
  logic       enable_q;
  logic       gated_clk;

  assign s_beat = s_valid && ready_q;
  assign m_beat = valid_q && m_ready;

  always_comb begin
    count_next = count;
    if (s_beat && !m_beat) begin
      count_next = count + 1'b1;
    end else if (m_beat && !s_beat) begin
      count_next = count - 1'b1;
    end
  end

  // CLOCK GATE
  // The buffer is clocked while a unit wants beats or while it still holds
  // one. Ready is taken low in the cycle before the gate closes.
  always_ff @(posedge clk) begin
    enable_q <= rst || wanted || count_next != 2'd0;
  end

  fb_clock_gate u_cg (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HANDSHAKES
  // Ready promises room for one beat whatever the other side does, so both
  // directions come from registers at full rate with one entry in use.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count   <= '0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= wanted && count_next != 2'd2;
      valid_q <= count_next != 2'd0;
    end
  end

  assign s_ready = ready_q;
  assign m_valid = valid_q;

  // DATA
  if (TO_PORT) begin : gen_head_register
    // The head of the queue is a register that drives the port directly.
    // The late port tready reaches only its load enable, where the capture
    // clock is on its side.
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] spare;
    logic             head_free;

    assign head_free = !valid_q || m_ready;

    always_ff @(posedge gated_clk) begin
      if (head_free) begin
        head <= (count == 2'd2) ? spare : s_data;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (count != 2'd2) begin
        spare <= s_data;
      end
    end

    assign m_data = head;
  end else begin : gen_entries
    // Each entry follows the input while it is the free one and ready is
    // high, so neither valid reaches the wide registers.
    logic [1:0][WIDTH-1:0] entry;
    logic                  write_pointer;
    logic                  read_pointer;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        if (s_beat) write_pointer <= !write_pointer;
        if (m_beat) read_pointer  <= !read_pointer;
      end
    end

    for (genvar index = 0; index < 2; index++) begin : gen_entry
      always_ff @(posedge gated_clk) begin
        if (ready_q && write_pointer == 1'(index)) begin
          entry[index] <= s_data;
        end
      end
    end

    assign m_data = entry[read_pointer];
  end

endmodule
