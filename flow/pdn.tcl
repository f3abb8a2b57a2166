source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $level_dir/pdn.tcl
pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}
save_stage 3_pdn
