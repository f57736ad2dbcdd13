{
  "top": "nile_idm",
  "files": ["rtl/common/*.sv", "rtl/chan/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "nile_tb",
    "files": ["tb/nile_ref_pkg.sv", "tb/nile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=tables", "+test=smp_reset",
                 "+test=apb_reset", "+test=resets_both", "+test=reset_sweep", "+test=trigger_count",
                 "+test=clear_walk", "+test=table_idle", "+test=unmap", "+test=golden"]
  },
  "spec": "doc/interface.rst",
  "model": "model/nile_model.py",
  "macros": ["nile_chan", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/nile_idm_column/settings.tcl", "sdc": ["constraints/nile_idm_column.sdc"]},
  "goal": {"figure": "bench_line_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
