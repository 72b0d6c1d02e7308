{
  "top": "ldec_slice",
  "files": [
    "rtl/ldec_sram_256x64.sv",
    "rtl/ldec_sram_128x64.sv",
    "rtl/ldec_sram_64x256.sv",
    "rtl/ldec_clock_gate.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_fuse.sv",
    "rtl/slice_gather.sv",
    "rtl/slice_out_pack.sv",
    "rtl/slice_rans_lane.sv",
    "rtl/slice_ref_cache.sv",
    "rtl/slice_scale_quant.sv",
    "rtl/ldec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2987,
      "target_ns": 1.2987
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldec_tb",
    "files": [
      "rtl/ldec_axil_regs.sv",
      "rtl/ldec_bits_split.sv",
      "rtl/ldec_clock_div.sv",
      "rtl/ldec_clock_reset.sv",
      "rtl/ldec_core_regs.sv",
      "rtl/ldec_credit.sv",
      "rtl/ldec_hyp_route.sv",
      "rtl/ldec_lat_merge.sv",
      "rtl/ldec_merge_stage.sv",
      "rtl/ldec_mv_route.sv",
      "rtl/ldec_ref_route.sv",
      "rtl/ldec_reset_sync.sv",
      "rtl/ldec_spine_forward.sv",
      "rtl/ldec_spine_return.sv",
      "rtl/ldec_top.sv",
      "tb/ldec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_column[0].g_row[0].u_slice",
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=tables",
      "+test=errors",
      "+test=motion",
      "+test=starve",
      "+test=r10",
      "+test=flow_control",
      "+test=lane_end"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_slice/setup.tcl",
    "sdc": [
      "constraints/ldec_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
