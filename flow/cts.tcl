source $::env(FLOW_DIR)/common.tcl

# CORNERS
# Hold is repaired at the fast corner, so both corners are loaded. The SRAMs have only a
# typical view, which serves both.
read_db $build_dir/5_place.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um. The tree's wires are priced as M5
# (19 ohm/um), where its trunks are expected to run.
set clock_layer M5
set_wire_rc -clock -layer $clock_layer

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. Their clock pins leave the clock net for the build and join the free register
# tree after it, each through a buffer of its own.
set sram_clock_pins {}
set clock_net NULL
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$clock_net eq "NULL"} {
    set clock_net [$iterm getNet]
  } elseif {[$iterm getNet] ne $clock_net} {
    error "[get_full_name $pin] is not on the clock net [$clock_net getName]"
  }
  lappend sram_clock_pins $iterm
}
if {[llength $sram_clock_pins] != 5} {
  error "found [llength $sram_clock_pins] SRAM clock pins, not 5"
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# CLOCK TREE
# The gates take the fastest threshold voltage, since every gated branch is one gate longer
# than the free one.
foreach gate [get_cells -filter "ref_name =~ ICG*_R"] {
  replace_cell $gate [regsub {_R$} [get_property $gate ref_name] _SL]
}

# The tree builder finds no layout for its dummy load cells here (CTS-0118). Its own
# balancing pads the free registers with a chain of delay buffers as long as a gate and its
# subtree, so it runs without insertion delay and the branches are balanced below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# TRUNK
# Without insertion delay the tree builder hangs the clock gates on leaves of the register
# tree, so their branches come a whole subtree late. The root buffer moves toward the clock
# pin, so that the port drives a short net, and every gate moves up onto the root's net.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "the clock port drives [llength $port_loads] pins, not the root alone"
}
set root [[lindex $port_loads 0] getInst]
set root_net [output_net $root]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {[$core xMax] - [[$root getMaster] getWidth] - 2 * [$block getDbUnitsPerMicron]}]
$root setLocation $root_x [$pin_box yMin]

proc gate_of {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set groups [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"] -filter "name == CLK"] {
  set gate [gate_of $pin]
  dict lappend groups [expr {$gate eq "" ? "free" : [get_full_name $gate]}] $pin
}
foreach name [dict keys $groups] {
  if {$name ne "free"} {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $root_net
  }
}

# Buffers left without loads go, up to the root.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# BALANCE
# Every group below the latest mean gets one more delay buffer at its input, a round at a
# time, until each lies within half a buffer of it. The free registers' group takes its
# buffers between the root's net and the first level of its tree.
proc free_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set balance_rounds 8
set balance_tolerance 10.0                      ;# ps, about half a delay buffer
set free_pad_cell BUFx12_ASAP7_75t_SL
set gate_pad_cell BUFx2_ASAP7_75t_SL
set free_heads [free_inputs $root_net]
set balance_report {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set means [dict create]
  dict for {name pins} $groups {
    dict set means $name [mean [arrivals $pins]]
  }
  # The target only falls: padding lightens the root's net and speeds every group, while a
  # group that overshoots must not draw the others after it.
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {$round == 0 ? $latest : min($target, $latest)}]
  lappend balance_report "round $round target [format %.1f $target] [lmap {name value} $means {format %.1f $value}]"
  set padded 0
  dict for {name value} $means {
    if {$value > $target - $balance_tolerance} {
      continue
    }
    incr padded
    if {$name eq "free"} {
      lassign [$root getLocation] x y
      insert_buffer -buffer_cell $free_pad_cell -load_pins $free_heads \
        -location [list [expr {[microns $x] - 4.0}] [microns $y]] -buffer_name clock_free_pad -net_name clock_free_delay
      set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $free_heads 0]] -filter "direction == output"]]
      set free_heads [get_pins -of_objects $pad -filter "direction == input"]
    } else {
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell $gate_pad_cell -load_pins [get_pins -of_objects [get_cells $name] -filter "name == CLK"] \
        -location [list [microns $x] [expr {[microns $y] + 1.0}]] -buffer_name clock_gate_pad -net_name clock_gate_delay
    }
  }
  if {$padded == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
set handle [open $report_dir/cts_balance.txt w]
puts $handle "Mean late clock arrival at SS (ps) of each group, free registers first, after each round of padding."
puts $handle [join $balance_report "\n"]
close $handle


# Nets of the free register tree that an SRAM may join: the leaves that a clock buffer drives
# with no clock gate ahead, and every net above them up to the root, with their drivers.
set flop_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"] -filter "name == CLK"]
set taps {}
foreach net [get_nets -of_objects $flop_clock_pins] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  if {[llength [get_cells -quiet [get_fanin -to $driver -flat -only_cells] -filter "ref_name =~ ICG*"]] > 0} {
    continue
  }
  while {[llength $driver] == 1 && ![dict exists $taps [get_full_name $net]]} {
    dict set taps [get_full_name $net] [list $net $driver]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
}
if {[dict size $taps] == 0} {
  error "the clock tree has no ungated leaf"
}
# A net may be joined beside its driver or beside any clock buffer that it feeds. In R18's
# engine the SRAM u_pp0, at the west end, could only join a first-level net beside its
# driver, 97 um away, and its clock pin came 26 ps after the registers' mean (routed, SS);
# the input of that driver, 40 ps earlier, was not offered.
set leaves {}
dict for {name tap} $taps {
  lassign $tap net driver
  set db_net [sta::sta_to_db_net $net]
  lappend leaves $db_net [sta::sta_to_db_inst [get_cells -of_objects $driver]] \
    [get_property $driver arrival_max_rise]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend leaves $db_net [sta::sta_to_db_inst $cell] [get_property $load arrival_max_rise]
    }
  }
}

