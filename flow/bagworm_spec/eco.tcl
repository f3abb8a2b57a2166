source $::env(FLOW_DIR)/common.tcl

# The top's ECO differs from the engine's in how it routes. Both route every signal net
# again. The engine's takes the guides of an incremental global route; at the top, with
# 3,652 new hold buffers in the spine, that needed more than 60 router passes (R12). Here a
# new global route, resistance-aware as in the route stage, gives the guides. Keeping the
# wires of untouched nets does not serve: on R11 the router's first pass then found 900,000
# markers (trial E3).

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

# Repair may not add more hold buffers than this share of the cells. The specification's
# limit is 10% of cell area for all hold buffers, and the route stage leaves about 5%.
set hold_buffer_percent 6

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

proc violators {file args} {
  global report_dir
  report_check_types {*}$args -violators > $report_dir/$file
  set handle [open $report_dir/$file]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

proc faults {} {
  global setup_margin
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  return [dict create \
    setup_ps [format %.1f $setup] \
    hold_ps [format %.1f $hold] \
    setup_fault [expr {$setup < $setup_margin}] \
    hold_fault [expr {$hold < 0}] \
    electrical [violators eco_electrical.txt -max_slew -max_capacitance -max_fanout] \
    antenna [check_antennas] \
    router_markers [router_markers]]
}

proc write_faults {label found mode} {
  global report_dir
  set handle [open $report_dir/eco.txt $mode]
  puts $handle $label
  dict for {key value} $found {
    puts $handle [format "  %-16s %s" $key $value]
  }
  close $handle
}

set found [faults]
write_faults before $found w
report_to eco_before.txt \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set to_fix 0
foreach key {setup_fault hold_fault electrical antenna router_markers} {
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
# Repair works on the extracted parasitics; a net that it changes is estimated from placement
# until it is routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
if {[dict get $found electrical] > 0} {
  set_max_fanout 32 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
}
if {[dict get $found setup_fault]} {
  repair_timing -setup -setup_margin $setup_margin
}
set hold_start [dict create]
foreach inst [$block getInsts] {
  dict set hold_start [$inst getName] 1
}
# Repair stops with RSZ-0060 once it has used its share; the endpoints it leaves short stay
# in the report after the ECO.
if {[dict get $found hold_fault]} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    set handle [open $report_dir/eco.txt a]
    puts $handle "hold repair stopped at its buffer share of $hold_buffer_percent%"
    close $handle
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

# ROUTING
set touched [dict create]
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_to eco_global.txt \
  [list global_route -congestion_iterations 100 -resistance_aware -verbose \
    -congestion_report_file $report_dir/eco_congestion.rpt]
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
puts $handle [format "  %-16s %d" touched_nets [dict size $touched]]
puts $handle [format "  %-16s %d" hold_buffers [llength $hold_buffers]]
close $handle
write_faults after [faults] a
report_to eco_after.txt \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
