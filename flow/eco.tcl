source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# PARASITICS
file mkdir $build_dir/eco
extract_corners $build_dir/eco/before.spef

# FAULTS
set found [faults]
write_report before $found w
report_eco_timing eco_before.txt
if {![any_fault $found {setup_fault hold_fault electrical port_buffers antenna router_markers}]} {
  keep_routed_database
  exit
}

# EDITS
set before [cell_states]
global_route -start_incremental
foreach bterm [unbuffered_outputs] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -buffer_name output_buffer \
    -net_name output_buffer_net
}
if {[dict get $found electrical] > 0} {
  set_max_fanout 32 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
}
# FASTER FLAVOURS
# On a path short of the setup margin whose hold at the fast corner has room, the buffers
# take the SLVT flavour of their size, which repair does not try on its own there. Most such
# paths run from an input port through hold buffers, which must stay.
proc faster_flavours {} {
  global setup_margin hold_margin
  set hold_room 8.0                             ;# ps at FF that the swap may take

  # The paths are read out first, since a later query frees them.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set buffers {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [regexp {^(BUF|HB)[^ ]*_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
        lappend buffers [get_full_name $cell]
      }
    }
    lappend candidates [get_full_name [get_property $path endpoint]] [lsort -unique $buffers]
  }

  set swapped {}
  foreach {endpoint buffers} $candidates {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    set hold_path [find_timing_paths -to $target -path_delay min -group_path_count 1]
    if {[llength $hold_path] == 0 || [get_property [lindex $hold_path 0] slack] < $hold_margin + $hold_room} {
      continue
    }
    foreach name $buffers {
      if {[lsearch $swapped $name] >= 0} {
        continue
      }
      set cell [get_cells $name]
      replace_cell $cell [regsub {_(L|R)$} [get_property $cell ref_name] _SL]
      lappend swapped $name
    }
  }
  return $swapped
}

if {[dict get $found setup_fault]} {
  set swapped [faster_flavours]
  add_report_line "buffers swapped to SLVT: [llength $swapped]"
  repair_timing -setup -setup_margin $setup_margin
}
set hold_start [instance_names]
if {[dict get $found hold_fault]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  mend_hold BUFx2_ASAP7_75t_R 20.0 4
}

set changed [legalize_changed $before]
set rerouted [signal_nets_of $changed]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ROUTING
# Every signal net loses its wires, and detailed routing starts again from the updated
# guides, as in the signed-off engine. The half million shorts that the router once found
# on kept wires came from wires that extraction had rewritten.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
global_connect
set hold_buffers [write_hold_buffers $hold_start]
save_stage 8_eco

# REPORTS
extract_corners $build_dir/eco/after.spef
add_report_line edits
add_report_line [format "  %-16s %d" changed_cells [llength $changed]]
add_report_line [format "  %-16s %d" rerouted_nets [dict size $rerouted]]
add_report_line [format "  %-16s %d" hold_buffers [llength $hold_buffers]]
write_report after [faults] a
report_eco_timing eco_after.txt
