{
  "top": "durian_ssc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/input_conditioner.sv",
    "rtl/nco.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/phase_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/timing_loop.sv",
    "rtl/lms_equalizer.sv",
    "rtl/ml_detector.sv",
    "rtl/sequential_divider.sv",
    "rtl/burst_timing.sv",
    "rtl/frame_buffer.sv",
    "rtl/record_history.sv",
    "rtl/channel_registers.sv",
    "rtl/ssc_channel.sv",
    "rtl/reg_bridge.sv",
    "rtl/register_file.sv",
    "rtl/position_link.sv",
    "rtl/durian_ssc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_adc", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "durian_ssc_tb",
    "files": ["tb/durian_ssc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link_toggle",
      "+test=link_random",
      "+test=disable",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=adc_reset +seed=2 +case=adc_boundary",
      "+test=reg_reset",
      "+test=freeze",
      "+test=lpos",
      "+test=regmap +case=speed_change",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
