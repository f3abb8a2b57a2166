source $::env(FLOW_DIR)/common.tcl

# CORNERS
read_db $build_dir/7_route.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
proc extract_corners {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
file mkdir $build_dir/eco
extract_corners $build_dir/eco/before.spef

# FAULTS
proc router_markers {} {
  global report_dir
  set handle [open $report_dir/route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# The timer's own violation counters crash on this database, so the checks are counted
# from their report.
proc electrical_violations {} {
  global report_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
  set handle [open $report_dir/eco_electrical.txt]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

# Output ports that a buffer does not drive, as the scan stitcher leaves the scan_out ports.
proc unbuffered_outputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Sign-off's extraction read the engine's input paths about 8 ps slower than the flow's
# (R4), so setup counts as a fault below the repair margin, not below zero.
proc faults {} {
  global setup_margin
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [dict create \
    setup_ps [format %.1f $setup] \
    hold_ps [format %.1f $hold] \
    setup_fault [expr {$setup < $setup_margin}] \
    hold_fault [expr {$hold < 0}] \
    electrical [electrical_violations] \
    port_buffers [llength [unbuffered_outputs]] \
    antenna [check_antennas] \
    router_markers [router_markers]]
}

set found [faults]
set handle [open $report_dir/eco.txt w]
puts $handle "before"
dict for {key value} $found {
  puts $handle [format "  %-16s %s" $key $value]
}
close $handle
report_to eco_before.txt \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set to_fix 0
foreach key {setup_fault hold_fault electrical port_buffers antenna router_markers} {
  if {[dict get $found $key] > 0} {
    set to_fix 1
  }
}

# An ECO with nothing to fix writes the routed database unchanged.
if {!$to_fix} {
  set handle [open $report_dir/eco.txt a]
  puts $handle "nothing to fix, database unchanged"
  close $handle
  file copy -force $report_dir/hold_buffers_route.txt $report_dir/hold_buffers_eco.txt
  save_stage 8_eco
  exit
}

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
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
  set handle [open $report_dir/eco.txt a]
  puts $handle "buffers swapped to SLVT: [llength $swapped]"
  close $handle
  repair_timing -setup -setup_margin $setup_margin
}
set hold_start [dict create]
foreach inst [$block getInsts] {
  dict set hold_start [$inst getName] 1
}
if {[dict get $found hold_fault]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

  # Repair leaves a few endpoints short of hold (RSZ-0064). Each gets a delay buffer in
  # front of its data pin, a round at a time, while its setup slack allows.
  set hold_cell BUFx2_ASAP7_75t_R
  set setup_room 20.0                           ;# ps of setup slack that a buffer needs
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    set short_pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
      lappend short_pins [get_property $path endpoint]
    }
    foreach pin $short_pins {
      set setup_path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      if {[llength $setup_path] == 0 || [get_property [lindex $setup_path 0] slack] < $setup_room} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name hold_eco -net_name hold_eco_net
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
}

# Unchanged cells are locked, so that legalization moves only new and resized ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
    if {[$inst getLocation] ne [lindex [dict get $before $name] 1]} {
      lappend changed $inst
    }
  }
}
check_placement -verbose

set rerouted [dict create]
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The router takes guides for every net, and on kept wires it found half a million shorts
# in its first pass. Every signal net therefore loses its wires, and detailed routing
# starts again from the updated guides.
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

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $hold_start [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set handle [open $report_dir/hold_buffers_route.txt]
set names [concat [split [string trim [read $handle]] "\n"] $hold_buffers]
close $handle
set handle [open $report_dir/hold_buffers_eco.txt w]
foreach name $names {
  if {$name ne "" && [$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# The database is written before extraction, which drops the router's patches.
save_stage 8_eco

# REPORTS
extract_corners $build_dir/eco/after.spef
set handle [open $report_dir/eco.txt a]
puts $handle "edits"
puts $handle [format "  %-16s %d" changed_cells [llength [lsort -unique $changed]]]
puts $handle [format "  %-16s %d" rerouted_nets [dict size $rerouted]]
puts $handle [format "  %-16s %d" hold_buffers [llength $hold_buffers]]
puts $handle "after"
dict for {key value} [faults] {
  puts $handle [format "  %-16s %s" $key $value]
}
close $handle
report_to eco_after.txt \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
