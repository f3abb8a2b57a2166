set core_period 10000

# Scan shift at 100 MHz: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] zoom_engine.sdc]
