{
  "top": "coil_group",
  "files": [
    "build/respin/rtl/lib/kspace_pkg.sv",
    "build/respin/rtl/lib/clock_gate.sv",
    "build/respin/rtl/lib/reset_sync.sv",
    "build/respin/rtl/lib/synchronizer.sv",
    "build/respin/rtl/group/booth_encoder.sv",
    "build/respin/rtl/group/booth_rows.sv",
    "build/respin/rtl/group/carry_save_adder.sv",
    "build/respin/rtl/group/coil_group.sv",
    "build/respin/rtl/group/group_control.sv",
    "build/respin/rtl/group/mac_lane.sv",
    "build/respin/rtl/group/partial_product_tree.sv",
    "build/respin/rtl/group/round_saturate.sv",
    "build/respin/rtl/group/weight_memory.sv",
    "build/respin/rtl/group/weight_path.sv",
    "build/respin/rtl/group/window_register.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kspace_engine_tb",
    "files": [
      "build/respin/rtl/lib/kspace_pkg.sv",
      "build/respin/rtl/lib/clock_gate.sv",
      "build/respin/rtl/lib/reset_sync.sv",
      "build/respin/rtl/lib/synchronizer.sv",
      "build/respin/rtl/top/coil_memory.sv",
      "build/respin/rtl/top/egress_assembly.sv",
      "build/respin/rtl/top/egress_fifo.sv",
      "build/respin/rtl/top/ingress_skid.sv",
      "build/respin/rtl/top/kspace_engine.sv",
      "build/respin/rtl/top/merge_egress.sv",
      "build/respin/rtl/top/reflection_unit.sv",
      "build/respin/rtl/top/ring_node.sv",
      "build/respin/rtl/top/ring_status.sv",
      "build/respin/rtl/top/sequencer.sv",
      "build/respin/rtl/top/stream_ingress.sv",
      "tb/kspace_engine_tb.sv",
      "tb/port_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +revision=respin",
      "+test=stalls +seed=1 +revision=respin",
      "+test=stalls +seed=2 +revision=respin",
      "+test=orders +revision=respin",
      "+test=malformed +revision=respin",
      "+test=edges +revision=respin",
      "+test=reset_clk +seed=3 +revision=respin",
      "+test=reset_ring +seed=4 +revision=respin",
      "+test=reset_min +seed=5 +revision=respin",
      "+test=ring +seed=6 +revision=respin",
      "+test=ties +revision=respin",
      "+test=starved +revision=respin"
    ]
  },
  "macros": [
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/coil_group",
    "sdc": [
      "constraints/coil_group/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/kspace_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
