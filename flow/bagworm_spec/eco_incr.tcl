# The top's ECO (make top-eco; the Makefile's top_ECO_SCRIPT), for a routed top whose
# remaining misses are few (trial E18, on D6's database). It changes few cells, moves none that
# it does not add, and routes only the nets that it touches; every other wire stays as the
# route stage left it. Its guards (no old cell moved, resized or removed; every other wire
# unchanged; no untouched net left to route) have not been seen to fail.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/bagworm_spec/eco_wires.tcl

# INCREMENTAL ECO
# 0. Engine clock pins: slower threshold-voltage flavours on the early half's branch and leaf
#    buffers, until the eight engine pins lie within 4 ps on the extracted wires.
# 1. Setup: faster threshold-voltage flavours on the failing paths (as eco_vt.tcl).
# 2. Hold: slower flavours on the short paths, where the cell's setup slack allows; then a
#    delay cell at each endpoint still under 0 ps, where its setup slack allows.
# 3. Slew: a net whose far loads break the slew limit gets a buffer that drives them, at the
#    far load nearest to the driver. Only the new buffer is legalized; every other cell is
#    locked.
# 4. The nets whose pins changed, and the nets with wire on M1 or M2 over a new cell, are routed
#    in a session of their own (eco_route_touched.tcl), from a DEF in which every other net is
#    held as fixed special wiring: this OpenROAD build stops with signal 11 at the end of
#    detailed_route when it holds nets so in a session that read an .odb (E16). Their wires
#    come back into this session. The router's checker then judges their area, and the nets
#    that its markers name are routed again, up to six rounds.
# Flavours share their layout and pins, so the swaps move no cell and change no wire.
set eco_dir $build_dir/eco
file mkdir $eco_dir
extract_corners $eco_dir/before.spef
set found [dict remove [faults] port_buffers]
write_report before $found w
report_eco_timing eco_before.txt {report_tns -max -digits 1}
# The engine clock pins' arrival on the extracted wires. The tree prices its trunk on M5 and
# balances the two halves of the engine rows to within a picosecond, but the router lays the
# halves on different layers: in R19 clk_branch149's net ran 58 um on M5 and 58 um on M7 and
# clk_branch381's 116 um on M7, and engines 0, 1, 4 and 5 were clocked 16 to 18 ps after
# engines 2, 3, 6 and 7 (the late side of the skew over both levels).
if {![info exists engine_clock_pin]} {
  set engine_clock_pin clk                      ;# the engine's clock port
}
set engine_pins {}
dict for {slot budget} $engine_budgets {
  lappend engine_pins [get_pins [dict get $budget instance]/$engine_clock_pin]
}
proc pin_spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set pin_window 4.0                              ;# ps over the eight engine pins
set pin_spread_before [pin_spread $engine_pins]
dict set found engine_pin_spread_ps [format %.1f $pin_spread_before]
if {![any_fault $found {setup_fault hold_fault electrical antenna router_markers}] && $pin_spread_before <= $pin_window} {
  keep_routed_database
  exit
}
set before [cell_states]
set block [ord::get_db_block]

# A fingerprint of every routed wire: its length in entries and the sum of its data. Nets
# that the ECO does not route must keep theirs.
proc wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set count [$wire length]
    set sum 0
    for {set i 0} {$i < $count} {incr i} {
      incr sum [$wire getData $i]
    }
    dict set prints [$net getName] [list $count $sum]
  }
  return $prints
}
set prints_before [wire_prints]

# Every signal wire is copied aside first: with the incremental global route started, a swap
# took the wires off the swapped cell's nets (E17a, E17b). Nets that lost theirs get the copy
# back after the edits.
set kept_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getGlobalWire] ne "NULL"} {
    error "net [$net getName] already has a global wire"
  }
  [odb::dbWire_create $net 1] append $wire
  incr kept_wires
}

# A cell swap marks its nets for the global router, which must hold the routed state first.
# The incremental global route is never ended: ending it took the wires off the nets of
# swapped cells (E17).
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $global_route_top_layer 1.0
global_route -start_incremental

