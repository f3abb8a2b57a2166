# Run by make top-eco top_ECO_SCRIPT=flow/bagworm_spec/eco_vt.tcl, in place of eco.tcl, on a routed top
# whose remaining setup misses are small (trial E17c, on D6's database). Its guard that no cell moved
# or changed its footprint has not been seen to fail.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# THRESHOLD-VOLTAGE ECO
# Swaps cells between the kit's threshold-voltage flavours only. The flavours share their
# layout and pins, so no cell moves and no wire changes, and the extracted parasitics stay
# valid.
file mkdir $build_dir/eco
extract_corners $build_dir/eco/before.spef
set found [dict remove [faults] port_buffers]
write_report before $found w
report_eco_timing eco_before.txt {report_tns -max -digits 1}
set before [cell_states]

# Every signal wire is copied aside first: with the incremental global route started, a swap
# took the wires off the swapped cell's nets (E17a, E17b: 27 nets open at sign-off). Nets that
# lost theirs get the copy back after the swaps.
set kept_wires 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getGlobalWire] ne "NULL"} {
    error "net [$net getName] already has a global wire"
  }
  [odb::dbWire_create $net 1] append $wire
  incr kept_wires
}

# A cell swap marks its nets for the global router, which must hold the routed state first.
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $global_route_top_layer 1.0
global_route -start_incremental

# SETUP: faster flavours on the failing paths.
if {[dict get $found setup_fault]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
}

# HOLD: not repaired here; the timer's path objects stopped the session in a first try.
# The incremental global route is not ended: ending it took the wires off the 27 nets of the
# swapped cells (trial E17, opens at sign-off), and no net needs a new route.

set restored {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    [odb::dbWire_create $net] append $copy
    lappend restored [$net getName]
  }
  odb::dbWire_destroy $copy
  incr routed
}
if {$routed != $kept_wires} {
  error "$kept_wires routed nets before the swaps, $routed after"
}
add_report_line [format "  %-16s %d %s" restored_wires [llength $restored] $restored]

# No cell may have moved or changed its footprint.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  lassign [dict get $before [$inst getName]] master location
  if {[$inst getLocation] ne $location} {
    error "[$inst getName] moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_(SL|L|R)$} $now {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]} {
      error "[$inst getName] changed from $master to $now"
    }
    incr changed
  }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $before]} {
  error "cells were added or removed"
}
add_report_line edits
add_report_line [format "  %-16s %d" swapped_cells $changed]
file copy -force $report_dir/hold_buffers_route.txt $report_dir/hold_buffers_eco.txt
save_stage 8_eco
write_report after [dict remove [faults] port_buffers] a
report_eco_timing eco_after.txt {report_tns -max -digits 1}
