source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# The top's ECO reroutes only the nets that it touches and keeps every other wire. A new
# global route of every net (R13, R14) detoured other nets through the spine, and the
# reroute undid part of the repair: hold repaired to its margin read -32.7 ps afterwards.

# The incremental global route must see the route stage's grid, which reaches one layer
# above the detailed router's top with all of that layer's tracks held back. Otherwise it
# takes every layer over the engines as blocked and detours the touched nets again.
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $global_route_top_layer 1.0

# Repair may not add more hold buffers than this share of the cells. The specification's
# limit is 10% of cell area for all hold buffers, and the route stage leaves about 5%.
set hold_buffer_percent 6

# PARASITICS
file mkdir $build_dir/eco
extract_corners $build_dir/eco/before.spef

# FAULTS
# The route stage buffers every output port, so that check is the engine's alone.
set found [dict remove [faults] port_buffers]
write_report before $found w
report_eco_timing eco_before.txt {report_tns -max -digits 1}
if {![any_fault $found {setup_fault hold_fault electrical antenna router_markers}]} {
  keep_routed_database
  exit
}

# EDITS
# Repair works on the extracted parasitics; a net that it changes is estimated from placement
# until it is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
if {[dict get $found electrical] > 0} {
  set_max_fanout 32 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
}
if {[dict get $found setup_fault]} {
  repair_timing -setup -setup_margin $setup_margin
}
set hold_start [instance_names]
# Repair stops with RSZ-0060 once it has used its share; the endpoints it leaves short stay
# in the report after the ECO.
if {[dict get $found hold_fault]} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    add_report_line "hold repair stopped at its buffer share of $hold_buffer_percent%"
  } else {
    mend_hold BUFx2_ASAP7_75t_R 20.0 4
  }
}

# PLACEMENT
# A cell that legalization moves far takes its nets along and drags the reroute into
# crowded rows. The bound is widened only when the placer cannot keep it. It is not a hard
# limit (on R14's engine one cell moved 13.8 um under a bound of 5 um), so the largest move
# is measured and reported.
set repaired [cell_states]
foreach limit {5 10 none} {
  set options [expr {$limit eq "none" ? {} : [list -max_displacement $limit]}]
  if {![catch {legalize_changed $before {*}$options} changed]} {
    break
  }
  if {$limit eq "none"} {
    error $changed
  }
}
set displacement 0
foreach inst $changed {
  lassign [lindex [dict get $repaired [$inst getName]] 1] x0 y0
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}

# ROUTING
# A net loses its wires when its pins changed or one of its cells moved or took another
# footprint. A swap between threshold voltages keeps the pins' shapes, so those nets keep
# their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted_cells {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[$inst getLocation] eq $location && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
      continue
    }
  }
  lappend rerouted_cells $inst
}
set touched [dict merge $touched [signal_nets_of $rerouted_cells]]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_to eco_global.txt \
  [list global_route -end_incremental -congestion_iterations 100 -resistance_aware -verbose \
    -congestion_report_file $report_dir/eco_congestion.rpt]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The router can stop with DRT-1231 on a pin that lost its access point next to a new or
# moved cell, on a net that was not touched. That net loses its wires too, and the router
# runs again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $report_dir/eco_detailed.txt [list detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set handle [open $report_dir/eco_detailed.txt]
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $handle]]
  close $handle
  set stranded {}
  foreach word [regsub -all {[^A-Za-z0-9_./\[\]$]+} [join $lines " "] " "] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
      lappend stranded [$net getName]
    }
  }
  if {$attempt == 3 || [llength $stranded] == 0} {
    error $message
  }
  add_report_line "detailed route stopped with DRT-1231, wires removed from: [lsort -unique $stranded]"
}
global_connect
set hold_buffers [write_hold_buffers $hold_start]
save_stage 8_eco

# REPORTS
extract_corners $build_dir/eco/after.spef
add_report_line edits
add_report_line [format "  %-16s %d" changed_cells [llength $changed]]
add_report_line [format "  %-16s %d" touched_nets [dict size $touched]]
add_report_line [format "  %-16s %d" hold_buffers [llength $hold_buffers]]
add_report_line [format "  %-16s %.2f" max_move_um [microns $displacement]]
write_report after [dict remove [faults] port_buffers] a
report_eco_timing eco_after.txt {report_tns -max -digits 1}