# The next slower threshold-voltage flavour of a cell, or "" (steps 0 and 2).
proc slower_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# 0. ENGINE CLOCK PINS
# The early half's clock buffers take slower threshold-voltage flavours: first the branch
# buffers, one step at a time and each where it narrows the eight pins' spread most; then
# each engine's leaf buffer, one step at a time while that brings its pin nearer the latest
# pin without passing it. A flavour keeps the cell's layout and pins, so no wire changes.
proc engine_pin_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
proc try_flavour {name flavour} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$flavour] 0]
}
set clock_swaps {}
set branches {}
foreach pin $engine_pins {
  set leaf [engine_pin_driver $pin]
  set branch [get_full_name [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]] -filter "direction == output"]]]
  if {[regexp {^clk_branch[0-9]+$} $branch] && $branch ni $branches} {
    lappend branches $branch
  }
}
for {set i 0} {$i < 6 && [pin_spread $engine_pins] > $pin_window} {incr i} {
  set best {}
  set spread_now [pin_spread $engine_pins]
  foreach name $branches {
    set master [get_property [get_cells $name] ref_name]
    set slower [slower_flavour $master]
    if {$slower eq ""} {
      continue
    }
    try_flavour $name $slower
    set spread [pin_spread $engine_pins]
    try_flavour $name $master
    if {$spread < $spread_now - 0.5 && ($best eq "" || $spread < [lindex $best 3])} {
      set best [list $name $master $slower $spread]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name master slower spread
  try_flavour $name $slower
  lappend clock_swaps "$name:$master>$slower"
  puts [format "engine clock pins: %s to %s, spread %.1f ps" $name $slower $spread]
}
foreach pin $engine_pins {
  set leaf [get_full_name [engine_pin_driver $pin]]
  if {![regexp {^clk_leaf[0-9]+$} $leaf]} {
    continue
  }
  while {1} {
    set latest [tcl::mathfunc::max {*}[lmap other $engine_pins {get_property $other arrival_max_rise}]]
    set gap [expr {$latest - [get_property $pin arrival_max_rise]}]
    set master [get_property [get_cells $leaf] ref_name]
    set slower [slower_flavour $master]
    if {$gap <= $pin_window / 2 || $slower eq ""} {
      break
    }
    try_flavour $leaf $slower
    set gap_after [expr {$latest - [get_property $pin arrival_max_rise]}]
    if {$gap_after < -0.5 || abs($gap_after) >= abs($gap)} {
      try_flavour $leaf $master
      break
    }
    lappend clock_swaps "$leaf:$master>$slower"
    puts [format "engine clock pins: %s to %s, %.1f ps before the latest pin" $leaf $slower $gap_after]
  }
}
set pin_spread_after [pin_spread $engine_pins]

# 1. SETUP
if {[dict get $found setup_fault]} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
}

# 2. HOLD
# The timer's path objects go stale once a cell changes (a first try stopped the session on
# one), so each round reads its paths into names before it swaps anything.
# The worst setup slack through a cell's data pins, inputs too: a slower flop also needs more
# setup time (a first try slowed a collector register that a scan path launched from, and its
# own capture lost 8 ps).
proc worst_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_hold_flavours {target setup_guard rounds} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend short [list [get_full_name [get_property $end endpoint]] $cells]
    }
    set progress 0
    foreach entry $short {
      lassign $entry endpoint cells
      # From the endpoint back to the launch, so that a swap slows the fewest other paths.
      foreach name [lreverse $cells] {
        if {[get_property [get_pins $endpoint] slack_min] >= $target} {
          break
        }
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set slower [slower_flavour $master]
        if {$slower eq "" || [worst_setup $name] < $setup_guard} {
          continue
        }
        set hold_was [get_property [get_pins $endpoint] slack_min]
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        if {[worst_setup $name] < $setup_guard || [get_property [get_pins $endpoint] slack_min] <= $hold_was} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        lappend swapped "$name:$master>$slower"
        incr progress
      }
    }
    if {$progress == 0} {
      break
    }
  }
  return $swapped
}
set hold_swaps [swap_hold_flavours $hold_margin [expr {$setup_margin + 20.0}] 5]

