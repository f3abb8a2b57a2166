source $::env(FLOW_DIR)/platform.tcl

set design $::env(DESIGN)
set level_dir $::env(FLOW_DIR)/$design
set build_dir $::env(LEVEL_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Hardened blocks that a level instantiates add their views here.
set level_lefs {}
proc level_libs {corner} {
  return {}
}
source $level_dir/settings.tcl

# Routing and repair depend on the thread count, so each level pins its own.
set_thread_count $flow_threads

suppress_message STA 1212

proc read_kit_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs
  global level_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty $lib
  }
}

proc load_stage {odb {corner SS}} {
  global macro_libs
  read_db $odb
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

proc report_to {file args} {
  global report_dir
  set handle [open $report_dir/$file w]
  close $handle
  foreach command $args {
    uplevel 1 [list tee -append -quiet -file $report_dir/$file $command]
  }
}

proc cell_summary {file} {
  global report_dir
  set block [ord::get_db_block]
  set counts [dict create total 0 L 0 R 0 SL 0 flops 0 clock_gates 0 taps 0 macros 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts total
    set area [expr {$area + [master_area $master]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
  }
  set handle [open $report_dir/$file w]
  dict for {key value} $counts {
    puts $handle [format "%-12s %d" $key $value]
  }
  puts $handle [format "%-12s %.1f" cell_area_um2 $area]
  set total [dict get $counts total]
  if {$total > 0} {
    puts $handle [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]]
  }
  close $handle
}

proc macro_of {wrapper} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rows that the tap insertion left without a tap get one every tap distance.
proc place_missing_taps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= $x_min && $x < $x_max} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set step [expr {int($distance * [$block getDbUnitsPerMicron])}]
    set length [expr {$x_max - $x_min}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x_min + ($length * (2 * $i + 1)) / (2 * $count)}]
      set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
      set x [expr {min($x, $x_max - [$master getWidth])}]
      set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
  return $added
}

proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc netlist_areas {} {
  set areas [dict create cell_area 0.0 macro_area 0.0 tap_area 0.0 sram_inputs 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set areas macro_area [expr {[dict get $areas macro_area] + [master_area $master]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
          dict incr areas sram_inputs
        }
      }
    } elseif {[string match TAPCELL* [$master getName]]} {
      dict set areas tap_area [expr {[dict get $areas tap_area] + [master_area $master]}]
    } else {
      dict set areas cell_area [expr {[dict get $areas cell_area] + [master_area $master]}]
    }
  }
  return $areas
}

proc site_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Routing tracks of a layer between lo and hi that keep clear of its supply straps. Strap
# offsets count from the core origin along the same axis.
proc free_tracks {layer lo hi strap core_origin} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set band [expr {2 * [dict get $strap -width] + [dict get $strap -spacing]}]
  set keep_clear 0.1
  set tracks {}
  foreach dbu_position $positions {
    set position [microns $dbu_position]
    if {$position < $lo || $position > $hi} {
      continue
    }
    set phase [expr {fmod($position - $core_origin - [dict get $strap -offset] + $keep_clear, [dict get $strap -pitch])}]
    if {$phase < 0} {
      set phase [expr {$phase + [dict get $strap -pitch]}]
    }
    if {$phase > $band + 2 * $keep_clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Pins spread evenly over the given tracks, in list order.
proc spread_pins {pins tracks layer edge length} {
  set die [[ord::get_db_block] getDieArea]
  set stride [expr {double([llength $tracks]) / [llength $pins]}]
  if {$stride < 1} {
    error "[llength $pins] pins do not fit on [llength $tracks] tracks"
  }
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set track [lindex $tracks [expr {int(($i + 0.5) * $stride)}]]
    switch $edge {
      east {set location [list [expr {[microns [$die xMax]] - $length / 2.0}] $track]; set size [list $length $width]}
      west {set location [list [expr {[microns [$die xMin]] + $length / 2.0}] $track]; set size [list $length $width]}
      south {set location [list $track [expr {[microns [$die yMin]] + $length / 2.0}]]; set size [list $width $length]}
      north {set location [list $track [expr {[microns [$die yMax]] - $length / 2.0}]]; set size [list $width $length]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops that take an input port to D, or drive an output port from QN, through port buffers
# and inverters only, with those buffers and inverters. With a gate allowance of 1, an input
# may also pass one logic gate whose output goes to a flop's D alone (a synchronous reset's
# AND), and the gate counts with its flop.
proc port_registers {{gates 0}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list [list $net 0]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry current used
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
            lappend found $inst
            lappend nets [list [output_net $inst] $used]
          } elseif {$used < $gates && [$iterm isInputSignal] && ![is_flop $inst]
                    && ![[$inst getMaster] isBlock] && [gate_to_flop $inst] ne ""} {
            lappend found $inst [gate_to_flop $inst]
          }
        }
      }
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend found $inst
        break
      }
      if {![is_repeater $inst]} {
        break
      }
      lappend found $inst
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  return [lsort -unique $found]
}

# The flop whose D a gate's output drives alone, or "".
proc gate_to_flop {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
    return [$load getInst]
  }
  return ""
}

# The register behind a block pin, on the pin's net or past one repeater, among the
# instances whose names match a pattern.
proc pin_register {iterm pattern} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach other [$current getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst]} {
          continue
        }
        if {[is_flop $inst] && [[$other getMTerm] getName] in {D QN} && [string match $pattern [$inst getName]]} {
          return $inst
        }
        if {[is_repeater $inst]} {
          if {[$other isInputSignal]} {
            lappend next_frontier [output_net $inst]
          } else {
            lappend next_frontier [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return NULL
}

proc place_in_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# Cells that the floorplan held in place, other than taps, are freed for legalization.
proc release_held_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
