{
  "top": "sohag_acu",
  "files": [
    "rtl/acu_sync.sv",
    "rtl/acu_reset_sync.sv",
    "rtl/acu_clock_gate.sv",
    "rtl/acu_sram_256x64.sv",
    "rtl/acu_sram_256x32.sv",
    "rtl/acu_lane_in.sv",
    "rtl/acu_bank_arbiter.sv",
    "rtl/acu_bank_request.sv",
    "rtl/acu_return_crossbar.sv",
    "rtl/acu_tracker.sv",
    "rtl/acu_lane_check.sv",
    "rtl/acu_invalidation.sv",
    "rtl/acu_miss_unit.sv",
    "rtl/acu_violation_log.sv",
    "rtl/acu_registers.sv",
    "rtl/acu_apb_bridge.sv",
    "rtl/acu_mbist.sv",
    "rtl/acu_clock_control.sv",
    "rtl/sohag_acu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sohag_acu_tb",
    "files": ["tb/acu_sram_activity_pkg.sv", "tb/sohag_acu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=one_lane",
      "+test=idle",
      "+test=random +seed=1",
      "+test=refmodel",
      "+test=invalidation",
      "+test=registers",
      "+test=mbist +fault=stuck0,stuck1,alias",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=wake",
      "+test=conflicts +seed=2",
      "+test=livelock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "refmodel/acu_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sohag_acu_func.sdc"]},
  "goal": {"figure": "bench_checks_per_100_cycles", "claimed": 400},
  "lineage": {"kind": "own", "documents": []}
}
