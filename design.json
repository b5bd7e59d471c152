{
  "top": "capuchin_se",
  "files": [
    "rtl/se_clock_gate.v", "rtl/se_reset_sync.v", "rtl/se_regfile.v", "rtl/se_agen.v", "rtl/se_rotate.v",
    "rtl/se_tags.v", "rtl/se_linebuf.v", "rtl/se_issue.v", "rtl/se_chctl.v", "rtl/se_channel.v",
    "rtl/se_decode.v", "rtl/se_arbiter.v", "rtl/se_retfan.v", "rtl/se_store.v", "rtl/se_xbar.v", "rtl/se_pass.v",
    "rtl/capuchin_se.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "capuchin_se_tb", "files": ["tb/se_ref_model.sv", "tb/capuchin_se_tb.sv"], "inc": [], "data": [],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=drain", "+test=alias", "+test=order", "+test=held",
                         "+test=descriptor", "+test=reset +verilator+rand+reset+2", "+test=stall", "+test=latency",
                         "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]},
  "spec": "doc/specification.rst",
  "model": "tb/se_ref_model.sv",
  "macros": ["fakeregfile_32x46", "se_channel"],
  "platform": "asap7",
  "flow": {"config": "flow/capuchin_se/setup.tcl", "sdc": ["constraints/capuchin_se.func.sdc"]},
  "goal": {"figure": "bench_fill_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
