{
  "top": "smu_bank",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/common/smu_clock_gate.sv",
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
    "rtl/bank/smu_bank_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smu_bank_tb",
    "files": [
      "tb/bank/smu_bank_ref_pkg.sv",
      "tb/smu_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=cases",
      "+test=random",
      "+test=order",
      "+test=forward",
      "+test=progwrite",
      "+test=config",
      "+test=reset",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.mk",
    "sdc": [
      "constraints/smu_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}