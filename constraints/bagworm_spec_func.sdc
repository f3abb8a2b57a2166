set core_period 888.9
set fabric_period 4000
set scan_delay 400                   ;# the ADC budget

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bagworm_spec.sdc]
