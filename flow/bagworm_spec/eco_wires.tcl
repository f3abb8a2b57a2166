# WIRES BETWEEN SESSIONS
# The incremental ECO routes its touched nets in a session of its own (eco_route_touched.tcl)
# and brings their wires back into the ECO's database. A wire goes over as the list of its
# decoder operations; the encoder writes them again in the same order, with the junctions of
# branches mapped to the new wire's shape numbers.

proc layer_rule_name {rule} {
  return [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
}

proc find_layer_rule {name} {
  lassign $name rule layer
  set tech [[ord::get_db] getTech]
  set found [[ord::get_db_block] findNonDefaultRule $rule]
  if {$found eq "NULL"} {
    set found [$tech findNonDefaultRule $rule]
  }
  if {$found eq "NULL"} {
    error "no non-default rule $rule"
  }
  return [$found getLayerRule [$tech findLayer $layer]]
}

proc wire_operations {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  global wire_decoder
  if {![info exists wire_decoder]} {
    # One decoder serves every wire: deleting one corrupted the session's heap.
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  $decoder begin $wire
  set operations {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set rule {}
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [layer_rule_name [$decoder getRule]]
        }
        lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule]
      }
      1 {
        set rule {}
        set junction [$decoder getJunctionValue]
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [layer_rule_name [$decoder getRule]]
        }
        lappend operations [list junction $junction $layer $type $rule]
      }
      4 {
        lassign [$decoder getPoint] x y
        lappend operations [list point [$decoder getJunctionId] $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        lappend operations [list point_ext [$decoder getJunctionId] $x $y $ext]
      }
      6 {
        lappend operations [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend operations [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        # The decoder's getRect takes references, which Tcl cannot pass; the rectangle's four
        # offsets are the data of the wire's entry at the operation and of the three after it.
        set at [$decoder getJunctionId]
        if {([$wire getOpcode $at] & 31) != 14} {
          error "net [$net getName]: no rectangle at wire entry $at"
        }
        lappend operations [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend operations [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend operations [list bterm [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        # Shorts, virtual wires and colours are not written by this flow's router.
        error "net [$net getName]: wire operation $op is not handled"
      }
    }
  }
  return $operations
}

proc write_wires {nets file} {
  set handle [open $file w]
  foreach net $nets {
    puts $handle [list [$net getName] [wire_operations $net]]
  }
  close $handle
}

# Gives each named net the wire from the file; a net must have no wire before. Returns the nets.
proc read_wires {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $file]
  set nets {}
  set encoder [odb::dbWireEncoder]
  while {[gets $handle line] >= 0} {
    lassign $line name operations
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name for its routed wire"
    }
    if {[$net getWire] ne "NULL"} {
      error "net $name has a wire already"
    }
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach operation $operations {
      set args [lassign $operation kind]
      switch -- $kind {
        path {
          lassign $args layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [find_layer_rule $rule]
          }
        }
        junction {
          lassign $args junction layer type rule
          set junction [dict get $ids $junction]
          if {$rule eq ""} {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type [find_layer_rule $rule]
          }
        }
        point {
          lassign $args id x y
          dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $args id x y ext
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
        via {
          lassign $args id via
          dict set ids $id [$encoder addVia [$block findVia $via]]
        }
        tech_via {
          lassign $args id via
          dict set ids $id [$encoder addTechVia [$tech findVia $via]]
        }
        rect {
          $encoder addRect {*}$args
        }
        iterm {
          lassign $args inst pin
          set iterm [[$block findInst $inst] findITerm $pin]
          if {$iterm eq "NULL"} {
            error "net $name: no pin $inst/$pin"
          }
          $encoder addITerm $iterm
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $args 0]]
        }
      }
    }
    $encoder end
    lappend nets $net
  }
  close $handle
  return $nets
}
