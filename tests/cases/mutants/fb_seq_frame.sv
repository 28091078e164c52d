// Sequencer with the frame clock gate that the top places beside it.
module fb_seq_frame (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                frame_enable,
  output logic                load_request,
  input  logic                load_done,
  input  logic                run,
  input  logic [1:0]          levels,
  input  logic                merge,
  input  logic [2:0]          seed_mode,
  input  logic [19:0]         slot_period,
  input  logic [23:0]         iterations,
  input  logic [2:0][10:0]    level_width,
  input  logic [2:0][10:0]    level_height,
  output logic                busy,
  output logic [15:0]         frames,
  input  logic [15:0]         errors,
  output logic [15:0]         error_events,
  output logic [9:0]          tile_slot,
  output logic [9:0]          tile_next_slot,
  output logic                tile_upsample,
  output logic                tile_field,
  output logic [9:0]          seed_next_index,
  output logic                seed_next_kind,
  output logic [7:0]          tile_iterations,
  output logic                norm_grad_start,
  input  logic                norm_grad_done,
  output logic                seed_start,
  input  logic                seed_done,
  output logic                relax_start,
  input  logic                relax_done,
  output logic [9:0]          prev_slot,
  output logic [6:0]          prev_c0x,
  output logic [6:0]          prev_c1x,
  output logic [5:0]          prev_c0y,
  output logic [5:0]          prev_c1y,
  output logic                prev_field,
  output logic [9:0]          merge_next_index,
  output logic                merge_next_kind,
  output logic [9:0]          mosaic_next_index,
  output logic                mosaic_next_any,
  output logic                mosaic_next_known,
  output logic                flow_out_start,
  input  logic                flow_out_done,
  output logic                merge_start,
  input  logic                warp_merge_done,
  input  logic                infill_done,
  input  logic                outputs_empty,
  output logic                flow_in_to_merge,
  output logic                pyr_wanted,
  output logic                mos_wanted,
  output logic                flow_in_wanted,
  output logic                flow_out_wanted,
  output logic                bayer_wanted
);

  logic frame_clk;

  fb_clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  fb_seq u_seq (.*);

endmodule
