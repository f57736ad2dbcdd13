{
  "top": "nile_chan",
  "files": ["rtl/common/*.sv", "rtl/chan/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_smp", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": true},
  "bench": {
    "top": "nile_tb",
    "files": ["rtl/top/*.sv", "tb/nile_ref_pkg.sv", "tb/nile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=tables", "+test=smp_reset",
                 "+test=apb_reset", "+test=resets_both", "+test=reset_sweep", "+test=trigger_count",
                 "+test=clear_walk", "+test=table_idle", "+test=unmap", "+test=golden"]
  },
  "spec": "doc/interface.rst",
  "model": "model/nile_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/nile_chan/settings.tcl", "sdc": ["constraints/nile_chan.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
