read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_VERILOG)
