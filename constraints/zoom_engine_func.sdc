set core_period 888.9

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] zoom_engine.sdc]