# Each SRAM gets two buffers of its own: one beside the point where it joins a tree net
# (the net's driver or one of its buffers), which takes the long wire off the tree, and one beside the clock pin, which drives
# the pin's 25 fF. The pair joins the net within reach whose arrival, with both buffers and
# the wire between them, comes closest to the registers' mean.
set register_mean [mean [arrivals $flop_clock_pins]]
set reach 140.0
set pair_delay 58.0                             ;# both buffers with the pin's load, as measured
set long_wire_delay 0.4                         ;# ps a micron between the buffers, as measured
set sram_leaves {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set chosen NULL
  foreach {net buffer arrival} $leaves {
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
    set error [expr {abs($arrival + $pair_delay + $long_wire_delay * $distance - $register_mean)}]
    if {$distance > $reach} {
      set error [expr {$error + 1000.0 * $distance}]
    }
    if {$chosen eq "NULL" || $error < $best_error} {
      set chosen $net
      set best_error $error
      set chosen_distance $distance
      set chosen_arrival $arrival
      set chosen_anchor $buffer
    }
  }

  set sram [$iterm getInst]
  set name [lindex [split [$sram getName] .] 0]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] sram_clock_tap_$name]
  set tap_net [odb::dbNet_create $block sram_clock_long_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $chosen
  [$tap findITerm Y] connect $tap_net
  lassign [$chosen_anchor getLocation] x y
  $tap setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  $tap setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The pin-side buffer starts just outside the SRAM's pin edge. Both are legalized with
  # the rest.
  set outline [$sram getBBox]
  set step [expr {[$block getDbUnitsPerMicron] * 2}]
  if {[$box xCenter] - [$outline xMin] < [$outline xMax] - [$box xCenter]} {
    set x [expr {[$outline xMin] - $step}]
  } else {
    set x [expr {[$outline xMax] + $step}]
  }
  $buffer setLocation $x [$box yCenter]
  $buffer setPlacementStatus PLACED
  lappend sram_leaves [format "%-16s %-28s %6.1f %8.1f" [$sram getName] [$chosen getName] \
    $chosen_distance $chosen_arrival]
}

# TRIM
# Balancing sets each group's mean, but the tree builder leaves the sinks within a group far
# apart: in R18's engine they spread from 201 to 252 ps (routed, SS), where the skew limit
# over both levels leaves the engine about 30 ps. In the first trial of this step the free
# group's west half came 20 to 40 ps after the mean (its head is far from the root), and
# padding every early subtree up to it raised the mean by 27 ps. So first each subtree whose
# mean lies more than half a delay buffer after the mean of all sinks, and whose input is
# fed by a delay buffer that the balancing added, skips that buffer. Then every subtree whose
# earliest sink lies more than the window below the latest sink takes a delay buffer at its
# input, the largest such subtree first, as long as its own latest sink stays at least a
# buffer's delay below the latest; where a leaf's sinks straddle the window, its early sinks
# take a buffer of their own. Rounds repeat with new arrivals.
set trim_window 28.0                            ;# ps, the target spread
set trim_pad_delay 14.0                         ;# ps, a delay buffer before it is measured
set trim_rounds 6
set advance_rounds 3
set advance_pattern {^clock_(free|gate)_pad}    ;# the balancing's delay buffers
set trim_buffer_cell BUFx2_ASAP7_75t_SL         ;# ahead of a clock buffer or gate
set trim_sink_cell BUFx4_ASAP7_75t_SL           ;# driving a leaf's early sinks
set trim_pads 0
set advanced 0