# 2b. HOLD DELAY CELLS
# An endpoint still under 0 ps after the swaps takes one delay cell at its pin, placed at its
# register, where its setup slack holds the cell. The route stage mends hold on placement
# parasitics, and a few scan inputs whose capture clock runs later once routed still miss
# (R22: two at -0.9 ps at FF, with the launching flops too tight in setup to swap). Only the
# missing endpoints take a cell: one at each endpoint under 2 ps gave the routing rounds too
# many nets to converge (R22a's trial).
set hold_cell BUFx2_ASAP7_75t_R
set hold_cell_room 30.0                         ;# ps of setup that the cell takes, about, at SS
set short_ends {}
foreach end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend short_ends [get_full_name [get_property $end endpoint]]
}
set hold_cells {}
set hold_left {}
foreach name [lsort -unique $short_ends] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend hold_left $name
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $setup_margin + $hold_cell_room} {
    lappend hold_left $name
    continue
  }
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name hold_eco -net_name hold_eco_net
  lappend hold_cells $name
}

# 3. SLEW
# Pins over the limit on the extracted wires. A net whose loads are over it gets a buffer at
# its far loads; a net whose driver's own pin is over it gets a buffer at the driver that
# drives every load (R23: an INVx1 drove an engine's sample input over 180 um, 596 ps at SS).
proc slow_pins {direction} {
  global report_dir
  report_check_types -max_slew -violators > $report_dir/eco_slew.txt
  set handle [open $report_dir/eco_slew.txt]
  set pins [dict create]
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $handle]] {
    dict set pins $pin 1
  }
  close $handle
  set found {}
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc slow_loads {} {
  set nets [dict create]
  foreach pin [slow_pins input] {
    # The timer's names drop the database's escapes, so the pin is named as the database has it.
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [[$iterm getNet] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $nets
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_buffer BUFx4f_ASAP7_75t_L
set buffered {}
set slew_left {}
# Drivers over the limit first: the names are read before any buffer goes in.
set slow_drivers {}
foreach pin [slow_pins output] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  set setup [get_property $pin slack_max]
  if {[llength [[$iterm getNet] getBTerms]] > 0 || [llength $loads] == 0 ||
      ![string is double -strict $setup] || $setup < $setup_margin + 20.0} {
    lappend slew_left [get_full_name $pin]
    continue
  }
  lappend slow_drivers [list [[$iterm getNet] getName] [pin_centre $iterm] $loads]
}
foreach entry $slow_drivers {
  lassign $entry name xy loads
  lassign $xy x y
  set load_pins {}
  foreach load $loads {
    # The database's names keep their escapes, the timer's do not.
    lappend load_pins [get_pins [string map {\\ {}} $load]]
  }
  insert_buffer -buffer_cell $slew_buffer -load_pins $load_pins \
    -location [list [microns $x] [microns $y]] -buffer_name slew_eco -net_name slew_eco_net
  lappend buffered [list $name [llength $loads]]
}
dict for {name pins} [slow_loads] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [pin_centre $driver] dx dy
  # The far group: the loads over the limit and every load within 5 um of one.
  set far [dict create]
  set boxes {}
  foreach pin $pins {
    lassign [pin_centre [$block findITerm $pin]] x y
    lappend boxes [list $x $y]
  }
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    foreach box $boxes {
      lassign $box bx by
      if {abs($x - $bx) + abs($y - $by) <= $reach} {
        dict set far [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $x $y]
        break
      }
    }
  }
  # The buffer stands at the far load nearest to the driver.
  set nearest ""
  dict for {pin xy} $far {
    lassign $xy x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  lassign $nearest -> x y
  insert_buffer -buffer_cell $slew_buffer -load_pins [lmap pin [dict keys $far] {get_pins $pin}] \
    -location [list [microns $x] [microns $y]] -buffer_name slew_eco -net_name slew_eco_net
  lappend buffered [list $name [dict size $far]]
}

# Only new cells may move: every cell that was there is locked around legalization.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $new_cells] > 0} {
  detailed_placement -max_displacement 20
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# The wires come back only now: later edits with the incremental global route started (a
# buffer's insertion, legalization) took the wires off the swapped cells' nets again in a
# first try, 368 nets.
set restored {}
set routed 0
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    [odb::dbWire_create $net] append $copy
    lappend restored [$net getName]
  }
  odb::dbWire_destroy $copy
  incr routed
}
if {$routed != $kept_wires} {
  error "$kept_wires routed nets before the swaps, $routed after"
}

