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
# Rounded down to whole sites, so that the spine stays within its width.
set core_width [expr {floor((2 * $engine_width + $spine_width) / $site_width + 1e-6) * $site_width}]
# place_macro lifts each engine onto a routing track of its pins, so one row above the last
# engine row keeps it inside the core.
set core_height [expr {ceil(($south_band + 3 * $engine_pitch + $engine_height) / $row_pitch + 1) * $row_pitch}]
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
dict for {slot budget} $engine_budgets {
  set x [expr {[dict get $budget column] eq "west" ? $core_x0 : $spine_x1}]
  set y [expr {$core_y0 + $south_band + [dict get $budget row] * $engine_pitch}]
  place_macro -macro_name [dict get $budget instance] -location [list $x $y] -orientation [dict get $budget orientation]
}
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

# PINS
set tracks [free_tracks $pin_layer [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] $strap5 $core_x0]
spread_pins $pin_order $tracks $pin_layer $pin_edge $pin_length

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set extra_taps [place_missing_taps $tap_cell $tap_distance]
puts "Taps placed by script: $extra_taps"

# STATIONS
# Each station register stands in the spine beside the engine pin that it drives or reads,
# in the nearest free row, inside the row's end cap. Global placement holds them there, and
# legalization and repair then move them with the other cells. The east column is aligned
# for the wider scan flop that replaces each register.
set dbu [$block getDbUnitsPerMicron]
set site_step [[site_master $site_name] getWidth]
set row_step [[site_master $site_name] getHeight]
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set spine_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= round($spine_x0 * $dbu) && [$box xMax] <= round($spine_x1 * $dbu)} {
    dict set spine_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set held 0
for {set slot 0} {$slot < 8} {incr slot} {
  set engine [$block findInst u_engine$slot]
  set taken [dict create]
  foreach iterm [$engine getITerms] {
    set register [pin_register $iterm "u_station$slot.*"]
    if {$register eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_row [expr {round((([$pin yMin] + [$pin yMax]) / 2.0 - [$core yMin]) / $row_step - 0.5)}]
    for {set step 0} {$step < 400} {incr step} {
      set index [expr {$pin_row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      set y [expr {[$core yMin] + $index * $row_step}]
      if {[dict exists $spine_rows $y] && ![dict exists $taken $y]} {
        break
      }
    }
    if {$step == 400} {
      error "no spine row is free beside pin [[$iterm getMTerm] getName] of u_engine$slot"
    }
    dict set taken $y 1
    lassign [dict get $spine_rows $y] row_x0 row_x1 orient
    if {$slot < 4} {
      set x [expr {$row_x0 + $tap_width}]
    } else {
      set master [$register getMaster]
      set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
      if {$twin ne "NULL"} {
        set master $twin
      }
      set x [expr {$row_x0 + (($row_x1 - $tap_width - [$master getWidth] - $row_x0) / $site_step) * $site_step}]
    }
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr held
  }
}
puts "Station registers held beside their pins: $held"

# ROW GAPS
# A cell in a row gap beside an engine reaches the south band only over the engines, where
# the top has M7 alone. Global placement keeps cells out of the gaps, except in the spine,
# while legalization may still put repair buffers there.
set west_rows [lsort -integer -index 1 [lmap budget [dict values $engine_budgets] {
  if {[dict get $budget column] ne "west"} continue
  set box [[$block findInst [dict get $budget instance]] getBBox]
  list [$box xMax] [$box yMin] [$box yMax]
}]]
set gaps 0
for {set i 1} {$i < [llength $west_rows]} {incr i} {
  lassign [lindex $west_rows [expr {$i - 1}]] x_west - lower_top
  lassign [lindex $west_rows $i] - upper_bottom -
  [odb::dbBlockage_create $block [$core xMin] $lower_top $x_west $upper_bottom] setSoft
  [odb::dbBlockage_create $block [expr {round($spine_x1 * $dbu)}] $lower_top [$core xMax] $upper_bottom] setSoft
  incr gaps 2
}
puts "Row gap blockages: $gaps"

# SPINE ROUTES
# Between the band and the first row gap the spine has no vertical track to spare. The sample
# and configuration nets of the stations above that gap therefore rise on M7 over the engines
# beside the spine and turn into it in a row gap. A repeater stands at each turn: in
# the band below the column's trunk and in every gap that the net passes. The route stage
# keeps their nets out of repair, so that path and wire stay as planned here. Scan insertion
# must reconnect the stations' registers first.
set trunk_offset 20.0                            ;# from the spine's edge, over each column
set repeater_pitch 3.0
set repeater_cell BUFx4_ASAP7_75t_L
set inbound_registers {smp_valid_out smp_frame_out smp_integ_out smp_data_out cfg_unity_out rdo_ready_out
  cfg_valid_out cfg_write_out cfg_addr_out cfg_wdata_out}

set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_width [$repeater_master getWidth]
set engine_boxes [dict create]
dict for {slot budget} $engine_budgets {
  dict set engine_boxes [dict get $budget column],[dict get $budget row] [[$block findInst [dict get $budget instance]] getBBox]
}
set halo [expr {round($engine_halo * $dbu)}]

# Repeater sites: level 0 is the band's top rows, level g the gap below engine row g.
proc spine_sites {column level} {
  global block dbu engine_boxes halo spine_x0 spine_x1 trunk_offset repeater_pitch repeater_width row_step
  set upper [dict get $engine_boxes $column,$level]
  set y_top [expr {[$upper yMin] - $halo}]
  if {$level == 0} {
    set y_bottom [expr {$y_top - 10 * $row_step}]
  } else {
    set y_bottom [expr {[[dict get $engine_boxes $column,[expr {$level - 1}]] yMax] + $halo}]
  }
  if {$column eq "west"} {
    set trunk [expr {round(($spine_x0 - $trunk_offset) * $dbu)}]
    set step [expr {-round($repeater_pitch * $dbu)}]
  } else {
    set trunk [expr {round(($spine_x1 + $trunk_offset) * $dbu)}]
    set step [expr {round($repeater_pitch * $dbu)}]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_bottom && [$box yMax] <= $y_top && [$box xMin] < $trunk && [$box xMax] > $trunk} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] >= $y_bottom && [$box yMax] <= $y_top} {
        lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
  }
  set sites {}
  for {set column_index 0} {$column_index < 40} {incr column_index} {
    foreach row $rows {
      lassign $row y row_x0 row_x1 orient site
      set x [expr {$trunk + $column_index * $step}]
      set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      if {$x < $row_x0 || $x + $repeater_width > $row_x1} {
        continue
      }
      set clear 1
      foreach other $taken {
        lassign $other other_y other_x0 other_x1
        if {$other_y == $y && $x < $other_x1 + $site && $x + $repeater_width + $site > $other_x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend sites [list $x $y $orient]
      }
    }
  }
  return $sites
}

set free_sites [dict create]
foreach column {west east} {
  foreach level {0 1 2 3} {
    dict set free_sites $column,$level [spine_sites $column $level]
  }
}

proc add_spine_repeater {loads column level} {
  global block free_sites repeater_cell spine_repeaters
  set sites [dict get $free_sites $column,$level]
  if {[llength $sites] == 0} {
    error "no repeater site left in the $column column at level $level"
  }
  lassign [lindex $sites 0] x y orient
  dict set free_sites $column,$level [lrange $sites 1 end]
  insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name spine_repeater -net_name spine_route
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set repeater [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  lappend spine_repeaters $repeater
}

set inbound [dict create]
set planned_nets 0
set spine_repeaters {}
dict for {slot budget} $engine_budgets {
  set row [dict get $budget row]
  if {$row == 0} {
    continue
  }
  set column [dict get $budget column]
  foreach name $inbound_registers {
    foreach register [get_cells -quiet "u_station$slot.${name}*_reg"] {
      set pin [get_pins -of_objects $register -filter "name == D"]
      dict lappend inbound [list $column [get_full_name [get_nets -of_objects $pin]]] [list $row $pin]
    }
  }
}
dict for {key loads} $inbound {
  set column [lindex $key 0]
  set pins [lmap load $loads {lindex $load 1}]
  add_spine_repeater $pins $column 0
  for {set level 1} {$level <= 3} {incr level} {
    set pins {}
    foreach load $loads {
      if {[lindex $load 0] >= $level} {
        lappend pins [lindex $load 1]
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    add_spine_repeater $pins $column $level
  }
  incr planned_nets
}
puts "Spine routes planned: $planned_nets nets, [llength $spine_repeaters] repeaters"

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
