{
  "top": "pimc",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_sram_256x128.sv",
    "rtl/pimc_slot.sv",
    "rtl/pimc_delay.sv",
    "rtl/pimc_basis_gen.sv",
    "rtl/pimc_basis_power.sv",
    "rtl/pimc_basis_bank.sv",
    "rtl/pimc_lane.sv",
    "rtl/pimc_sum.sv",
    "rtl/pimc_nlms.sv",
    "rtl/pimc_spectrum.sv",
    "rtl/pimc_selector.sv",
    "rtl/pimc_monitor.sv",
    "rtl/pimc_regs.sv",
    "rtl/pimc_reg_cdc.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.904224, "target_ns": 0.904224},
    {"port": "reg_clk", "period_ns": 4.06901, "target_ns": 4.06901}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pimc_tb",
    "files": ["tb/pimc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls +seed=1",
      "+case=swap",
      "+case=restore",
      "+case=spectrum",
      "+case=delay",
      "+case=regs",
      "+case=resets +seed=2",
      "+case=saturate",
      "+case=groups +seed=3",
      "+case=sticky",
      "+case=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pimc.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