# No old cell may have moved or changed its footprint, and none may be gone.
set swapped_cells 0
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name was removed"
  }
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location} {
    error "$name moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_(SL|L|R)$} $now {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]} {
      error "$name changed from $master to $now"
    }
    incr swapped_cells
  }
}

# 4. ROUTE THE TOUCHED NETS
# Touched: the nets of new cells, and every net whose wire has a shape on M1 or M2 within a
# new cell's outline, since a held wire there could bar the router from the new cell's pins.
set touched [signal_nets_of $new_cells]
set outlines [lmap inst $new_cells {$inst getBBox}]
if {[llength $outlines] > 0} {
  set path_shape [odb::dbWirePathShape]
  set path [odb::dbWirePath]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {![dict exists $touched [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        foreach outline $outlines {
          if {[$shape xMax] >= [$outline xMin] && [$shape xMin] <= [$outline xMax] &&
              [$shape yMax] >= [$outline yMin] && [$shape yMin] <= [$outline yMax]} {
            dict set touched [$net getName] 1
            break
          }
        }
      }
    }
  }
}
# The routing session's router reported no marker where sign-off's check, the same router's
# checker on the whole database, found corner spacing between the new wires and held ones (run
# R17: 5 markers): against special wiring the router does not judge it. So each round checks
# the touched nets' area with every net regular, and a held net that a marker pairs with a
# touched one is routed again with them in the next round. The check runs in a session of its
# own on a DEF of the round's result: run twice in one session, the checker kept the design
# that it had read first (the second round's report repeated the first's markers).
proc wire_box {net} {
  set box ""
  set path_shape [odb::dbWirePathShape]
  set path [odb::dbWirePath]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set now [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $now
      } else {
        lassign $box x0 y0 x1 y1
        lassign $now a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  return $box
}

# Returns the markers that name a touched net, as lists of the nets and instances they name.
proc touched_markers {touched report category} {
  # The category names the check's log.
  set block [ord::get_db_block]
  set box ""
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set now [wire_box $net]
    if {$box eq ""} {
      set box $now
    } else {
      lassign $box x0 y0 x1 y1
      lassign $now a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  if {$box eq ""} {
    return {}
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign $box x0 y0 x1 y1
  global eco_dir build_dir flow_threads
  write_def $eco_dir/checked.def
  set ::env(ECO_DEF) $eco_dir/checked.def
  set ::env(ECO_CHECK_BOX) [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set ::env(ECO_CHECK_REPORT) $report
  file delete -force $report
  exec openroad -no_init -no_splash -threads $flow_threads -exit \
    $::env(FLOW_DIR)/bagworm_spec/eco_route_touched.tcl >& $build_dir/logs/eco_$category.log
  unset ::env(ECO_CHECK_BOX) ::env(ECO_CHECK_REPORT)
  set handle [open $build_dir/logs/eco_$category.log]
  set log [read $handle]
  close $handle
  if {![regexp {checked: (\d+) markers} $log -> count]} {
    error "the check of round $category did not finish"
  }
  set text ""
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
  }
  if {[regexp -all -line {^\s*violation type} $text] != $count} {
    error "$count markers in the check, [regexp -all -line {^\s*violation type} $text] in $report"
  }
  set found {}
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set names {}
    set hit 0
    foreach source $sources {
      regsub {^(net|inst):} $source {} name
      regsub -all {\\} $name {} name
      lappend names $source
      if {[string match net:* $source] && [dict exists $touched $name]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend found $names
    }
  }
  if {[regexp -all -line {^\s*violation type} $text] != [llength [regexp -all -inline -line {^\s*srcs:} $text]]} {
    error "unparsed markers in $report"
  }
  return $found
}

# The first round routes every touched net; each later round routes again only the nets that
# the check's markers name, touched or held, with the rest held. In R19 every round routed the
# whole growing set again, and the markers on it went 5, 3, 10 and 4 in four rounds.
set route_rounds 6
set routed_nets {}
set rounds 0
set left {}
set route_now $touched
while {[dict size $route_now] > 0} {
  incr rounds
  foreach name [dict keys $route_now] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_def $eco_dir/patched.def
  set handle [open $eco_dir/touched.txt w]
  puts $handle [join [dict keys $route_now] "\n"]
  close $handle
  set ::env(ECO_DEF) $eco_dir/patched.def
  set ::env(ECO_TOUCHED) $eco_dir/touched.txt
  set ::env(ECO_WIRES) $eco_dir/touched_wires.txt
  file delete -force $eco_dir/touched_wires.txt
  exec openroad -no_init -no_splash -threads $flow_threads -exit \
    $::env(FLOW_DIR)/bagworm_spec/eco_route_touched.tcl >& $build_dir/logs/eco_route_touched_$rounds.log
  set this_round [read_wires $eco_dir/touched_wires.txt]
  foreach net $this_round {
    if {$net ni $routed_nets} {
      lappend routed_nets $net
    }
  }
  set left [touched_markers $touched $report_dir/eco_check_$rounds.rpt eco_check_$rounds]
  set more 0
  set route_now [dict create]
  foreach marker $left {
    foreach source $marker {
      if {![regsub {^net:} $source {} name]} {
        continue
      }
      set name [regsub -all {\\} $name {}]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set route_now $name 1
      if {![dict exists $touched $name]} {
        dict set touched $name 1
        incr more
      }
    }
  }
  add_report_line [format "  %-16s %d: %d nets routed, %d markers on the touched nets, %d held nets added" \
    route_round $rounds [llength $this_round] [llength $left] $more]
  if {[llength $left] == 0 || $rounds == $route_rounds} {
    break
  }
}
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1} {
    error "touched net $name has no wire"
  }
}

# Every other net keeps its wire.
dict for {name print} [wire_prints] {
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $prints_before $name] || [dict get $prints_before $name] ne $print} {
    error "net $name changed its wire"
  }
}
foreach name [dict keys $prints_before] {
  if {![dict exists $touched $name] && [[$block findNet $name] getWire] eq "NULL"} {
    error "net $name lost its wire"
  }
}

