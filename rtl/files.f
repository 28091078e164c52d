rtl/fb_sync.sv
rtl/fb_reset_sync.sv
rtl/fb_clock_gate.sv
rtl/fb_axis_skid.sv
rtl/fb_sram_256x128.sv
rtl/fb_sram_256x256.sv
rtl/fb_sram_256x64.sv
rtl/fb_packet_gate.sv
rtl/fb_regs.sv
rtl/fb_cfg_cdc.sv
rtl/fb_seq.sv
rtl/fb_recip.sv
rtl/fb_norm_grad.sv
rtl/fb_seed.sv
rtl/fb_lane.sv
rtl/fb_relax.sv
rtl/fb_flow_out.sv
rtl/fb_warp_merge.sv
rtl/fb_infill.sv
rtl/flameback_hdr.sv
