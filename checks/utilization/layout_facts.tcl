source $::env(FLOW_DIR)/platform.tcl

# DATABASE
# A DEF is read over the kit's LEF files and any others named.
set layout $::env(FACTS_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(FACTS_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(FACTS_OUT) w]

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# AREAS
# Cells exclude taps, fill and decap. Hold buffers are named by the level's flow.
set core [$block getCoreArea]
puts $handle [format "core_area_um2 %.3f" [area $core]]
set areas [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0 slvt_cell 0.0]
set counts [dict create cell 0 tap 0 macro 0 fill 0 slvt_cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [$master isFiller]} {
    set kind fill
  } else {
    set kind cell
    if {[string match *_SL $name]} {
      dict incr counts slvt_cell
      dict set areas slvt_cell [expr {[dict get $areas slvt_cell] + $size}]
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $size}]
}
foreach kind [dict keys $counts] {
  puts $handle [format "${kind}_count %d" [dict get $counts $kind]]
  puts $handle [format "${kind}_area_um2 %.3f" [dict get $areas $kind]]
}

# HOLD BUFFERS
if {$::env(FACTS_HOLD_BUFFERS) ne ""} {
  set list [open $::env(FACTS_HOLD_BUFFERS)]
  set hold_area 0.0
  set hold_count 0
  foreach name [split [read $list] "\n"] {
    if {[string trim $name] eq ""} {
      continue
    }
    set inst [$block findInst [string trim $name]]
    if {$inst eq "NULL"} {
      error "hold buffer [string trim $name] is not in $layout"
    }
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr hold_count
  }
  close $list
  puts $handle [format "hold_buffer_count %d" $hold_count]
  puts $handle [format "hold_buffer_area_um2 %.3f" $hold_area]
}

# MACRO OUTLINES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
puts $handle "complete 1"
close $handle