source $::env(FLOW_DIR)/clock_trim.tcl

set all_clock_sinks [concat $flop_clock_pins \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
set clock_root_net [[$block findBTerm clk] getNet]
detailed_placement
estimate_parasitics -placement
set latest_leaves [leaf_rows $all_clock_sinks 12]
set trim_report [list [sink_summary "before" $all_clock_sinks]]
for {set round 0} {$round < $advance_rounds} {incr round} {
  set before $advanced
  set ::trim_spans [dict create]
  subtree_span $clock_root_net
  advance_net $clock_root_net [mean [arrivals $all_clock_sinks]]
  remove_unloaded
  estimate_parasitics -placement
  lappend trim_report "[sink_summary "advance $round" $all_clock_sinks]  subtrees advanced [expr {$advanced - $before}]"
  if {$advanced == $before} {
    break
  }
}
set trim_ceiling [tcl::mathfunc::max {*}[arrivals $all_clock_sinks]]
set trim_floor [expr {$trim_ceiling - $trim_window}]
for {set round 0} {$round < $trim_rounds} {incr round} {
  set before $trim_pads
  set ::trim_spans [dict create]
  subtree_span $clock_root_net
  trim_net $clock_root_net $trim_floor $trim_ceiling
  detailed_placement
  estimate_parasitics -placement
  lappend trim_report "[sink_summary "trim $round" $all_clock_sinks]  buffers added [expr {$trim_pads - $before}]"
  if {$trim_pads == $before} {
    break
  }
}
set handle [open $report_dir/cts_trim.txt w]
puts $handle "Late clock arrival at SS (ps) over the registers and SRAM clock pins, estimated from placement."
puts $handle [format "Window %.1f ps below the latest sink after advancing (%.1f ps); %d subtrees advanced, %d delay buffers added." \
  $trim_window $trim_ceiling $advanced $trim_pads]
puts $handle [join $trim_report "\n"]
puts $handle "\nLatest leaves before advancing: driver, cell, sinks, earliest and latest sink (ps)"
foreach row $latest_leaves {
  puts $handle [format "%-44s %-22s %4d %7.1f %7.1f" {*}$row]
}
puts $handle "\nLatest leaves after trimming"
foreach row [leaf_rows $all_clock_sinks 12] {
  puts $handle [format "%-44s %-22s %4d %7.1f %7.1f" {*}$row]
}
close $handle

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the built tree now sets.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin

# INPUT PATHS
# An input that passes logic before its register can miss its share of the cycle where the
# register sits early in the tree. Such a register gets delay buffers in front of its own
# clock pin, as far as the port skew that sign-off allows.
set port_skew_room 25.0                         ;# ps after the mean, inside sign-off's 30
# No pad takes a register past the trimmed tree's latest sink, which would widen the spread
# again (on the first trial the pads took five registers 12 ps past it).
set register_mean [mean [arrivals $flop_clock_pins]]
set skew_pad_limit [expr {min($register_mean + $port_skew_room, $trim_ceiling)}]
set skew_pads 0
# The paths are read out first, since each inserted buffer invalidates them.
set short_inputs {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -slack_max 0] {
  lappend short_inputs [get_property $path endpoint]
}
# The floorplan keeps the port registers in a band along the pin edge, but their input
# buffers can still sit far from the pin along it: on the first build with the band's new
# members, cfg_valid's pin wire loaded the pin with 10.7 fF and took 45 ps of the path's share
# (setup -9.7 ps at this stage). So a failing input path first has the buffer that its pin
# drives moved beside the pin (detailed placement legalizes it below). The move stays only
# where the setup slack improves and the hold slack stays above the hold repair's margin.
proc port_buffer {data_pin} {
  foreach path [find_timing_paths -to $data_pin -path_delay max -group_path_count 1] {
    set points [get_property $path points]
    if {[llength $points] < 3} {
      return ""
    }
    set port [get_property [lindex $points 0] pin]
    set cell [get_cells -of_objects [get_property [lindex $points 1] pin]]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return ""
    }
    return [list [get_name $port] [sta::sta_to_db_inst $cell]]
  }
  return ""
}
set port_buffers_moved 0
foreach data_pin $short_inputs {
  set found [port_buffer $data_pin]
  if {$found eq ""} {
    continue
  }
  lassign $found port_name inst
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  # The port budgets' SDC sets its own variable named core, so the core area is read again.
  set core_area [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [[$inst getMaster] getHeight])}]
  set before [get_property [lindex [find_timing_paths -to $data_pin -path_delay max -group_path_count 1] 0] slack]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  estimate_parasitics -placement
  set after [get_property [lindex [find_timing_paths -to $data_pin -path_delay max -group_path_count 1] 0] slack]
  set hold_after [get_property [lindex [find_timing_paths -to $data_pin -path_delay min -group_path_count 1] 0] slack]
  if {$after > $before && $hold_after > $hold_margin} {
    incr port_buffers_moved
  } else {
    $inst setLocation $old_x $old_y
    estimate_parasitics -placement
  }
}
foreach data_pin $short_inputs {
  set register [get_cells -of_objects $data_pin]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  for {set i 0} {$i < 6} {incr i} {
    set slack [get_property [lindex [find_timing_paths -to $data_pin -path_delay max -group_path_count 1] 0] slack]
    if {$slack >= 0 || [get_property $clock_pin arrival_max_rise] + $trim_pad_delay > $skew_pad_limit} {
      break
    }
    insert_buffer -buffer_cell $gate_pad_cell -load_pins $clock_pin -location [list [microns $x] [microns $y]] \
      -buffer_name clock_skew_pad -net_name clock_skew_delay
    estimate_parasitics -placement
    incr skew_pads
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement

proc latency_summary {pins} {
  set times [arrivals $pins]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  return [format "%5d  %6.1f  %6.1f  %6.1f  %6.1f" [llength $times] $earliest $latest [mean $times] \
    [expr {$latest - $earliest}]]
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set handle [open $report_dir/cts_latency.txt w]
puts $handle "Late rising clock arrival at SS (ps), clock port to sink pin, estimated from placement."
puts $handle "sinks     count     min     max    mean  spread"
puts $handle "flops     [latency_summary $flop_clock_pins]"
puts $handle "srams     [latency_summary $sram_pins]"
puts $handle "all       [latency_summary [concat $flop_clock_pins $sram_pins]]"
puts $handle ""
puts $handle "SRAM             clock net                    um to driver  driver arrival before joining (ps)  pin arrival (ps)"
foreach entry $sram_leaves {
  puts $handle [format "%s %8.1f" $entry [get_property [get_pins "[lindex $entry 0]/clk"] arrival_max_rise]]
}
close $handle
report_to cts_skew.txt \
  {report_clock_skew -setup -scenes SS -digits 1} \
  {report_clock_skew -hold -scenes FF -digits 1} \
  {report_clock_latency -scenes SS -digits 1}

report_to cts_timing.txt \
  {report_wns -max -digits 1} {report_tns -max -digits 1} \
  {report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes SS -group_path_count 3 -digits 1} \
  {report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

cell_summary cts_cells.txt
set handle [open $report_dir/hold_buffers_cts.txt w]
foreach inst $hold_buffers {
  puts $handle [$inst getName]
}
close $handle
set hold_area 0.0
foreach inst $hold_buffers {
  set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
}
set handle [open $report_dir/cts_cells.txt]
regexp {cell_area_um2\s+(\S+)} [read $handle] -> cell_area
close $handle
set handle [open $report_dir/cts_cells.txt a]
puts $handle [format "%-12s %d" hold_buffers [llength $hold_buffers]]
puts $handle [format "%-12s %.1f" hold_area_um2 $hold_area]
puts $handle [format "%-12s %.1f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
puts $handle [format "%-12s %d" skew_pads $skew_pads]
puts $handle [format "%-12s %d" port_buffers $port_buffers_moved]
close $handle
report_to cts_area.txt {report_design_area}

save_stage 6_cts
