source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl

load_stage $build_dir/4_scan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$placement_options -density $place_density

# Region groups and held cells keep registers beside pins during global placement.
# Legalization would treat a region as a fence for the buffers that repair adds, so both
# are released once the cells are placed.
release_regions
release_held_cells

# SCAN CHAINS
# A chain through the hardened blocks takes half of its band before them and half after.
# Its first and last flops are the free ones nearest to its scan ports, wherever its band
# lies, since the port paths have only part of the cycle in functional mode.
set chains {}
foreach {clock count} $scan_plan {
  set flops [scan_flops_of_clock $clock]
  set first_index [llength $chains]
  if {$clock eq $scan_block_clock} {
    set heads {}
    set tails {}
    for {set index $first_index} {$index < $first_index + $count} {incr index} {
      lassign [take_nearest $flops [pin_center $block "scan_in\[$index\]"]] head flops
      lassign [take_nearest $flops [pin_center $block "scan_out\[$index\]"] $synchronizer_first_stage] tail flops
      lappend heads $head
      lappend tails $tail
    }
  }
  foreach band [split_into_chains $flops $count] {
    set index [llength $chains]
    set scan_in [pin_center $block "scan_in\[$index\]"]
    set scan_out [pin_center $block "scan_out\[$index\]"]
    if {$clock ne $scan_block_clock} {
      lappend chains [guard_chain_end [anchor_chain_ends $band $scan_in $scan_out] $synchronizer_first_stage]
      continue
    }
    set head [lindex $heads [expr {$index - $first_index}]]
    set tail [lindex $tails [expr {$index - $first_index}]]
    set half [expr {[llength $band] / 2}]
    set block_entry [iterm_center $block [lindex $scan_block_order 0] "scan_in\[$index\]"]
    set block_exit [iterm_center $block [lindex $scan_block_order end] "scan_out\[$index\]"]
    set before [anchor_chain_ends [lrange $band 0 [expr {$half - 1}]] [inst_center $head] $block_entry]
    set chain [concat [list $head] [guard_chain_end $before $synchronizer_first_stage]]
    foreach name $scan_block_order {
      lappend chain [list $name "scan_in\[$index\]" "scan_out\[$index\]"]
    }
    set after [anchor_chain_ends [lrange $band $half end] $block_exit [inst_center $tail]]
    lappend chains [concat $chain $after [list $tail]]
  }
}
set index 0
foreach chain $chains {
  stitch_chain $block $chain $index
  incr index
}
write_chain_report $report_dir/scan_chains.txt $chains

# TIE CELLS
remove_unloaded_ties
repair_tie_fanout -separation 2.0 $tie_low_cell/L
repair_tie_fanout -separation 2.0 $tie_high_cell/H

# REPAIR
estimate_parasitics -placement
# Both modes hold scan_en constant, which leaves its net out of design repair. It is
# freed for that step, for the slew and load it has in shift.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
global_connect

# DETAILED PLACEMENT
# Legalization moves port buffers and drivers, so timing is repaired once more on the legal
# placement and the changed cells legalized again. An upsized cell in a short spine row can
# find room only beyond the default search distance.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
global_connect
detailed_placement -max_displacement {100 50}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_to place_timing.txt \
  {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1} \
  {report_checks -path_delay min -group_path_count 5 -digits 1} \
  {report_wns -digits 1} {report_tns -digits 1} \
  {report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
group_path -name register_to_register -from [all_registers] -to [all_registers]
report_to place_paths.txt \
  {report_checks -path_delay max -group_path_count 40 -format end -digits 1} \
  {report_checks -path_delay max -path_group register_to_register -group_path_count 5 -fields {fanout cap slew} -digits 1}
report_to place_area.txt {report_design_area}
cell_summary place_cells.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_pdn_$net.rpt
}
save_stage 5_place
