{
  "top": "kva_top",
  "files": [
    "rtl/kva_sram_1p.sv",
    "rtl/kva_clock_gate.sv",
    "rtl/kva_sync.sv",
    "rtl/kva_reset_sync.sv",
    "rtl/kva_fp_round.sv",
    "build/eco_reset/src/rtl/kva_fp_add.sv",
    "rtl/kva_bank_input.sv",
    "rtl/kva_bank_issue.sv",
    "rtl/kva_bank_tag.sv",
    "rtl/kva_bank_update.sv",
    "rtl/kva_bank_result.sv",
    "rtl/kva_bank_sweep.sv",
    "rtl/kva_bank.sv",
    "rtl/kva_dispatch.sv",
    "rtl/kva_dispatch_queue.sv",
    "rtl/kva_emit_queue.sv",
    "rtl/kva_hash.sv",
    "rtl/kva_ingress.sv",
    "rtl/kva_job_table.sv",
    "build/eco_reset/src/rtl/kva_reg_core.sv",
    "build/eco_reset/src/rtl/kva_reg_port.sv",
    "rtl/kva_result_arbiter.sv",
    "rtl/kva_result_merge.sv",
    "rtl/kva_sequencer.sv",
    "rtl/kva_spill_queue.sv",
    "rtl/kva_sram_2p.sv",
    "build/eco_reset/src/rtl/kva_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kva_tb",
    "files": [
      "build/eco_reset/src/tb/kva_model.sv",
      "build/eco_reset/src/tb/kva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=hotset",
      "+test=spills",
      "+test=backpressure",
      "+test=registers +period_ns=1.005",
      "+test=seed",
      "+test=order +nan_lanes",
      "+test=reset_core +period_ns=0.995",
      "+test=reset_xfer +reset=rst_n +period_ns=1.005 +reset_held",
      "+test=reset_xfer +reset=reg_rst_n +seed=2 +period_ns=0.995 +reset_cut",
      "+test=reset_xfer +reset=both +seed=3 +period_ns=1.005"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_reset/src/tb/kva_model.sv",
  "macros": [
    "kva_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kva_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
