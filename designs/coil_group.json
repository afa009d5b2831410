{
  "top": "coil_group",
  "files": [
    "rtl/lib/kspace_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/group/booth_encoder.sv",
    "rtl/group/booth_rows.sv",
    "rtl/group/carry_save_adder.sv",
    "rtl/group/coil_group.sv",
    "rtl/group/group_control.sv",
    "rtl/group/mac_lane.sv",
    "rtl/group/partial_product_tree.sv",
    "rtl/group/round_saturate.sv",
    "rtl/group/weight_memory.sv",
    "rtl/group/weight_path.sv",
    "rtl/group/window_register.sv"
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
      "rtl/lib/kspace_pkg.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/synchronizer.sv",
      "rtl/top/coil_memory.sv",
      "rtl/top/egress_assembly.sv",
      "rtl/top/egress_fifo.sv",
      "rtl/top/ingress_skid.sv",
      "rtl/top/kspace_engine.sv",
      "rtl/top/merge_egress.sv",
      "rtl/top/reflection_unit.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/ring_status.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/stream_ingress.sv",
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
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=orders",
      "+test=malformed",
      "+test=edges",
      "+test=reset_clk +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_min +seed=5",
      "+test=ring +seed=6",
      "+test=ties",
      "+test=starved"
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
