# Floorplan facts of the loaded database, written as JSON for the floorplan check.

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The next chain element behind a net, searched through repeaters that repair inserted.
proc scan_successor {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          return [list block [list $inst $pin $inner]]
        }
        if {[is_repeater $inst]} {
          lappend next_frontier [output_net $inst]
        }
      }
    }
    set frontier $next_frontier
  }
  return {none {}}
}

proc write_floorplan_facts {file} {
  global design max_routing_layer min_routing_layer scan_plan pin_order pin_edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set items {}

  lappend items "\"design\": [json_string $design]"
  lappend items "\"die\": \[[expr {[$die xMin] / double($dbu)}], [expr {[$die yMin] / double($dbu)}], [expr {[$die xMax] / double($dbu)}], [expr {[$die yMax] / double($dbu)}]\]"
  lappend items "\"core\": \[[expr {[$core xMin] / double($dbu)}], [expr {[$core yMin] / double($dbu)}], [expr {[$core xMax] / double($dbu)}], [expr {[$core yMax] / double($dbu)}]\]"
  lappend items "\"routing_layers\": \[[json_string $min_routing_layer], [json_string $max_routing_layer]\]"

  set macros {}
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]], \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]], \"box\": \[[expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}], [expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]\]}"
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      if {[$inst isPlaced]} {
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend items "\"macros\": \[[join $macros ", "]\]"
  lappend items "\"cell_area_um2\": $cell_area"
  lappend items "\"macro_area_um2\": $macro_area"
  lappend items "\"tap_area_um2\": $tap_area"

  # Nearest placed cell to each macro edge, in um
  set clearances {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set m [$inst getBBox]
    set nearest 1e9
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1
      set dx [expr {max(0, max([$m xMin] - $x1, $x0 - [$m xMax]))}]
      set dy [expr {max(0, max([$m yMin] - $y1, $y0 - [$m yMax]))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    lappend clearances "[json_string [$inst getName]]: [expr {$nearest / $dbu}]"
  }
  lappend items "\"macro_clearance_um\": {[join $clearances ", "]}"

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "{\"name\": [json_string [$bterm getName]], \"layer\": [json_string [[$box getTechLayer] getName]], \"box\": \[[expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}], [expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]\]}"
      }
    }
  }
  lappend items "\"pins\": \[[join $pins ", "]\]"
  lappend items "\"pin_edge\": [json_string $pin_edge]"
  lappend items "\"pin_order\": \[[join [lmap name $pin_order {json_string $name}] ", "]\]"

  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages "\[[expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}], [expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]\]"
  }
  lappend items "\"placement_blockages\": \[[join $blockages ", "]\]"

  set supply_pins {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pins "[json_string [[$box getTechLayer] getName]]"
        }
      }
    }
  }
  lappend items "\"supply_pin_layers\": \[[join [lsort -unique $supply_pins] ", "]\]"

  # Chains are traced from each scan input through port buffers, SI and QN, and the chains
  # of hardened blocks, to the scan outputs.
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set members {}
    set blocks {}
    set visited [dict create]
    set end ""
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
      dict set visited [$net getName] 1
      lassign [scan_successor $net] kind object
      switch $kind {
        flop {
          lappend members [json_string [$object getName]]
          set net [[$object findITerm QN] getNet]
        }
        block {
          lassign $object inst pin inner
          lappend blocks [json_string [$inst getName]/$pin]
          set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
        port {
          set end $object
          set net NULL
        }
        default {
          set net NULL
        }
      }
    }
    lappend chains "{\"index\": $index, \"end\": [json_string $end], \"flops\": \[[join $members ", "]\], \"blocks\": \[[join $blocks ", "]\]}"
  }
  lappend items "\"chains\": \[[join $chains ", "]\]"

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  lappend items "\"scan_flops\": $scan_flops"
  lappend items "\"scan_plan\": [json_string $scan_plan]"

  set handle [open $file w]
  puts $handle "{\n  [join $items ",\n  "]\n}"
  close $handle
}
