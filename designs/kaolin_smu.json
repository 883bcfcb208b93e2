{
  "top": "kaolin_smu",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/common/smu_clock_gate.sv",
    "rtl/common/smu_sync.sv",
    "rtl/common/smu_sram_128x64.sv",
    "rtl/bank/smu_bank.sv",
    "rtl/bank/smu_bank_adder.sv",
    "rtl/bank/smu_bank_alu.sv",
    "rtl/bank/smu_bank_arbiter.sv",
    "rtl/bank/smu_bank_fold.sv",
    "rtl/bank/smu_bank_less.sv",
    "rtl/bank/smu_bank_memory.sv",
    "rtl/bank/smu_bank_pipeline.sv",
    "rtl/bank/smu_bank_programs.sv",
    "rtl/bank/smu_bank_queue.sv",
    "rtl/bank/smu_bank_response.sv",
    "rtl/bank/smu_bank_results.sv",
    "rtl/bank/smu_bank_update.sv",
    "rtl/top/kaolin_smu.sv",
    "rtl/top/smu_apb_slave.sv",
    "rtl/top/smu_collector.sv",
    "rtl/top/smu_collector_buffer.sv",
    "rtl/top/smu_config_core.sv",
    "rtl/top/smu_ingress.sv",
    "rtl/top/smu_reset_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaolin_smu_tb",
    "files": [
      "tb/kaolin_smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fixedmap",
      "+test=hot +seed=3 +pclk_phase_ps=1733",
      "+test=order +seed=4 +pclk_phase_ps=7411",
      "+test=forward +pclk_phase_ps=5407",
      "+test=progwrite +seed=5 +pclk_phase_ps=9506",
      "+test=apb +seed=6 +pclk_phase_ps=6502",
      "+test=reset_core +seed=7 +pclk_phase_ps=3341",
      "+test=reset_apb +seed=8 +pclk_phase_ps=2364",
      "+test=reset_both +seed=9 +pclk_phase_ps=8456",
      "+test=cases +pclk_phase_ps=4958"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "smu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/kaolin_smu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}