// Lemmas for the sequencer with in_counting reset to 1.
module lemmas (
  (* probe = "clk" *)                                 input        clk,
  (* probe = "reset" *)                               input        reset,
  (* probe = "compared" *)                            input        compared,
  (* probe = "gold.u_seq.state" *)                    input [2:0]  state,
  (* probe = "gold.u_seq.frame_enable" *)             input        frame_enable,
  (* probe = "gold.u_seq.geometry_enable" *)          input        geometry_enable,
  (* probe = "gold.u_seq.ahead" *)                    input [2:0]  ahead,
  (* probe = "gold.u_seq.mosaic_next_last" *)         input        mosaic_next_last,
  (* probe = "gold.u_seq.in_first" *)                 input        in_first,
  (* probe = "gold.u_seq.hand_on" *)                  input        hand_on,
  (* probe = "gold.u_seq.slot_begin" *)               input        slot_begin,
  (* probe = "gold.u_seq.in_counting" *)              input        in_counting,
  (* probe = "mutant.u_seq.in_counting" *)            input        mutant_in_counting,
  (* probe = "gold.u_seq.last_column[0]" *)           input [23:0] last_column,
  (* probe = "mutant.u_seq.last_column[0]" *)         input [23:0] mutant_last_column,
  (* probe = "gold.u_seq.last_row[0]" *)              input [27:0] last_row,
  (* probe = "mutant.u_seq.last_row[0]" *)            input [27:0] mutant_last_row,
  (* probe = "gold.u_seq.last_c1x[0]" *)              input [27:0] last_c1x,
  (* probe = "mutant.u_seq.last_c1x[0]" *)            input [27:0] mutant_last_c1x,
  (* probe = "gold.u_seq.last_c1y[0]" *)              input [23:0] last_c1y,
  (* probe = "mutant.u_seq.last_c1y[0]" *)            input [23:0] mutant_last_c1y,
  (* probe = "gold.u_seq.level_slots[0]" *)           input [47:0] level_slots,
  (* probe = "mutant.u_seq.level_slots[0]" *)         input [47:0] mutant_level_slots,
  (* probe = "gold.u_seq.prepare_step" *)             input [1:0]  prepare_step,
  (* probe = "mutant.u_seq.prepare_step" *)           input [1:0]  mutant_prepare_step,
  (* probe = "gold.u_seq.prepared" *)                 input        prepared,
  (* probe = "mutant.u_seq.prepared" *)               input        mutant_prepared,
  (* probe = "gold.u_seq.prepare_enable" *)           input        prepare_enable,
  (* probe = "mutant.u_seq.prepare_enable" *)         input        mutant_prepare_enable,
  (* probe = "gold.u_seq.next_end" *)                 input        next_end,
  (* probe = "mutant.u_seq.next_end" *)               input        mutant_next_end,
  (* probe = "gold.u_seq.next_level" *)               input [1:0]  next_level,
  (* probe = "mutant.u_seq.next_level" *)             input [1:0]  mutant_next_level,
  (* probe = "gold.u_seq.next_x" *)                   input [5:0]  next_x,
  (* probe = "mutant.u_seq.next_x" *)                 input [5:0]  mutant_next_x,
  (* probe = "gold.u_seq.next_y" *)                   input [6:0]  next_y,
  (* probe = "mutant.u_seq.next_y" *)                 input [6:0]  mutant_next_y,
  (* probe = "gold.u_seq.next_slot" *)                input [9:0]  next_slot,
  (* probe = "mutant.u_seq.next_slot" *)              input [9:0]  mutant_next_slot,
  (* probe = "gold.u_seq.next_field" *)               input        next_field,
  (* probe = "mutant.u_seq.next_field" *)             input        mutant_next_field,
  (* probe = "gold.u_seq.next_c0x" *)                 input [6:0]  next_c0x,
  (* probe = "mutant.u_seq.next_c0x" *)               input [6:0]  mutant_next_c0x,
  (* probe = "gold.u_seq.next_c1x" *)                 input [6:0]  next_c1x,
  (* probe = "mutant.u_seq.next_c1x" *)               input [6:0]  mutant_next_c1x,
  (* probe = "gold.u_seq.next_c0y" *)                 input [5:0]  next_c0y,
  (* probe = "mutant.u_seq.next_c0y" *)               input [5:0]  mutant_next_c0y,
  (* probe = "gold.u_seq.next_c1y" *)                 input [5:0]  next_c1y,
  (* probe = "mutant.u_seq.next_c1y" *)               input [5:0]  mutant_next_c1y,
  (* probe = "gold.u_seq.next_upsample" *)            input        next_upsample,
  (* probe = "mutant.u_seq.next_upsample" *)          input        mutant_next_upsample,
  (* probe = "gold.u_seq.next_iterations" *)          input [7:0]  next_iterations,
  (* probe = "mutant.u_seq.next_iterations" *)        input [7:0]  mutant_next_iterations,
  (* probe = "gold.u_seq.next_pyramid_next" *)        input [9:0]  next_pyramid_next,
  (* probe = "mutant.u_seq.next_pyramid_next" *)      input [9:0]  mutant_next_pyramid_next,
  (* probe = "gold.u_seq.next_seed_next_index" *)     input [9:0]  next_seed_next_index,
  (* probe = "mutant.u_seq.next_seed_next_index" *)   input [9:0]  mutant_next_seed_next_index,
  (* probe = "gold.u_seq.next_seed_next_kind" *)      input        next_seed_next_kind,
  (* probe = "mutant.u_seq.next_seed_next_kind" *)    input        mutant_next_seed_next_kind,
  (* probe = "gold.u_seq.tile_merge_next_index" *)    input [9:0]  tile_merge_next_index,
  (* probe = "mutant.u_seq.tile_merge_next_index" *)  input [9:0]  mutant_tile_merge_next_index,
  (* probe = "gold.u_seq.tile_merge_next_kind" *)     input        tile_merge_next_kind,
  (* probe = "mutant.u_seq.tile_merge_next_kind" *)   input        mutant_tile_merge_next_kind,
  (* probe = "gold.u_seq.tile_mosaic_next_index" *)   input [9:0]  tile_mosaic_next_index,
  (* probe = "mutant.u_seq.tile_mosaic_next_index" *) input [9:0]  mutant_tile_mosaic_next_index,
  (* probe = "gold.u_seq.tile_mosaic_next_last" *)     input        tile_mosaic_next_last,
  (* probe = "mutant.u_seq.tile_mosaic_next_last" *)   input        mutant_tile_mosaic_next_last
);

  localparam [2:0] LOADING      = 3'd0;
  localparam [2:0] SIZING_START = 3'd1;
  localparam [2:0] SIZING       = 3'd2;
  localparam [2:0] COUNTING     = 3'd3;
  localparam [2:0] FIRST        = 3'd4;
  localparam [2:0] SLOTS        = 3'd5;
  localparam [2:0] FRAME_END    = 3'd6;

  localparam [2:0] AHEAD_START    = 3'd2;
  localparam [2:0] AHEAD_SIZING   = 3'd3;
  localparam [2:0] AHEAD_COUNTING = 3'd4;

  // PREVIOUS CYCLE
  reg reset_before;

  always @(posedge clk) begin
    reset_before <= reset;
  end

  // CONTROL OF THE FROZEN SEQUENCER
  always @* begin
    if (compared) begin
      assert (frame_enable == (reset_before || state != LOADING));
      assert (geometry_enable == (reset_before || state == SIZING_START || state == SIZING
                                  || state == COUNTING || state == FIRST || ahead == AHEAD_START
                                  || ahead == AHEAD_SIZING || ahead == AHEAD_COUNTING));
      assert (in_counting == (state == COUNTING));
      assert (in_first == (state == FIRST));
      assert (!hand_on || state == SLOTS || state == FRAME_END);
      assert (!slot_begin || state == SLOTS);
    end
  end

  // REGISTERS THAT THE RESET VALUE REACHES
  // COUNTING loads the level geometry and restarts the preparation, whose three steps then
  // write the next tile in turn, so from FIRST on the copies agree step by step. A frame's last
  // tile is handed on after that, and its mosaic follower reads the geometry until the next
  // frame's first hand-on, through a load and sizing that both copies make alike. The geometry
  // arrays are read as four words, of which the fourth is never written or read.
  wire counted  = state == FIRST || state == SLOTS || state == FRAME_END;
  wire in_slots = state == SLOTS || state == FRAME_END;

  always @* begin
    if (compared) begin
      assert (reset_before || mutant_in_counting == in_counting);
      if (counted || mosaic_next_last) begin
        assert ({mutant_last_column[17:0], mutant_last_row[20:0], mutant_last_c1x[20:0],
                 mutant_last_c1y[17:0], mutant_level_slots[35:0]}
                == {last_column[17:0], last_row[20:0], last_c1x[20:0], last_c1y[17:0],
                    level_slots[35:0]});
      end
      if (counted) begin
        assert ({mutant_prepare_step, mutant_prepared, mutant_prepare_enable}
              == {prepare_step, prepared, prepare_enable});
      end
      if (in_slots || (state == FIRST && prepare_step != 2'd0)) begin
        assert ({mutant_next_end, mutant_next_level, mutant_next_x, mutant_next_y, mutant_next_slot,
                 mutant_next_field}
                == {next_end, next_level, next_x, next_y, next_slot, next_field});
      end
      if (in_slots || (state == FIRST && prepare_step[1])) begin
        assert ({mutant_next_c0x, mutant_next_c1x, mutant_next_c0y, mutant_next_c1y,
                 mutant_next_upsample, mutant_next_iterations}
                == {next_c0x, next_c1x, next_c0y, next_c1y, next_upsample, next_iterations});
      end
      if (in_slots || (state == FIRST && prepare_step == 2'd3)) begin
        assert ({mutant_next_pyramid_next, mutant_next_seed_next_index, mutant_next_seed_next_kind,
                 mutant_tile_merge_next_index, mutant_tile_merge_next_kind,
                 mutant_tile_mosaic_next_index, mutant_tile_mosaic_next_last}
                == {next_pyramid_next, next_seed_next_index, next_seed_next_kind,
                    tile_merge_next_index, tile_merge_next_kind, tile_mosaic_next_index,
                    tile_mosaic_next_last});
      end
    end
  end

endmodule
