set block [ord::get_db_block]

# SIZING
# The core height is set so that the synthesized cells, grown by the tree and repair, the
# hold buffers expected on every SRAM input and the macros fill the target utilization.
set areas [netlist_areas]
set buffer [[ord::get_db] findMaster $hold_buffer_cell]
set hold_area [expr {[dict get $areas sram_inputs] * $hold_buffers_per_sram_input * [master_area $buffer]}]
set required_area [expr {([dict get $areas cell_area] * $growth_factor + $hold_area + [dict get $areas macro_area]) / $target_utilization}]
set row_pitch [microns [[site_master $site_name] getHeight]]
set core_height [expr {ceil($required_area / ($die_width - 2 * $core_margin) / $row_pitch) * $row_pitch}]
set die_height [expr {$core_height + 2 * $core_margin}]

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# MACRO ROW
# The row stands in the middle of the core height, with full-width rows above and below it
# for the nets that do not fit over the macros.
set macro_height [microns [[[macro_of u_pp0] getMaster] getHeight]]
set rows_below [expr {round(($core_y1 - $core_y0 - $macro_height) / 2.0 / $row_pitch)}]
set macro_y [expr {$core_y0 + $rows_below * $row_pitch}]

set fixed_width 0.0
foreach entry $macro_row {
  if {[llength $entry] == 2 && [string match u_* [lindex $entry 0]]} {
    set fixed_width [expr {$fixed_width + [microns [[[macro_of [lindex $entry 0]] getMaster] getWidth]]}]
  } elseif {[llength $entry] == 2} {
    set fixed_width [expr {$fixed_width + [lindex $entry 1]}]
  }
}
set main_logic_width [expr {$core_x1 - $core_x0 - $fixed_width}]

set x $core_x0
foreach entry $macro_row {
  lassign $entry name value
  if {[string match u_* $name]} {
    set inst [macro_of $name]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $value
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  } elseif {$value ne ""} {
    set x [expr {$x + $value}]
  } else {
    set main_logic_x $x
    set x [expr {$x + $main_logic_width}]
  }
}

set gain [macro_of $gain_macro]
set gain_height [microns [[$gain getMaster] getHeight]]
set gain_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $gain_height) / 2.0 / $row_pitch) * $row_pitch}]
place_macro -macro_name [$gain getName] -location [list [expr {$main_logic_x + $gain_offset}] $gain_y] \
  -orientation $gain_orientation

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + round($pin_edge_halo * [$block getDbUnitsPerMicron])}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - round($pin_edge_halo * [$block getDbUnitsPerMicron])}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# PORT REGISTERS
# The registers behind the ports stand in a band along the pin edge: in front of u_acc's
# pins and in the rows above and below it. A register whose input passes one gate first (the
# synchronous reset's AND in front of u_integrator's access_valid and ready) stands there
# too, with its gate: left out, access_valid's was placed 108 um from cfg_valid's pin, and
# with the clock tree trimmed the path missed its share by 15.9 ps (routed, SS).
set acc_x0 [microns [[[macro_of u_acc] getBBox] xMin]]
set band [list [expr {$acc_x0 - $pin_edge_halo - $port_register_depth}] $core_y0 $core_x1 $core_y1]
set port_register_count [place_in_region port_registers $band [port_registers 1]]
puts "Port registers in the pin band: $port_register_count"

# PINS
# Pins stand on M6 tracks between the supply straps, spread evenly along the edge, with the
# clock at its middle.
set tracks [free_tracks $pin_layer [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}] $strap6 $core_y0]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set clock_track [lindex $tracks 0]
foreach y $tracks {
  if {abs($y - $middle) < abs($clock_track - $middle)} {
    set clock_track $y
  }
}
spread_pins [list $engine_clock_pin] [list $clock_track] $pin_layer $pin_edge $pin_length
spread_pins $pin_order [lsearch -all -inline -not -exact -real $tracks $clock_track] $pin_layer $pin_edge $pin_length

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set extra_taps [place_missing_taps $tap_cell $tap_distance]
puts "Taps placed by script: $extra_taps"

# SIZE CHECK
set areas [netlist_areas]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed_area [expr {[dict get $areas cell_area] + [dict get $areas macro_area] + [dict get $areas tap_area]}]
set predicted [expr {100.0 * ($placed_area + [dict get $areas cell_area] * ($growth_factor - 1) + $hold_area) / $core_area}]
set handle [open $report_dir/floorplan_sizing.txt w]
puts $handle [format "%-32s %.1f" synthesized_cell_area_um2 [dict get $areas cell_area]]
puts $handle [format "%-32s %d" sram_inputs [dict get $areas sram_inputs]]
puts $handle [format "%-32s %.1f" hold_buffer_area_um2 $hold_area]
puts $handle [format "%-32s %.1f" macro_area_um2 [dict get $areas macro_area]]
puts $handle [format "%-32s %.1f" tap_area_um2 [dict get $areas tap_area]]
puts $handle [format "%-32s %.2f" die_width_um $die_width]
puts $handle [format "%-32s %.2f" die_height_um $die_height]
puts $handle [format "%-32s %.1f" core_area_um2 $core_area]
puts $handle [format "%-32s %.1f" floorplan_utilization_pct [expr {100.0 * $placed_area / $core_area}]]
puts $handle [format "%-32s %.1f" predicted_final_utilization_pct $predicted]
puts $handle [format "%-32s %.1f" target_utilization_pct [expr {100.0 * $target_utilization}]]
close $handle
