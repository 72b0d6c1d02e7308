rtl/slice_ctrl.sv
rtl/slice_fuse.sv
rtl/slice_gather.sv
rtl/slice_out_pack.sv
rtl/slice_rans_lane.sv
rtl/slice_ref_cache.sv
rtl/slice_scale_quant.sv
rtl/ldec_slice.sv
rtl/ldec_sram_128x64.sv
rtl/ldec_sram_256x64.sv
rtl/ldec_sram_64x256.sv
rtl/ldec_clock_gate.sv
tb/macros/BUFx4_ASAP7_75t_R.sv
tb/macros/ICGx2_ASAP7_75t_R.sv
tb/macros/fakeram7_128x64.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x64.sv
tests/latency/latency_tb.sv
