// Configuration and status crossing between the register clock and the core clock.
module fb_cfg_cdc #(
  parameter int CONFIG_W = 143
) (
  // CORE SIDE
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load_request,    // level, held until load_done
  output logic                load_done,
  output logic [CONFIG_W-1:0] shadow,
  input  logic                busy,
  input  logic [15:0]         frames,
  input  logic [15:0]         error_events,

  // CONFIGURATION SIDE
  input  logic                cfg_clk,
  input  logic                cfg_rst,
  input  logic [CONFIG_W-1:0] config_in,
  output logic                status_load,
  output logic                status_busy,
  output logic [15:0]         status_frames,
  output logic [15:0]         status_errors
);

  // ==== CONFIGURATION LOAD, CORE SIDE ====

  logic                load_req;
  logic                load_ack;
  logic                load_ack_sync;
  logic [1:0]          load_blank;      // acknowledge samples older than the request
  logic                load_accept;
  logic                copy_enable;     // gate enable, open in reset
  logic                copying;
  logic                shadow_clk;
  logic [CONFIG_W-1:0] hold;

  // The acknowledge reads as high until it has been sampled after a reset, so
  // an acknowledge left over from before the reset never completes a new load.
  fb_sync #(.RESET_VALUE(1'b1)) u_sync_load_ack (
    .clk (clk),
    .rst (rst),
    .d   (load_ack),
    .q   (load_ack_sync)
  );

  // After a reset of this side alone, an answer to the request from before the
  // reset can still arrive just as a new request rises. The first three
  // acknowledge samples after a request rises are older than any reply to it,
  // so a high among them withdraws the request until the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_req   <= 1'b0;
      load_blank <= '0;
    end else if (!load_req) begin
      if (load_request && !load_ack_sync) begin
        load_req   <= 1'b1;
        load_blank <= 2'd3;
      end
    end else begin
      if (load_blank != '0) begin
        load_blank <= load_blank - 1'b1;
      end
      if (load_ack_sync) begin
        load_req <= 1'b0;
      end
    end
  end

  assign load_accept = load_req && load_ack_sync && load_blank == '0;

  // SHADOW COPY
  // The hold register is stable while the acknowledge is high, and the
  // acknowledge stays high until the configuration side sees the request low.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_enable <= 1'b1;
      copying     <= 1'b0;
      load_done   <= 1'b0;
    end else begin
      copy_enable <= load_accept;
      copying     <= load_accept;
      load_done   <= copying;
    end
  end

  fb_clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow <= '0;
    end else if (copying) begin
      shadow <= hold;
    end
  end

  // ==== CONFIGURATION LOAD, CONFIGURATION SIDE ====

  logic load_req_sync;
  logic load_capture;
  logic capturing;
  logic hold_enable;          // gate enable, open in reset
  logic hold_clk;

  fb_sync #(.RESET_VALUE(1'b0)) u_sync_load_req (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (load_req),
    .q   (load_req_sync)
  );

  // Every request seen while the acknowledge is low is answered. After a reset
  // of this side alone, a request that was already answered can be answered
  // again, which the core ignores because it has stopped requesting.
  assign load_capture = load_req_sync && !load_ack && !capturing;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      capturing <= 1'b0;
      load_ack  <= 1'b0;
    end else begin
      capturing <= load_capture;
      if (capturing) begin
        load_ack <= 1'b1;
      end else if (!load_req_sync) begin
        load_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    hold_enable <= cfg_rst || load_capture;
  end

  fb_clock_gate u_cg_hold (
    .clk         (cfg_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The hold register has no reset and changes only with a rising acknowledge,
  // so a reset of this side cannot change it while the core copies it. It is
  // filled at the edge that raises the acknowledge, so a write landing at that
  // edge belongs to the next load.
  always_ff @(posedge hold_clk) begin
    if (capturing && !cfg_rst) begin
      hold <= config_in;
    end
  end

  // ==== STATUS, CORE SIDE ====

  typedef enum logic [1:0] {
    RELEASING,
    READY,
    REQUESTING
  } status_state_t;

  status_state_t status_state;
  logic        status_req;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_hold_enable;  // gate enable, open in reset
  logic        status_hold_clk;
  logic        status_busy_hold;
  logic [15:0] status_frames_hold;
  logic [15:0] status_errors_hold;
  logic [15:0] errors_pending;      // events not yet in a snapshot
  logic        loaded;
  logic        status_allowed;

  fb_sync #(.RESET_VALUE(1'b1)) u_sync_status_ack (
    .clk (clk),
    .rst (rst),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // After a reset of this side alone, the configuration side can still answer
  // the status request from before the reset and read the hold registers. So
  // status transfers wait until a load has been acknowledged and its
  // acknowledge has fallen, which is later than any such answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded         <= 1'b0;
      status_allowed <= 1'b0;
    end else begin
      if (load_accept) begin
        loaded <= 1'b1;
      end
      if (loaded && !load_ack_sync) begin
        status_allowed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_state <= RELEASING;
      status_req   <= 1'b0;
    end else begin
      case (status_state)
        READY: begin
          status_req   <= 1'b1;
          status_state <= REQUESTING;
        end
        REQUESTING: begin
          if (status_ack_sync) begin
            status_req   <= 1'b0;
            status_state <= RELEASING;
          end
        end
        default: begin
          if (status_allowed && !status_ack_sync) begin
            status_state <= READY;
          end
        end
      endcase
    end
  end

  // STATUS SNAPSHOT
  // The snapshot takes over the pending events as the request rises and keeps
  // them until the acknowledge has come and gone. An event after the snapshot
  // stays pending for the next transfer, even if its bit is already on the way.
  always_ff @(posedge clk) begin
    if (rst) begin
      errors_pending <= '0;
    end else if (status_state == READY) begin
      errors_pending <= '0;
    end else begin
      errors_pending <= errors_pending | error_events;
    end
  end

  always_ff @(posedge clk) begin
    status_hold_enable <= rst || (status_state == RELEASING && status_allowed && !status_ack_sync);
  end

  fb_clock_gate u_cg_status_hold (
    .clk         (clk),
    .enable      (status_hold_enable),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    if (status_state == READY) begin
      status_busy_hold   <= busy;
      status_frames_hold <= frames;
      status_errors_hold <= errors_pending | error_events;
    end
  end

  // ==== STATUS, CONFIGURATION SIDE ====

  logic status_req_sync;

  fb_sync #(.RESET_VALUE(1'b0)) u_sync_status_req (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // A transfer answered again after a reset of this side sets the same error
  // bits once more.
  assign status_load = status_req_sync && !status_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // The hold registers are stable while the request is high.
  assign status_busy   = status_busy_hold;
  assign status_frames = status_frames_hold;
  assign status_errors = status_errors_hold;

endmodule
