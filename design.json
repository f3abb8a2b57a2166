{
  "top": "bagworm_spec",
  "files": [
    "rtl/bagworm_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/adc_capture.sv",
    "rtl/bin_select_control.sv",
    "rtl/bin_select_requantizer.sv",
    "rtl/separation.sv",
    "rtl/bin_select.sv",
    "rtl/coarse_butterfly.sv",
    "rtl/coarse_commutator.sv",
    "rtl/coarse_twiddle_rom.sv",
    "rtl/coarse_rotator.sv",
    "rtl/coarse_rotator_simple.sv",
    "rtl/coarse_fft.sv",
    "rtl/window_multiplier.sv",
    "rtl/window_rom.sv",
    "rtl/window.sv",
    "rtl/channelizer.sv",
    "rtl/collector.sv",
    "rtl/sync_2ff.sv",
    "rtl/gain_access_core.sv",
    "rtl/gain_access_fabric.sv",
    "rtl/register_file.sv",
    "rtl/reset_pipeline.sv",
    "rtl/settings_crossing_core.sv",
    "rtl/settings_crossing_fabric.sv",
    "rtl/station.sv",
    "rtl/status_crossing.sv",
    "rtl/clock_gate.sv",
    "rtl/corner_turn.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_read_stage.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_write_stage.sv",
    "rtl/integrator_carry_save.sv",
    "rtl/power_detect.sv",
    "rtl/integrator_accumulate.sv",
    "rtl/gain_multiplier.sv",
    "rtl/readout_buffer.sv",
    "rtl/readout.sv",
    "rtl/integrator.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/zoom_engine.sv",
    "rtl/bagworm_spec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bagworm_spec_tb",
    "files": [
      "tb/bagworm_spec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=overrun",
      "+test=gains +seed=3",
      "+test=retune",
      "+test=core_reset_gain",
      "+test=resets_alone",
      "+test=resets_both +seed=5",
      "+test=registers",
      "+test=clipped",
      "+test=saturation +core_period_ns=5",
      "+test=settings_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bagworm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "zoom_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bagworm_spec/settings.tcl",
    "sdc": [
      "constraints/bagworm_spec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fine_channels_per_kcycle",
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
