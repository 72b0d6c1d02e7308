tb/macros/BUFx4_ASAP7_75t_R.sv
tb/macros/ICGx2_ASAP7_75t_R.sv
tb/macros/fakeram7_128x64.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x64.sv
rtl/ldec_axil_regs.sv
rtl/ldec_bits_split.sv
rtl/ldec_clock_div.sv
rtl/ldec_clock_gate.sv
rtl/ldec_clock_reset.sv
rtl/ldec_core_regs.sv
rtl/ldec_credit.sv
rtl/ldec_hyp_route.sv
rtl/ldec_lat_merge.sv
rtl/ldec_merge_stage.sv
rtl/ldec_mv_route.sv
rtl/ldec_ref_route.sv
rtl/ldec_reset_sync.sv
rtl/ldec_slice.sv
rtl/ldec_spine_forward.sv
rtl/ldec_spine_return.sv
rtl/ldec_sram_128x64.sv
rtl/ldec_sram_256x64.sv
rtl/ldec_sram_64x256.sv
rtl/ldec_top.sv
rtl/slice_ctrl.sv
rtl/slice_fuse.sv
rtl/slice_gather.sv
rtl/slice_out_pack.sv
rtl/slice_rans_lane.sv
rtl/slice_ref_cache.sv
rtl/slice_scale_quant.sv
tb/ldec_tb.sv
tb/ldec_spine_check.sv
