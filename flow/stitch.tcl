# Scan chains are stitched by location once the cells have a global placement. Each chain
# serves one clock and a band of the core: it runs out along the lower half of its band and
# back along the upper half, so that it starts and ends near the pins.

proc sort_by_center {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend keyed [list [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $order $keyed] {lindex $pair 1}]
}

proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc order_band {flops} {
  set by_y [sort_by_center $flops y]
  set half [expr {[llength $by_y] / 2}]
  set outward [sort_by_center [lrange $by_y 0 [expr {$half - 1}]] x -decreasing]
  set inward [sort_by_center [lrange $by_y $half end] x]
  return [concat $outward $inward]
}

# A chain never ends on the first stage of a synchronizer: the last other flop moves to
# the end instead.
proc guard_chain_end {chain pattern} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  error "a chain holds only synchronizer first stages"
}

proc split_into_chains {flops count} {
  set by_y [sort_by_center $flops y]
  set chains {}
  set total [llength $by_y]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($total * $i) / $count}]
    set last [expr {($total * ($i + 1)) / $count - 1}]
    lappend chains [order_band [lrange $by_y $first $last]]
  }
  return $chains
}

proc pin_center {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_index {chain point} {
  lassign $point x y
  set best 0
  set best_distance inf
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set box [[lindex $chain $i] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop nearest to a point, other than those that match a pattern, and the list without it.
proc take_nearest {flops point {pattern ""}} {
  set candidates {}
  foreach flop $flops {
    if {![string match $pattern [$flop getName]]} {
      lappend candidates $flop
    }
  }
  set flop [lindex $candidates [nearest_index $candidates $point]]
  set index [lsearch -exact $flops $flop]
  return [list $flop [lreplace $flops $index $index]]
}

proc iterm_center {block inst_name pin} {
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop nearest to where a run of flops enters takes its first place, and the flop nearest
# to where it leaves its last. Port paths have only part of the cycle in functional mode, and
# the paths to and from a hardened block's pins run along the spine.
proc anchor_chain_ends {chain entry_point exit_point} {
  set first [nearest_index $chain $entry_point]
  set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
  set rest [lrange $chain 1 end]
  set last [nearest_index $rest $exit_point]
  return [concat [lindex $chain 0] [lreplace $rest $last $last] [list [lindex $rest $last]]]
}

# The net that a scan input port drives, past its port buffer.
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# The pin that drives a scan output port: its port buffer's input, else the port itself.
proc scan_output_sink {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $bterm
}

# Chain k runs from scan_in[k] to scan_out[k]. An element is a scan flop, or a hardened
# block's own chain given as {instance input_pin output_pin}. The output port leaves the
# constant that the RTL gives it.
proc stitch_chain {block chain index} {
  set previous [scan_input_net $block "scan_in\[$index\]"]
  foreach element $chain {
    if {[llength $element] == 3} {
      lassign $element name input_pin output_pin
      set inst [$block findInst $name]
      set input [$inst findITerm $input_pin]
      set output [$inst findITerm $output_pin]
      set next [$output getNet]
      if {$next eq "NULL"} {
        set next [odb::dbNet_create $block "${name}_$output_pin"]
        $output connect $next
      }
    } else {
      set input [$element findITerm SI]
      set next [[$element findITerm QN] getNet]
    }
    $input disconnect
    $input connect $previous
    set previous $next
  }
  set output [scan_output_sink $block "scan_out\[$index\]"]
  $output disconnect
  $output connect $previous
}

proc element_name {element} {
  if {[llength $element] == 3} {
    return [join [lrange $element 0 1] /]
  }
  return [$element getName]
}

proc write_chain_report {file chains} {
  set handle [open $file w]
  set index 0
  foreach chain $chains {
    puts $handle "chain $index length [llength $chain] first [element_name [lindex $chain 0]] last [element_name [lindex $chain end]]"
    incr index
  }
  close $handle
}
