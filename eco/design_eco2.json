{
  "top": "sohag_acu",
  "files": [
    "build/eco2/src/rtl/acu_sync.sv",
    "build/eco2/src/rtl/acu_reset_sync.sv",
    "build/eco2/src/rtl/acu_clock_gate.sv",
    "build/eco2/src/rtl/acu_sram_256x64.sv",
    "build/eco2/src/rtl/acu_sram_256x32.sv",
    "build/eco2/src/rtl/acu_lane_in.sv",
    "build/eco2/src/rtl/acu_bank_arbiter.sv",
    "build/eco2/src/rtl/acu_bank_request.sv",
    "build/eco2/src/rtl/acu_return_crossbar.sv",
    "build/eco2/src/rtl/acu_tracker.sv",
    "build/eco2/src/rtl/acu_lane_check.sv",
    "build/eco2/src/rtl/acu_invalidation.sv",
    "build/eco2/src/rtl/acu_miss_unit.sv",
    "build/eco2/src/rtl/acu_violation_log.sv",
    "build/eco2/src/rtl/acu_registers.sv",
    "build/eco2/src/rtl/acu_apb_bridge.sv",
    "build/eco2/src/rtl/acu_mbist.sv",
    "build/eco2/src/rtl/acu_clock_control.sv",
    "build/eco2/src/rtl/sohag_acu.sv"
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
    "files": ["build/eco2/src/tb/acu_sram_activity_pkg.sv", "build/eco2/src/tb/sohag_acu_tb.sv"],
    "inc": ["build/eco2/src/tb"],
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
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/eco2/sohag_acu_eco2_func.sdc"]},
  "goal": {"figure": "bench_checks_per_100_cycles", "claimed": 400},
  "lineage": {"kind": "own", "documents": []}
}
