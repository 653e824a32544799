{
  "top": "cid_matcher",
  "files": [
    "build/cid_matcher_8k/rtl/cidm_pkg.sv",
    "build/cid_matcher_8k/rtl/cidm_sync.sv",
    "build/cid_matcher_8k/rtl/cidm_reset_sync.sv",
    "build/cid_matcher_8k/rtl/cidm_clock_gate.sv",
    "build/cid_matcher_8k/rtl/cidm_ahb.sv",
    "build/cid_matcher_8k/rtl/cidm_csr.sv",
    "build/cid_matcher_8k/rtl/cidm_control.sv",
    "build/cid_matcher_8k/rtl/cidm_crc_frame.sv",
    "build/cid_matcher_8k/rtl/cidm_hash.sv",
    "build/cid_matcher_8k/rtl/cidm_store.sv",
    "build/cid_matcher_8k/rtl/cidm_learn.sv",
    "build/cid_matcher_8k/rtl/cidm_input.sv",
    "build/cid_matcher_8k/rtl/cidm_router.sv",
    "build/cid_matcher_8k/rtl/cidm_sram.sv",
    "build/cid_matcher_8k/rtl/cidm_bank.sv",
    "build/cid_matcher_8k/rtl/cidm_resolver.sv",
    "build/cid_matcher_8k/rtl/cidm_clear.sv",
    "build/cid_matcher_8k/rtl/cid_matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "cid_matcher_tb", "files": ["build/cid_matcher_8k/tb/cid_matcher_tb.sv"], "inc": [], "data": [], "seconds": 10,
            "plusargs": ["+test=lookup", "+test=learn", "+test=fill +fill_floor=5663", "+test=conflict", "+test=backpressure",
                         "+test=config", "+test=core_reset", "+test=fabric_reset", "+test=ahb",
                         "+test=random +seed=1", "+test=store_peak", "+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/cidm_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/cid_matcher_8k.mk", "sdc": ["constraints/cid_matcher_8k/func.sdc"]},
  "goal": {"figure": "bench_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
