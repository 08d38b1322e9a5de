{
  "top": "fcl",
  "files": [
    "rtl/fcl_clock_gate.sv",
    "rtl/fcl_sync.sv",
    "rtl/fcl_reset_sync.sv",
    "rtl/fcl_ram_32x46.sv",
    "rtl/fcl_ram_64x64.sv",
    "rtl/fcl_ingress.sv",
    "rtl/fcl_lane.sv",
    "rtl/fcl_mask.sv",
    "rtl/fcl_engine.sv",
    "rtl/fcl_voter.sv",
    "rtl/fcl_egress.sv",
    "rtl/fcl_ring_node.sv",
    "rtl/fcl_csr.sv",
    "rtl/fcl_mbist.sv",
    "rtl/fcl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "fcl_tb", "files": ["rtl/models/fcl_ram_reads.sv", "tb/fcl_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=backpressure", "+test=rewrite",
                         "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mbist",
                         "+test=mbist_stuck +ram_stuck=[2].u:33", "+test=voter", "+test=parity",
                         "+test=read_deadline", "+test=reset_handshake"]},
  "spec": "doc/specification.rst",
  "model": "model/fcl_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fcl/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Accelerating Decision Tree Based Traffic Classification on FPGA and Multicore Platforms",
    "Decision Tree-Based Multiple Classifier Systems: an FPGA perspective"
  ]}
}
