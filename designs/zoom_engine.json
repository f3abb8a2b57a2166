{
  "top": "zoom_engine",
  "files": [
    "rtl/bagworm_pkg.sv",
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
    "rtl/zoom_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zoom_engine_tb",
    "files": [
      "tb/zoom_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=tone_length2 +seed=2",
      "+test=pulses +seed=3",
      "+test=stale",
      "+test=accesses +seed=4",
      "+test=overrun",
      "+test=lengths",
      "+test=saturation",
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bagworm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zoom_engine/settings.tcl",
    "sdc": [
      "constraints/zoom_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
