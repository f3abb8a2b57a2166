# Run by eco_incr.tcl in a session of its own. Reads the ECO's DEF (ECO_DEF), routes the nets
# named in ECO_TOUCHED with every other routed net held as fixed special wiring, and writes
# the touched nets' wires to ECO_WIRES. With ECO_CHECK_BOX set it routes nothing: it runs the
# router's checker over that box (x0 y0 x1 y1 in database units) with every net as the DEF
# has it, and writes the markers to ECO_CHECK_REPORT. It writes no database.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/bagworm_spec/eco_wires.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

if {[info exists ::env(ECO_CHECK_BOX)]} {
  drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
  puts "checked: [[$block findMarkerCategory eco_check] getMarkerCount] markers"
  exit
}

set handle [open $::env(ECO_TOUCHED)]
set touched [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "no touched net $name in the DEF"
  }
  dict set touched $name 1
}
close $handle

# HOLD
# Each routed net that is not touched becomes special, and its wire's shapes become special
# wires, which the router takes as fixed.
set held 0
set path_shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "no shape read from the wire of [$net getName]"
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets, routing [dict size $touched]"
# Only the touched nets may be left to route.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net [$net getName] has no wire in the DEF and is not touched"
  }
}

# ROUTE
# As the route stage: the global route sees M8 with all its tracks held back, and the
# detailed route stays at M7.
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $global_route_top_layer 1.0
global_route -congestion_iterations 100 -verbose
# The global router routes the held nets too, and the detailed router would route again every
# net that has guides (a first try had 7,970 guides for 2 touched nets and over a thousand
# markers): the held nets lose theirs.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "cleared the guides of $cleared held nets"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/eco_route_touched_drc.rpt -droute_end_iter 20 -verbose 1

set routed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    lappend routed $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "touched net $name was not routed"
  }
}
write_wires $routed $::env(ECO_WIRES).partial
file rename -force $::env(ECO_WIRES).partial $::env(ECO_WIRES)
puts "wrote the wires of [llength $routed] nets"
