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

# HOLD BUFFERS ON SETUP PATHS
# Hold repair before the route buffered some scan paths on the net that they share with a
# functional path: in R15 three or four hold buffers, about 90 ps at SS, stood between each
# configuration register of the router and its spine repeaters, for a scan input that had
# 30 ps of hold slack. Those buffers come out, and the hold repair below delays only the
# loads that need it.
set misplaced_holds [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $setup_margin -scenes SS] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> inst]} {
      dict set misplaced_holds $inst 1
    }
  }
}
# The buffers are taken out by hand: remove_buffers merges nets in a way that the incremental
# global route cannot follow (GRT-0703), while pins moved one at a time mark their nets for it.
proc remove_hold_buffer {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0
      || [$input_net isDoNotTouch] || [$output_net isDoNotTouch]} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}
set removed_holds 0
foreach name [dict keys $misplaced_holds] {
  incr removed_holds [remove_hold_buffer [$block findInst $name]]
}
add_report_line [format "  %-16s %d of %d" removed_hold_buffers $removed_holds [dict size $misplaced_holds]]

# CLOCK GATES
# A clock gate whose output breaks the slew limit is sized up until it meets it with a
# quarter to spare. In R15 an ICGx1 drove a 21 fF clock net at 357 ps, so its registers
# were clocked about 90 ps after the spine stations that they feed.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc max_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_limit [expr {0.75 * 320.0}]
set resized_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set index [lsearch $gate_sizes $master]
  if {$index < 0} {
    continue
  }
  set pin [get_pins [$inst getName]/GCLK]
  set net [get_nets -of_objects $pin]
  set worst [max_slew $pin]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [max_slew $load])}]
  }
  if {$worst <= 320.0} {
    continue
  }
  while {$index < [llength $gate_sizes] - 1 && $worst > $slew_limit} {
    incr index
    replace_cell [$inst getName] [lindex $gate_sizes $index]
    set worst [max_slew $pin]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [max_slew $load])}]
    }
  }
  lappend resized_gates "[$inst getName] $master [lindex $gate_sizes $index] [format %.0f $worst]"
}
add_report_line [format "  %-16s %s" resized_gates $resized_gates]

# DETOURS
# The nets of 50 um or more whose wire runs over twice their pins' distance are listed. The
# ECO does not route them again: in trial E8a the 19 such nets of R15 (four planned spine
# segments among them, up to 419 um of wire for 128 um of pins) went back into the spine's
# foot, and the incremental global route stopped after 100 rounds with GRT-0232, since the
# wires that it keeps leave no room there. Repair leaves them alone, since their parasitics
# are those of the detour.
set detour_file $build_dir/eco/detours.txt
exec openroad -no_init -no_splash -python -exit [file dirname $::env(FLOW_DIR)]/scripts/route_detours.py \
  $build_dir/7_route.odb $detour_file 50 2
set handle [open $detour_file]
set detours [dict create]
foreach {name length span} [read $handle] {
  dict set detours $name "$length/$span um"
}
close $handle
add_report_line [format "  %-16s %d %s" detoured_nets [dict size $detours] $detours]

# MARKERS
# A net that the router left a marker on loses its wires, and a pin taken off and put back
# makes the incremental global route route it anew.
set reroute [dict create]
set handle [open $report_dir/route_drc.rpt]
foreach {-> name} [regexp -all -inline {net:([^ \n]+)} [read $handle]] {
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name marker
  }
}
close $handle
dict for {name why} $reroute {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  set iterm [lindex [$net getITerms] 0]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
}
add_report_line [format "  %-16s %s" rerouted_nets [dict keys $reroute]]
set held_for_reroute {}
foreach name [dict keys [dict merge $detours $reroute]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_for_reroute $net
  }
}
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

foreach net $held_for_reroute {
  $net setDoNotTouch 0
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
set touched [dict merge $touched [signal_nets_of $rerouted_cells] $reroute]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# With the kept wires fixed, rounds of overflow removal can only move the touched nets, so
# 30 rounds are allowed, and overflow that remains is left to the detailed router and
# reported rather than stopping the stage.
report_to eco_global.txt \
  [list global_route -end_incremental -congestion_iterations 30 -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $report_dir/eco_congestion.rpt]

# PLANNED TRUNKS
# Every planned segment and every detoured net of the same shape gets its path as guides
# (trunks.tcl). The route stage plans them too; here the ECO plans the nets that it routes anew.
source $::env(FLOW_DIR)/bagworm_spec/trunks.tcl
lassign [plan_spine_trunks [dict keys $detours]] planned_trunks unplanned
add_report_line [format "  %-16s %d of %d" planned_trunks [llength $planned_trunks] \
  [expr {[llength $planned_trunks] + [llength $unplanned]}]]
set handle [open $report_dir/eco_trunks.txt w]
puts $handle "planned: $planned_trunks"
puts $handle "left to the global route: $unplanned"
close $handle

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Every signal wire comes off before the detailed route, and the router follows the guides,
# which the incremental global route kept for every net that the ECO did not touch. With the
# kept wires in place, the router stopped with DRT-1231 on a pin of an untouched net, a
# scan input or enable beside the new cells, in every trial on the top (E8b, E8c, E9); each
# stop starts the route again, and in E9 the second came 57 minutes in, at the start of the
# router's third pass. Before the route every pin had its access point; the fault arises
# inside the router. The kept wires saved no time either: E9's first two passes took 28 and
# 27 minutes, the route stage's 31 and 33. Only the touched nets get a new global route, so
# the other nets keep the route stage's layers and paths.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
add_report_line [format "  %-16s %d" cleared_wires $cleared]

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
  # Names keep the backslashes that escape their brackets, as the database stores them.
  foreach word [split [regsub -all {[^A-Za-z0-9_./\[\]$\\]+} [join $lines " "] " "] " "] {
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
