{
  "top": "tkr_part",
  "files": [
    "rtl/tkr_pkg.sv",
    "rtl/tkr_cand_list.sv",
    "rtl/tkr_cand_shadow.sv",
    "rtl/tkr_clock_gate.sv",
    "rtl/tkr_compare.sv",
    "rtl/tkr_exponent_max.sv",
    "rtl/tkr_fp4_element.sv",
    "rtl/tkr_fp4_pack.sv",
    "rtl/tkr_part.sv",
    "rtl/tkr_readback.sv",
    "rtl/tkr_ring_ram.sv",
    "rtl/tkr_sorter.sv",
    "rtl/tkr_weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tkr_tb",
    "files": [
      "rtl/tkr_fill.sv",
      "rtl/tkr_fp4_out.sv",
      "rtl/tkr_gather.sv",
      "rtl/tkr_merge.sv",
      "rtl/tkr_merge_node.sv",
      "rtl/tkr_regs.sv",
      "rtl/tkr_reset.sv",
      "rtl/tkr_side.sv",
      "rtl/tkr_sync.sv",
      "rtl/tkr_top.sv",
      "rtl/tkr_west.sv",
      "rtl/tkr_xbar.sv",
      "tb/tkr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part_0",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=registers",
      "+test=stopstart",
      "+test=fill",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=framing",
      "+test=bubbles +seed=2",
      "+test=reconfig",
      "+test=ranking",
      "+test=keys"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tkr_part/config.mk",
    "sdc": [
      "constraints/tkr_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channels_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
