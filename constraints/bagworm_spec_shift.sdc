set core_period 10000
set fabric_period 10000
set scan_delay 4000                  ;# 40% of the shift period, for the tester

# Scan shift at 100 MHz on both clocks: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bagworm_spec.sdc]
