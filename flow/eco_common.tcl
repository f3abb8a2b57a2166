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
# The kit has one set of extraction rules, which serves both corners. Extraction rewrites
# every signal wire in its own order and drops vias and patches on the way (on R14's routed
# engine, 1.28 million wire elements became 0.23 million). Each wire is therefore kept as its
# net's global wire meanwhile and put back afterwards, so that the routing stays as it was.
proc extract_corners {spef} {
  global platform_dir corners
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      error "net [$net getName] already has a global wire"
    }
    [odb::dbWire_create $net 1] append $wire
    lappend kept $net
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  foreach net $kept {
    odb::dbWire_destroy [$net getWire]
    set copy [$net getGlobalWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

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

proc any_fault {found keys} {
  foreach key $keys {
    if {[dict get $found $key] > 0} {
      return 1
    }
  }
  return 0
}

# REPORTS
proc write_report {label values mode} {
  global report_dir
  set handle [open $report_dir/eco.txt $mode]
  puts $handle $label
  dict for {key value} $values {
    puts $handle [format "  %-16s %s" $key $value]
  }
  close $handle
}

proc add_report_line {line} {
  global report_dir
  set handle [open $report_dir/eco.txt a]
  puts $handle $line
  close $handle
}

proc report_eco_timing {file args} {
  report_to $file {*}$args \
    {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
    {report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -digits 1} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# An ECO with nothing to fix writes the routed database unchanged.
proc keep_routed_database {} {
  global report_dir
  add_report_line "nothing to fix, database unchanged"
  file copy -force $report_dir/hold_buffers_route.txt $report_dir/hold_buffers_eco.txt
  save_stage 8_eco
}

# EDITS
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Repair leaves a few endpoints short of hold (RSZ-0064). Each gets a delay buffer in
# front of its data pin, a round at a time, while its setup slack allows.
proc mend_hold {cell setup_room rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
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
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name hold_eco -net_name hold_eco_net
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
}

# Unchanged cells are locked, so that legalization moves only new and resized ones. Returns
# the cells that are new, resized or moved.
proc legalize_changed {before args} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement {*}$args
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
  return [lsort -unique $changed]
}

proc signal_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

proc write_hold_buffers {hold_start} {
  global report_dir
  set block [ord::get_db_block]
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
  return $hold_buffers
}
