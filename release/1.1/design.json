{
  "top": "loure_tical",
  "files": [
    "release/1.1/rtl/synchronizer.sv",
    "release/1.1/rtl/reset_sync.sv",
    "release/1.1/rtl/clock_gate.sv",
    "release/1.1/rtl/sram_512x32.sv",
    "release/1.1/rtl/sram_256x32.sv",
    "release/1.1/rtl/offset_subtractor.sv",
    "release/1.1/rtl/capture.sv",
    "release/1.1/rtl/tap_multiplier.sv",
    "release/1.1/rtl/rounding_adder.sv",
    "release/1.1/rtl/fir_path.sv",
    "release/1.1/rtl/fir_bank.sv",
    "release/1.1/rtl/averager.sv",
    "release/1.1/rtl/template_store.sv",
    "release/1.1/rtl/pass_multiplier.sv",
    "release/1.1/rtl/tap_map.sv",
    "release/1.1/rtl/sequencer.sv",
    "release/1.1/rtl/estimator.sv",
    "release/1.1/rtl/ctl_regs.sv",
    "release/1.1/rtl/ctl_port.sv",
    "release/1.1/rtl/loure_tical.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "ctl_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loure_tical_tb",
    "files": [
      "release/1.1/tb/ctl_monitor.sv",
      "release/1.1/tb/loure_tical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fir",
      "+test=swap",
      "+test=avg_k0",
      "+test=avg_k8",
      "+test=cancel",
      "+test=ctl",
      "+test=estimator",
      "+test=reset_smp",
      "+test=reset_ctl",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/loure_tical_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Large multipliers from asymmetric embedded blocks"
    ]
  }
}
