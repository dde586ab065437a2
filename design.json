{
  "top": "dcal",
  "files": [
    "rtl/dcal_sync.sv",
    "rtl/dcal_rst_sync.sv",
    "rtl/dcal_clk_mux.sv",
    "rtl/dcal_clk_gate.sv",
    "rtl/dcal_clk_fwd.sv",
    "rtl/dcal_sram_256x32.sv",
    "rtl/dcal_sram_256x64.sv",
    "rtl/dcal_coarse_unit.sv",
    "rtl/dcal_coarse_delay.sv",
    "rtl/dcal_fir_phase.sv",
    "rtl/dcal_fir.sv",
    "rtl/dcal_coef_bank.sv",
    "rtl/dcal_capture.sv",
    "rtl/dcal_lms.sv",
    "rtl/dcal_lane_out.sv",
    "rtl/dcal_ahb_slave.sv",
    "rtl/dcal_cdc_bridge.sv",
    "rtl/dcal_regs.sv",
    "rtl/dcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcal_tb",
    "files": [
      "model/dcal_model_pkg.sv",
      "tb/dcal_bench_if.sv",
      "tb/dcal_bench_pkg.sv",
      "tb/dcal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=datapath",
      "+test=swap",
      "+test=lms",
      "+test=tables",
      "+test=ahb_errors",
      "+test=resets",
      "+test=hreset_mid",
      "+test=disable_abort",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcal_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcal_func.sdc",
      "constraints/dcal_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research and Development of Digital Calibration Algorithms for Time-Interleaved ADCs (master's thesis, 2015), chapter 3",
      "A Background Clock-Mismatch Calibration Algorithm for TIADCs Based on Zero-Crossing Detection"
    ]
  }
}
