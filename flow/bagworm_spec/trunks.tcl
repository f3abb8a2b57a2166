# PLANNED TRUNKS
# The floorplan plans the stations' sample and configuration nets on M7 trunks over the engines
# beside the spine, with a repeater in the band's top rows and in each row gap. The global
# router does not keep to that plan (probe P12): most planned segments climb the spine on M2
# and M3, and some run round engine 4 along the die's edge. Each planned segment, and each
# other net of the same shape, therefore gets its path as guides for the detailed router: a
# stack at each end and one M7 trunk, three gcells wide, over a column that no M7 strap covers.
# A net qualifies when its two farthest pins lie at least 50 um apart in y and within 20 um in
# x, and any other pin lies within 12 um in y of one of them, so that it joins that end's stack.
proc gcell_index {lines value} {
  set index 0
  while {$index < [llength $lines] - 1 && [lindex $lines [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}
proc m7_straps {} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -unique $straps]
}
proc plan_trunk {net straps} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      return 0
    }
    lappend pins [list $x $y [gcell_index $xs $x] [gcell_index $ys $y]]
  }
  set pins [lsort -integer -index 1 $pins]
  set lower [lindex $pins 0]
  set upper [lindex $pins end]
  if {abs([lindex $lower 0] - [lindex $upper 0]) > 20000 || [lindex $upper 1] - [lindex $lower 1] < 50000} {
    return 0
  }
  set lower_pins [list $lower]
  set upper_pins [list $upper]
  foreach pin [lrange $pins 1 end-1] {
    if {[lindex $pin 1] - [lindex $lower 1] <= 12000} {
      lappend lower_pins $pin
    } elseif {[lindex $upper 1] - [lindex $pin 1] <= 12000} {
      lappend upper_pins $pin
    } else {
      return 0
    }
  }
  # The trunk's columns: the three nearest the upper end that no strap comes within a track of.
  set column -1
  set pitch [[$tech findLayer M7] getPitch]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10} {
    set candidate [expr {[lindex $upper 2] - 1 + $step}]
    set x0 [lindex $xs $candidate]
    set x1 [lindex $xs [expr {$candidate + 3}]]
    set clear 1
    foreach strap $straps {
      if {[lindex $strap 0] < $x1 + $pitch && [lindex $strap 1] > $x0 - $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set column $candidate
      break
    }
  }
  if {$column < 0} {
    return 0
  }
  $net clearGuides
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set boxes {}
  foreach end [list $lower_pins $upper_pins] {
    set c0 $column
    set c1 [expr {$column + 2}]
    set r0 [lindex $end 0 3]
    set r1 $r0
    foreach pin $end {
      set c0 [expr {min($c0, [lindex $pin 2])}]
      set c1 [expr {max($c1, [lindex $pin 2])}]
      set r0 [expr {min($r0, [lindex $pin 3])}]
      set r1 [expr {max($r1, [lindex $pin 3])}]
    }
    set box [odb::new_Rect [lindex $xs [expr {$c0 - 1}]] [lindex $ys [expr {$r0 - 1}]] \
      [lindex $xs [expr {$c1 + 2}]] [lindex $ys [expr {$r1 + 2}]]]
    lappend boxes $box
    for {set index 0} {$index < 7} {incr index} {
      set layer [$tech findLayer [lindex $layers $index]]
      set via [$tech findLayer [lindex $layers [expr {min($index + 1, 6)}]]]
      set guide [odb::dbGuide_create $net $layer $via $box 0]
      if {$index == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  set trunk [odb::new_Rect [lindex $xs $column] [[lindex $boxes 0] yMin] [lindex $xs [expr {$column + 3}]] \
    [[lindex $boxes 1] yMax]]
  set m7 [$tech findLayer M7]
  odb::dbGuide_create $net $m7 $m7 $trunk 0
  return 1
}

# Plans every qualifying net of a spine repeater and of the given extra nets; returns the
# planned nets and those left to the global route.
proc plan_spine_trunks {extra} {
  set block [ord::get_db_block]
  set straps [m7_straps]
  set candidates $extra
  foreach inst [$block getInsts] {
    if {[string match spine_repeater* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend candidates [$net getName]
        }
      }
    }
  }
  set planned {}
  set unplanned {}
  foreach name [lsort -unique $candidates] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [plan_trunk $net $straps]} {
      lappend planned $name
    } else {
      lappend unplanned $name
    }
  }
  return [list $planned $unplanned]
}
