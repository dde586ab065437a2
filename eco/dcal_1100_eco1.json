{
  "top": "dcal",
  "files": [
    "build/dcal_1100_eco1/src/rtl/dcal_sync.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_rst_sync.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_clk_mux.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_clk_gate.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_clk_fwd.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_sram_256x32.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_sram_256x64.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_coarse_unit.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_coarse_delay.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_fir_phase.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_fir.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_coef_bank.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_capture.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_lms.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_lane_out.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_ahb_slave.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_cdc_bridge.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_regs.sv",
    "build/dcal_1100_eco1/src/rtl/dcal_lane_hold.sv",
    "build/dcal_1100_eco1/src/rtl/dcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/dcal_1100_eco1/src/model/dcal_model_pkg.sv",
      "build/dcal_1100_eco1/src/tb/dcal_bench_if.sv",
      "build/dcal_1100_eco1/src/tb/dcal_bench_pkg.sv",
      "build/dcal_1100_eco1/src/tb/dcal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_phase_ns=0.371 +hclk_drift_ps=4",
      "+test=latency +hclk_phase_ns=0.623",
      "+test=datapath +hclk_phase_ns=0.877 +hclk_drift_ps=-4",
      "+test=swap +hclk_phase_ns=0.129 +hclk_drift_ps=4",
      "+test=lms +hclk_phase_ns=0.451 +hclk_drift_ps=-4",
      "+test=tables +hclk_phase_ns=0.953 +hclk_drift_ps=4",
      "+test=ahb_errors +hclk_phase_ns=0.207 +hclk_drift_ps=-4",
      "+test=resets +hclk_phase_ns=0.709 +hclk_drift_ps=4",
      "+test=reset_short +hclk_phase_ns=0.013 +hclk_drift_ps=4",
      "+test=hreset_mid +hclk_phase_ns=0.293 +hclk_drift_ps=-4",
      "+test=disable_abort +hclk_phase_ns=0.547 +hclk_drift_ps=4",
      "+test=scan_mode +hclk_phase_ns=0.789"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/dcal_1100_eco1/src/model/dcal_model_pkg.sv",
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
