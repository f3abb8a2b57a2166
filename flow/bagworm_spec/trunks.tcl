# PLANNED TRUNKS
# The floorplan plans the stations' sample and configuration nets on M7 trunks over the engines
# beside the spine, with a repeater in the band's top rows and in each row gap. The global
# router does not keep to that plan (probe P12): most planned segments climb the spine on M2
# and M3, and some run round engine 4 along the die's edge. Each planned segment, and each
# other net of the same shape, therefore gets its path as guides for the detailed router: a
# stack at each group of pins and one M7 trunk, three gcells wide, over a column that no M7
# strap covers. A net qualifies when it has two to four pins, its two farthest pins lie at
# least 50 um apart in y and within trunk_max_dx in x, and its pins form no more groups than
# trunk_max_groups, pins within 12 um in y of each other making one group. With three
# groups, a segment with a station register midway (D3: spine_repeater340/A at 379 ps of
# slew) would keep that register on the trunk too; trial D4 planned those 168 segments as
# well, and its router did not converge (below), so they are left to the global route.
set trunk_max_groups 2
# In D5, 85 segments from the band to the first gap had their ends 20 to 40 um apart in x and
# were left to the global route, which ran spine_route326 on 128 um of M4 and 111 um of M7 for
# 143 um between its pins (345 ps of slew at SS). Their stacks in the band's top rows span
# that distance on the lower layers, and no engine lies there.
set trunk_max_dx 40.0
# Below M7 a stack keeps off the engines: in D3 two stacks that reached over an engine left
# M6 shorts against it (spine_route193 at engine 1, spine_route541 at engine 6). A stack's
# M7 spans from its pins to the trunk and one gcell beyond; its lower layers span the same
# columns and rows less every gcell that an engine covers, the pins' own gcells kept. Trial D4
# cut the lower layers to the pins' gcells and one more, and its first router pass left
# 31,346 markers against D3's 14,550, most of them shorts and via spacing on M6 and M7 in the
# narrow stacks. D5 took out only the columns outside its pins that met an engine, and kept
# those between them: spine_route193's stack joined a repeater in the gap below engine 1 to a
# station register 2.8 um above the engine's lower edge, over 4 um of the engine's corner, and
# its router left an M6 short against the engine there.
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
proc engine_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# Whether gcell column c between rows r0 and r1 meets an engine.
proc over_engine {xs ys c r0 r1 engines} {
  set x0 [lindex $xs $c]
  set x1 [lindex $xs [expr {$c + 1}]]
  set y0 [lindex $ys $r0]
  set y1 [lindex $ys [expr {$r1 + 1}]]
  foreach box $engines {
    lassign $box ex0 ey0 ex1 ey1
    if {$x0 < $ex1 && $x1 > $ex0 && $y0 < $ey1 && $y1 > $ey0} {
      return 1
    }
  }
  return 0
}
proc plan_trunk {net straps engines} {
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
  if {abs([lindex $lower 0] - [lindex $upper 0]) > round($::trunk_max_dx * 1000) || [lindex $upper 1] - [lindex $lower 1] < 50000} {
    return 0
  }
  set groups [list [list $lower]]
  foreach pin [lrange $pins 1 end] {
    if {[lindex $pin 1] - [lindex [lindex $groups end end] 1] <= 12000} {
      lset groups end [concat [lindex $groups end] [list $pin]]
    } else {
      lappend groups [list $pin]
    }
  }
  if {[llength $groups] > $::trunk_max_groups} {
    return 0
  }
  # The trunk's columns: the three nearest the upper end that no strap comes within a track of.
  set column -1
  set pitch [[$tech findLayer M7] getPitch]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10} {
    set candidate [expr {[lindex $upper 2] - 1 + $step}]
    if {$candidate < 1 || $candidate + 4 > [llength $xs] - 1} {
      continue
    }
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
  set last_column [expr {[llength $xs] - 2}]
  set last_row [expr {[llength $ys] - 2}]
  foreach pin $pins {
    if {[lindex $pin 2] < 1 || [lindex $pin 2] >= $last_column || [lindex $pin 3] < 1 || [lindex $pin 3] >= $last_row} {
      return 0
    }
  }
  $net clearGuides
  set layers {M1 M2 M3 M4 M5 M6}
  set m7 [$tech findLayer M7]
  set boxes {}
  foreach group $groups {
    set p0 [lindex $group 0 2]
    set p1 $p0
    set r0 [lindex $group 0 3]
    set r1 $r0
    foreach pin $group {
      set p0 [expr {min($p0, [lindex $pin 2])}]
      set p1 [expr {max($p1, [lindex $pin 2])}]
      set r0 [expr {min($r0, [lindex $pin 3])}]
      set r1 [expr {max($r1, [lindex $pin 3])}]
    }
    set r0 [expr {$r0 - 1}]
    set r1 [expr {$r1 + 1}]
    set c0 [expr {min($column, $p0) - 1}]
    set c1 [expr {max($column + 2, $p1) + 1}]
    set box [odb::new_Rect [lindex $xs $c0] [lindex $ys $r0] [lindex $xs [expr {$c1 + 1}]] [lindex $ys [expr {$r1 + 1}]]]
    lappend boxes $box
    set guide [odb::dbGuide_create $net $m7 $m7 $box 0]
    # Below M7 the stack spans the M7 box's gcells that no engine covers, and the pins' own.
    # Rows with the same free columns make one guide.
    set keep [dict create]
    foreach pin $group {
      dict set keep [lindex $pin 2],[lindex $pin 3] 1
    }
    set runs_by_row {}
    for {set r $r0} {$r <= $r1} {incr r} {
      set runs {}
      set start -1
      for {set c $c0} {$c <= $c1 + 1} {incr c} {
        set free [expr {$c <= $c1 && ([dict exists $keep $c,$r] || ![over_engine $xs $ys $c $r $r $engines])}]
        if {$free && $start < 0} {
          set start $c
        } elseif {!$free && $start >= 0} {
          lappend runs [list $start [expr {$c - 1}]]
          set start -1
        }
      }
      lappend runs_by_row [list $r $runs]
    }
    set stacks {}
    set index 0
    while {$index < [llength $runs_by_row]} {
      lassign [lindex $runs_by_row $index] first runs
      set last $first
      while {$index + 1 < [llength $runs_by_row] && [lindex $runs_by_row [expr {$index + 1}] 1] eq $runs} {
        incr index
        set last [lindex $runs_by_row $index 0]
      }
      foreach run $runs {
        lappend stacks [odb::new_Rect [lindex $xs [lindex $run 0]] [lindex $ys $first] \
          [lindex $xs [expr {[lindex $run 1] + 1}]] [lindex $ys [expr {$last + 1}]]]
      }
      incr index
    }
    foreach stack $stacks {
      for {set index 0} {$index < [llength $layers]} {incr index} {
        set layer [$tech findLayer [lindex $layers $index]]
        set via [$tech findLayer [lindex {M2 M3 M4 M5 M6 M7} $index]]
        set guide [odb::dbGuide_create $net $layer $via $stack 0]
        if {$index == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
  }
  set trunk [odb::new_Rect [lindex $xs $column] [[lindex $boxes 0] yMin] [lindex $xs [expr {$column + 3}]] \
    [[lindex $boxes end] yMax]]
  odb::dbGuide_create $net $m7 $m7 $trunk 0
  return 1
}

# Plans every qualifying net of a spine repeater, of the given extra nets and of the chains
# of buffers that continue them, such as the segments that placement's repair split with a
# buffer before the route stage made the planned nets dont_touch (D3: net2208, net2209,
# net2211); returns the planned nets and the candidates left to the global route.
proc plan_spine_trunks {extra} {
  set block [ord::get_db_block]
  set straps [m7_straps]
  set engines [engine_boxes]
  set candidates [dict create]
  foreach name $extra {
    dict set candidates $name 1
  }
  set front {}
  foreach inst [$block getInsts] {
    if {[string match spine_repeater* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $candidates [$net getName]]} {
          dict set candidates [$net getName] 1
          lappend front $net
        }
      }
    }
  }
  # Through buffers, three steps up and down each chain.
  for {set step 0} {$step < 3} {incr step} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"
              && ![dict exists $candidates [$other_net getName]]} {
            dict set candidates [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
  # A tap's branch from the gap into the spine is no trunk.
  foreach name [dict keys $candidates] {
    if {[string match spine_tap_net* $name]} {
      dict unset candidates $name
    }
  }
  set planned {}
  set unplanned {}
  foreach name [lsort [dict keys $candidates]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [plan_trunk $net $straps $engines]} {
      lappend planned $name
    } else {
      lappend unplanned $name
    }
  }
  return [list $planned $unplanned]
}

# STATION TAPS
# A planned segment runs from a repeater in one row gap to the next repeater in the gap above,
# and feeds the station register beside the engine row between them. The register lies in
# the spine, anywhere along the engine's height, so that segment has three pin groups, and
# no planned M7 trunk can reach the register without a horizontal run over the engine, where
# M6 is the engine's. D5 left 358 of its 694 repeaters' nets to the global route, which took
# them up the spine on M2 and M3: all 69 of its repeaters' nets with more than 250 ps of slew
# at their loads are among them. Each such register therefore gets a buffer of its own in the
# gap that holds the segment's other pin nearest to it, beside that pin, so that the segment
# keeps two groups in the gaps, and the short branch from the gap into the spine is left to
# the global route and to repair. Returns the number of taps.
set station_tap_cell BUFx4_ASAP7_75t_L
proc insert_station_taps {cell} {
  set block [ord::get_db_block]
  set engines [engine_boxes]
  set core [$block getCoreArea]
  set taps 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match spine_repeater* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    # The net's pins in gaps or the band, and its loads beside an engine.
    set outside {}
    set beside {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "no position for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set row {}
      foreach box $engines {
        if {$y >= [lindex $box 1] && $y <= [lindex $box 3]} {
          set row $box
          break
        }
      }
      if {$row eq {}} {
        lappend outside [list $x $y]
      } elseif {![$iterm isOutputSignal] && ![string match spine_repeater* [$inst getName]]} {
        lappend beside [list $iterm $x $y]
      }
    }
    if {[llength $beside] == 0 || [llength $outside] == 0} {
      continue
    }
    # Each register goes to the nearest pin outside the engine rows.
    set by_pin [dict create]
    foreach load $beside {
      lassign $load iterm x y
      set best {}
      foreach pin $outside {
        set distance [expr {abs([lindex $pin 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $pin]
        }
      }
      dict lappend by_pin [lindex $best 1] $iterm
    }
    dict for {pin iterms} $by_pin {
      lassign $pin x y
      set loads {}
      foreach iterm $iterms {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name spine_tap -net_name spine_tap_net
      incr taps
    }
  }
  return $taps
}
