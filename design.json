{
  "top": "soqpsk_demod",
  "files": [
    "rtl/soqpsk_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_fifo.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/timing_recovery.sv",
    "rtl/sine_table.sv",
    "rtl/carrier_recovery.sv",
    "rtl/lock_detect.sv",
    "rtl/cma_error.sv",
    "rtl/equalizer_tap.sv",
    "rtl/equalizer.sv",
    "rtl/capture.sv",
    "rtl/matched_filter.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi.sv",
    "rtl/traceback.sv",
    "rtl/byte_output.sv",
    "rtl/core_link.sv",
    "rtl/axi_slave.sv",
    "rtl/axi_regs.sv",
    "rtl/soqpsk_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "axi_clk", "period_ns": 14.54, "target_ns": 14.54},
    {"port": "adc_dclk", "period_ns": 15.625, "target_ns": 15.625},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false},
    {"port": "adc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "soqpsk_demod_tb",
    "files": ["tb/soqpsk_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": ["+test=workload", "+test=sps4", "+test=sps2", "+test=adc_reset", "+test=core_reset",
                 "+test=axi_reset", "+test=mmse", "+test=capture", "+test=backpressure",
                 "+test=fifo_overflow", "+test=axi", "+test=clean_long"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rx.py",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/soqpsk_demod_func.sdc", "constraints/soqpsk_demod_shift.sdc"]
  },
  "goal": {"figure": "bench_bit_rate_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hardware-based SOQPSK algorithms"]}
}
