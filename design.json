{
  "top": "loure_tical",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/offset_subtractor.sv",
    "rtl/capture.sv",
    "rtl/tap_multiplier.sv",
    "rtl/rounding_adder.sv",
    "rtl/fir_path.sv",
    "rtl/fir_bank.sv",
    "rtl/averager.sv",
    "rtl/template_store.sv",
    "rtl/pass_multiplier.sv",
    "rtl/tap_map.sv",
    "rtl/sequencer.sv",
    "rtl/estimator.sv",
    "rtl/ctl_regs.sv",
    "rtl/ctl_port.sv",
    "rtl/loure_tical.sv"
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
      "tb/ctl_monitor.sv",
      "tb/loure_tical_tb.sv"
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
      "+test=reset_smp,reset_read",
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
