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
# Clock gates nest two deep and the free registers are padded to match them, so the gates
# take the fastest threshold voltage to keep the whole tree short.
foreach gate [get_cells -filter "ref_name =~ ICG*_R"] {
  replace_cell $gate [regsub {_R$} [get_property $gate ref_name] _SL]
}

# The tree builder finds no layout for its dummy load cells here (CTS-0118), so it balances
# without them.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load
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
set leaves {}
dict for {name tap} $taps {
  lassign $tap net driver
  lappend leaves [sta::sta_to_db_net $net] [sta::sta_to_db_inst [get_cells -of_objects $driver]] \
    [get_property $driver arrival_max_rise]
}

# Each SRAM gets a buffer of its own beside its clock pin, so that the pin's 25 fF loads no
# leaf. The buffer joins the net within reach whose arrival, with the buffer and the wire to
# it, comes closest to the registers' mean, mostly two levels above the leaves.
set register_mean [mean [arrivals $flop_clock_pins]]
set reach 100.0
set wire_delay 0.3                              ;# ps a micron of M5
set buffer_delay 55.0                           ;# with the pin's load, as measured
set sram_buffer_cell BUFx4_ASAP7_75t_SL
set block [ord::get_db_block]
set sram_leaves {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set chosen NULL
  foreach {net buffer arrival} $leaves {
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $register_mean)}]
    if {$distance > $reach} {
      set error [expr {$error + 1000.0 * $distance}]
    }
    if {$chosen eq "NULL" || $error < $best_error} {
      set chosen $net
      set best_error $error
      set chosen_distance $distance
      set chosen_arrival $arrival
    }
  }

  set sram [$iterm getInst]
  set name [lindex [split [$sram getName] .] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_cell] sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The buffer starts just outside the SRAM's pin edge and is legalized with the rest.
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

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the built tree now sets.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 10
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] 1
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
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
close $handle
report_to cts_area.txt {report_design_area}

save_stage 6_cts
