read_db $::env(SAMPLE_LATENCY_ODB)
write_verilog $::env(SAMPLE_LATENCY_VERILOG)
