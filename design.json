{
  "top": "pangani_wpc",
  "files": [
    "rtl/wpc_sync.sv",
    "rtl/wpc_reset_sync.sv",
    "rtl/wpc_clock_gate.sv",
    "rtl/wpc_ahb.sv",
    "rtl/wpc_command.sv",
    "rtl/wpc_input.sv",
    "rtl/wpc_ring_ram.sv",
    "rtl/wpc_fetch.sv",
    "rtl/wpc_aligner.sv",
    "rtl/wpc_track.sv",
    "rtl/wpc_table_ram.sv",
    "rtl/wpc_lane.sv",
    "rtl/wpc_weights.sv",
    "rtl/wpc_lms.sv",
    "rtl/wpc_ati.sv",
    "rtl/wpc_core.sv",
    "rtl/pangani_wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "cclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "s_hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "crst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pangani_wpc_tb",
    "files": ["model/wpc_ref_model.sv", "tb/pangani_wpc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=verify_once", "+test=lms", "+test=ati",
                 "+test=abort", "+test=stream", "+test=saturate", "+test=compute_reset",
                 "+test=fabric_reset", "+test=window", "+test=registers", "+test=collide"]
  },
  "spec": "doc/plan.rst",
  "model": "model/wpc_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pangani_wpc_func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
