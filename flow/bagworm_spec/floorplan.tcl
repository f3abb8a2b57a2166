set block [ord::get_db_block]

# OUTLINE
# Two columns of four engines around the spine, above the south band.
set engine [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set site_width [microns [[site_master $site_name] getWidth]]
set row_pitch [microns [[site_master $site_name] getHeight]]
set engine_pitch [expr {ceil(($engine_height + $engine_row_gap) / $row_pitch) * $row_pitch}]
set south_band [expr {ceil($south_band / $row_pitch) * $row_pitch}]
set core_width [expr {ceil((2 * $engine_width + $spine_width) / $site_width) * $site_width}]
set core_height [expr {ceil(($south_band + 3 * $engine_pitch + $engine_height) / $row_pitch) * $row_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $core_margin + $top_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $top_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set spine_x0 [expr {$core_x0 + $engine_width}]
set spine_x1 [expr {$core_x1 - $engine_width}]

# ENGINES
for {set slot 0} {$slot < 8} {incr slot} {
  set row [expr {$slot % 4}]
  set y [expr {$core_y0 + $south_band + $row * $engine_pitch}]
  if {$slot < 4} {
    place_macro -macro_name u_engine$slot -location [list $core_x0 $y] -orientation R0
  } else {
    place_macro -macro_name u_engine$slot -location [list $spine_x1 $y] -orientation MY
  }
}
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

# STATIONS
# Each station's registers stay in the spine beside the pins of its engine.
for {set slot 0} {$slot < 8} {incr slot} {
  set box [[$block findInst u_engine$slot] getBBox]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_station$slot.*" [$inst getName]]} {
      lappend members $inst
    }
  }
  place_in_region station$slot [list $spine_x0 [microns [$box yMin]] $spine_x1 [microns [$box yMax]]] $members
}

# PINS
set tracks [free_tracks $pin_layer [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] $strap5 $core_x0]
spread_pins $pin_order $tracks $pin_layer $pin_edge $pin_length

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set extra_taps [place_missing_taps $tap_cell $tap_distance]
puts "Taps placed by script: $extra_taps"

# SIZE REPORT
set areas [netlist_areas]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set handle [open $report_dir/floorplan_sizing.txt w]
puts $handle [format "%-32s %.2f" die_width_um $die_width]
puts $handle [format "%-32s %.2f" die_height_um $die_height]
puts $handle [format "%-32s %.2f" aspect_ratio [expr {$die_height / $die_width}]]
puts $handle [format "%-32s %.1f" synthesized_cell_area_um2 [dict get $areas cell_area]]
puts $handle [format "%-32s %.1f" engine_area_um2 [dict get $areas macro_area]]
puts $handle [format "%-32s %.1f" free_area_um2 [expr {$core_area - [dict get $areas macro_area]}]]
puts $handle [format "%-32s %.1f" floorplan_utilization_pct [expr {100.0 * ([dict get $areas cell_area] + [dict get $areas macro_area] + [dict get $areas tap_area]) / $core_area}]]
close $handle