add_report_line edits
add_report_line [format "  %-16s %d" swapped_cells $swapped_cells]
add_report_line [format "  %-16s %d %s" hold_swaps [llength $hold_swaps] $hold_swaps]
add_report_line [format "  %-16s %d %s" hold_cells [llength $hold_cells] $hold_cells]
add_report_line [format "  %-16s %d %s" hold_left [llength $hold_left] $hold_left]
add_report_line [format "  %-16s %d %s" clock_swaps [llength $clock_swaps] $clock_swaps]
add_report_line [format "  %-16s %.1f to %.1f ps" engine_pin_spread $pin_spread_before $pin_spread_after]
add_report_line [format "  %-16s %d %s" restored_wires [llength $restored] $restored]
add_report_line [format "  %-16s %d %s" slew_buffers [llength $buffered] $buffered]
add_report_line [format "  %-16s %d %s" slew_left [llength $slew_left] $slew_left]
add_report_line [format "  %-16s %d %s" routed_nets [llength $routed_nets] [lmap net $routed_nets {$net getName}]]
file copy -force $report_dir/hold_buffers_route.txt $report_dir/hold_buffers_eco.txt
set handle [open $report_dir/hold_buffers_eco.txt a]
foreach inst $new_cells {
  if {[string match hold_eco* [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
save_stage 8_eco

# The route stage's marker report stands for the held nets; the touched nets' router wrote its own.
extract_corners $eco_dir/after.spef
set after [dict remove [faults] port_buffers]
if {[file exists $report_dir/eco_route_touched_drc.rpt]} {
  set handle [open $report_dir/eco_route_touched_drc.rpt]
  dict set after eco_router_markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
dict set after touched_markers [llength $left]
write_report after $after a
report_eco_timing eco_after.txt {report_tns -max -digits 1}
