source $::env(FLOW_DIR)/common.tcl

# CORNERS
# Hold is repaired at the fast corner, so both corners are loaded.
read_db $build_dir/5_place.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_constraints

# ENGINE VIEWS
# The register branch and the hold repair need the engine's own clock latency in its views.
# Views written before the engine's tree count from an ideal clock at its pin.
set handle [open [lindex [level_libs SS] 0]]
set engine_view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[1-9]} $engine_view]} {
  error "the engine's views have no clock tree latency: write them from the engine's tree"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um. The tree's wires are priced as M5
# (19 ohm/um), where its trunks are expected to run.
set clock_layer M5
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]
set db [ord::get_db]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc place_clock_buffer {name cell x y} {
  global block db
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_structure $inst
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer that the given net drives, with its output on a new net of its own name.
proc clock_stage {name cell x y input_net} {
  set inst [place_clock_buffer $name $cell $x $y]
  set output_net [clock_net ${name}_clk]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc center {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [mean $xs] [mean $ys]]
}

# ENGINE CLOCK PINS
# The trunk alone reaches the engines.
set clock_port_net [[$block findBTerm clk] getNet]
set engine_pins [dict create]
dict for {slot budget} $engine_budgets {
  set iterm [[$block findInst [dict get $budget instance]] findITerm $engine_clock_pin]
  if {[$iterm getNet] ne $clock_port_net} {
    error "[dict get $budget instance]/$engine_clock_pin is not on the clock net"
  }
  $iterm disconnect
  dict set engine_pins $slot $iterm
}

# SINKS
# The clock gates take taps of their own, so that their registers can be brought to the same
# arrival as the free ones: one for the gates in the band and at the spine's foot, one for
# those further up the spine. The other registers in the south band
# take another, and those above it, the stations and the rest of the spine, go with the
# nearest engine row.
set core [$block getCoreArea]
set band_top [expr {[microns [$core yMin]] + $south_band}]
set row_ys [dict create]
dict for {slot budget} $engine_budgets {
  dict set row_ys [dict get $budget row] [microns [[[dict get $engine_pins $slot] getBBox] yCenter]]
}
set band_sinks {}
set gate_sinks {}
set far_gate_sinks {}
set far_gate_rise 20.0                          ;# um above the band where a gate counts as far
set spine_sinks [dict create]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$y > $band_top + $far_gate_rise} {
      lappend far_gate_sinks $iterm
    } else {
      lappend gate_sinks $iterm
    }
  } elseif {$y > $band_top} {
    set nearest [lindex [lsort -real -index 1 [lmap {row row_y} $row_ys {list $row [expr {abs($row_y - $y)}]}]] 0 0]
    dict lappend spine_sinks $nearest $iterm
  } else {
    lappend band_sinks $iterm
  }
}
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
}

# TRUNK
# A root buffer beside the clk pin drives the south band's taps and the engine trunk. The
# trunk runs up the middle of the spine to the middle of the engine pins, then splits into
# halves of the engine rows. The buffer of a pair of rows drives a leaf beside each of their
# four engine pins and the taps of their spine registers. Each stage costs about 30 ps at SS, so
# the trunk has as few as its wire allows. The leaf is the SLVT twin of the pin driver that
# the engine's constraints assume: its slew is no worse and it is faster.
set clock_structure {}
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_step 135.0                            ;# um between trunk buffers
set branch_cell BUFx16f_ASAP7_75t_SL
set leaf_cell BUFx2_ASAP7_75t_SL
set tap_cell BUFx12_ASAP7_75t_SL
set row_height [microns [[site_master $site_name] getHeight]]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

set west_edge {}
set east_edge {}
set pin_rows [dict create]
dict for {slot budget} $engine_budgets {
  set box [[$block findInst [dict get $budget instance]] getBBox]
  if {[dict get $budget column] eq "west"} {
    lappend west_edge [microns [$box xMax]]
  } else {
    lappend east_edge [microns [$box xMin]]
  }
  set pin_y [microns [[[dict get $engine_pins $slot] getBBox] yCenter]]
  dict lappend pin_rows [format %.3f $pin_y] $slot
}
set spine_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2.0}]
set row_ys [lsort -real [dict keys $pin_rows]]
set middle_y [mean $row_ys]

set root_y [expr {[microns [$core yMin]] + 0.5 * $row_height}]
set root_net [clock_stage clk_root $trunk_cell [microns [$clock_pin xCenter]] $root_y $clock_port_net]
set steps [expr {int(ceil(($middle_y - $root_y) / $trunk_step))}]
set net $root_net
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$root_y + ($middle_y - $root_y) * $step / $steps}]
  set net [clock_stage clk_trunk$step $trunk_cell $spine_x $y $net]
}

set spine_taps {}
proc branch {net ys} {
  global spine_x branch_cell leaf_cell pin_rows engine_pins engine_budgets spine_sinks spine_taps tap_cell
  if {[llength $ys] == 1} {
    set y [lindex $ys 0]
    foreach slot [dict get $pin_rows $y] {
      set budget [dict get $engine_budgets $slot]
      set pin [dict get $engine_pins $slot]
      set box [$pin getBBox]
      set offset [expr {[dict get $budget column] eq "west" ? 0.6 : -1.2}]
      set leaf_net [clock_stage clk_leaf$slot $leaf_cell \
        [expr {[microns [$box xCenter]] + $offset}] $y $net]
      $pin connect $leaf_net
    }
    set row [dict get $engine_budgets $slot row]
    set tap_net [clock_stage clk_spine$row $tap_cell $spine_x $y $net]
    foreach iterm [dict get $spine_sinks $row] {
      $iterm connect $tap_net
    }
    lappend spine_taps clk_spine$row
    return
  }
  set half [expr {[llength $ys] / 2}]
  foreach part [list [lrange $ys 0 [expr {$half - 1}]] [lrange $ys $half end]] {
    if {[llength $part] == 1} {
      branch $net $part
      continue
    }
    set y [mean $part]
    branch [clock_stage clk_branch[expr {int($y)}] $branch_cell $spine_x $y $net] $part
  }
}
branch $net $row_ys

# BAND AND GATE TAPS
# Each tap stands at the center of its sinks. In R11 a single tap served every gate, from the
# band to the stations 190 um up the spine. The tree builder rooted its tree at the middle of
# that span and moved the tap there, and the band's gates were reached back down over 300 um
# of wire. Wire is as slow at FF as at SS, while the band's own registers are reached through
# cells, so the gated registers clocked 140 ps after the band's at FF (hold -75 ps).
set gate_taps [list clk_gates $gate_sinks]
if {[llength $far_gate_sinks] > 0} {
  lappend gate_taps clk_gates_far $far_gate_sinks
}
foreach {name sinks} [concat [list clk_band $band_sinks] $gate_taps] {
  lassign [center [lmap iterm $sinks {$iterm getInst}]] x y
  set tap_net [clock_stage $name $tap_cell $x $y $root_net]
  foreach iterm $sinks {
    $iterm connect $tap_net
  }
}

# REGISTER TREES
# The tree builder serves only the taps and the nets behind the clock gates, and leaves the
# trunk as placed. It does not balance the gated nets against the free ones, so the delay
# buffers below do.
set tree_nets [list clk_band_clk [[[$block findBTerm hclk] getNet] getName]]
foreach {name sinks} $gate_taps {
  lappend tree_nets ${name}_clk
}
foreach tap $spine_taps {
  lappend tree_nets ${tap}_clk
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]
}
set register_root_cell BUFx12_ASAP7_75t_SL
set register_tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $register_root_cell -buf_list $register_tree_cells \
  -sink_clustering_enable -dont_use_dummy_load

# The builder gives the tree's root nets double spacing. In the spine, which the trunk
# shares with every bus to the stations, global routing dropped that rule net by net and
# started its congestion rounds again each time, without converging in four rounds.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Legal places for the trunk and the taps before they are measured. They stay there.
detailed_placement
foreach inst $clock_structure {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]

# LONG LEAVES
# A clock gate whose registers lie both in the band and beside the engine rows gets leaves
# that reach 120 um, and their clock pins broke the clock slew limit. Sinks beyond the reach
# below take a buffer of their own, one for each group of nearby sinks. It is driven from the
# leaf's net or from a net up the leaf's buffer chain, whichever brings it closest to the
# leaf's own arrival, so that the extra stage and the long wire add no skew.
set leaf_reach 40.0                             ;# um from the leaf buffer, Manhattan
set group_reach 20.0                            ;# um from the group's first sink
set reach_cell BUFx4_ASAP7_75t_SL
set reach_buffers 0
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The trunk and the taps take no new load, which would move the engine pins.
set trunk_names [lmap inst $clock_structure {$inst getName}]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_repeater [[$net getFirstOutput] getInst]]} {
    dict set leaf_nets [$net getName] $net
  }
}
foreach net [dict values $leaf_nets] {
  set leaf [inst_center [[$net getFirstOutput] getInst]]
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set here [inst_center $inst]
    if {[distance $leaf $here] <= $leaf_reach} {
      continue
    }
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[distance [lindex $groups $i 0] $here] <= $group_reach} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $here [list $iterm]]
    }
  }
  foreach group $groups {
    lassign [center [lmap iterm [lindex $group 1] {$iterm getInst}]] x y
    set name clk_reach$reach_buffers
    set reach_inst [place_clock_buffer $name $reach_cell $x $y]
    set reach_net [clock_net ${name}_clk]
    [$reach_inst findITerm Y] connect $reach_net
    foreach iterm [lindex $group 1] {
      $iterm disconnect
      $iterm connect $reach_net
    }
    # Only a buffer's net may feed the new buffer. In R16 the walk reached the output of the
    # clock gate _50377_, an ICGx1, and hung clk_reach7 on it 95 um away: the gate's net rose
    # at 350 ps and its registers were clocked 70 to 100 ps late, the late end of the skew and
    # the launch of the worst setup paths.
    set candidates [list $net]
    set up $net
    while {[llength $candidates] < 4 && [is_repeater [[$up getFirstOutput] getInst]]} {
      set up [[[[$up getFirstOutput] getInst] findITerm A] getNet]
      if {$up eq "NULL" || [$up getFirstOutput] eq "NULL" || [[[$up getFirstOutput] getInst] getName] in $trunk_names
          || ![is_repeater [[$up getFirstOutput] getInst]]} {
        break
      }
      lappend candidates $up
    }
    set leaf_output [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
    set input [$reach_inst findITerm A]
    set best {}
    foreach candidate $candidates {
      $input connect $candidate
      estimate_parasitics -placement
      set gap [expr {abs([get_property [get_pins $name/Y] arrival_max_rise] - [get_property $leaf_output arrival_max_rise])}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $candidate $gap]
      }
      $input disconnect
    }
    $input connect [lindex $best 0]
    puts [format "%s: %d sinks of %s, from %s, %.1f ps from the leaf's output" $name \
      [llength [lindex $group 1]] [$net getName] [[lindex $best 0] getName] [lindex $best 1]]
    incr reach_buffers
  }
}
puts "Clock buffers for sinks beyond the leaves' reach: $reach_buffers"
estimate_parasitics -placement

# REGISTER ARRIVAL
# Delay buffers ahead of each tap bring the mean arrival at its flops to the engines'
# register arrival: the engine pin plus the engine's budgeted latency. The four spine taps
# take the same number, so that the engine rows stay equal. Each clock gate takes its own,
# since the trees behind the gates differ in depth and the tree builder does not balance
# them here.
proc flop_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

# The flops that a tap reaches, through the tree and the clock gates.
proc tap_flops {tap} {
  set nets [list [output_net [[ord::get_db_block] findInst $tap]]]
  set pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $pins
}

proc add_delay {tap pin count} {
  global block pad_cell
  set inst [$block findInst $tap]
  set input [$inst findITerm $pin]
  set box [$inst getBBox]
  set pad_net [clock_stage ${tap}_delay$count $pad_cell [microns [$box xMin]] [microns [$box yMin]] [$input getNet]]
  $input disconnect
  $input connect $pad_net
}

set engine_clock_pins {}
dict for {slot budget} $engine_budgets {
  lappend engine_clock_pins [get_pins [dict get $budget instance]/$engine_clock_pin]
}
set engine_latency [mean [lmap budget [dict values $engine_budgets] {dict get $budget engine_latency_ps}]]
# The engine pins route later than this stage estimates them: in R19 they were estimated at
# 269.1 to 269.5 ps and routed at 278.1 to 295.9 ps (SS), and the ECO now brings all eight to
# the latest. The engine's registers lie from 22 ps before to 13 ps after their mean (its
# trimmed tree, routed), the core flops from 12 ps before to about 31 ps after their target
# (the trim's floor, and the long-leaf buffers). The core flops' range sits inside the
# engines' as far as it can where their target lies 14 ps before the engines' routed
# register mean, so the target is the estimate plus 27 - 14 = 13 ps.
set register_shift 13.0                         ;# ps, see above
set register_target [expr {[mean [arrivals $engine_clock_pins]] + $engine_latency + $register_shift}]
# The delay buffers are of the tree's own threshold voltage, so that they scale with it from
# corner to corner.
set pad_cell BUFx4_ASAP7_75t_SL
set max_delays 24
# The tree builder clones a clock gate whose registers lie far apart, so the gates are
# found again here rather than taken from the list made before the tree.
set clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_property $clock name}]
  if {"clk" in $clocks} {
    lappend clock_gates [$inst getName]
  }
}
set groups [dict create band [list clk_band A] spine [list $spine_taps A]]
foreach gate $clock_gates {
  dict set groups $gate [list [list $gate] CLK]
}
set group_pins [dict create]
dict for {group tap_pin} $groups {
  set pins {}
  foreach tap [lindex $tap_pin 0] {
    lappend pins {*}[tap_flops $tap]
  }
  dict set group_pins $group $pins
}
set delay_counts [dict create]
set last_means [dict create]
set open_groups [dict keys $groups]
while {[llength $open_groups] > 0} {
  set still_open {}
  foreach group $open_groups {
    set count [expr {[dict exists $delay_counts $group] ? [dict get $delay_counts $group] : 0}]
    set group_mean [mean [arrivals [dict get $group_pins $group]]]
    set step 25.0                               ;# ps, until the first delay buffer is measured
    if {$count > 0} {
      set step [expr {max(5.0, $group_mean - [dict get $last_means $group])}]
    }
    dict set delay_counts $group $count
    if {$register_target - $group_mean < $step / 2 || $count >= $max_delays} {
      puts [format "%-24s %4d flops, %2d delay buffers: mean %6.1f ps, target %6.1f ps" $group \
        [llength [dict get $group_pins $group]] $count $group_mean $register_target]
      continue
    }
    dict set last_means $group $group_mean
    incr count
    dict set delay_counts $group $count
    lassign [dict get $groups $group] taps pin
    foreach tap $taps {
      add_delay $tap $pin $count
    }
    lappend still_open $group
  }
  set open_groups $still_open
  estimate_parasitics -placement
}
detailed_placement
foreach inst $clock_structure {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# REACH BUFFERS
# LONG LEAVES hangs each reach buffer where its output comes nearest its leaf's, before the
# delay buffers above set each group's mean. On R19's placement the reach buffers' flops then
# lay 20 to 42 ps after the core flop target, the late end of the core flops (clk_reach9,
# the sample registers, at target + 41.5 ps). So each reach buffer is hung again, on its net
# or on a buffer's net up to five stages above it, wherever the mean of the flops that it
# reaches comes nearest the target. In a trial on the same placement that hung them by their
# direct loads, clk_reach4 to 18 came within 1.5 to 26.6 ps of the target; clk_reach0 to 3,
# whose direct loads are the band gates' delay buffers, were hung on the band gates' tree
# root by mistake, which the flops that they reach now prevent.
set reach_moves 0
foreach inst $clock_structure {
  set name [$inst getName]
  if {![regexp {^clk_reach[0-9]+$} $name]} {
    continue
  }
  set input [$inst findITerm A]
  # The flops that it reaches, through the delay buffers and gates that some reach buffers
  # drive (clk_reach0 to 3 drive the band's gates).
  set sinks [tap_flops $name]
  if {[llength $sinks] == 0} {
    continue
  }
  set current [$input getNet]
  set candidates [list $current]
  set up $current
  while {[llength $candidates] < 6} {
    set driver [$up getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [[$driver getInst] getName] in $trunk_names} {
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if {$up eq "NULL" || [$up getFirstOutput] eq "NULL" || ![is_repeater [[$up getFirstOutput] getInst]]
        || [[[$up getFirstOutput] getInst] getName] in $trunk_names} {
      break
    }
    lappend candidates $up
  }
  set best {}
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set error [expr {abs([mean [arrivals $sinks]] - $register_target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $candidate $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  if {[lindex $best 0] ne $current} {
    incr reach_moves
  }
  puts [format "%s: on %s, its flops %.1f ps from the target" $name [[lindex $best 0] getName] [lindex $best 1]]
}
estimate_parasitics -placement

# TRIM
# The delay buffers set each group's mean, but the tree builder leaves the flops within a
# group far apart: in R19 the core flops spread from 454 to 504 ps at the clock-tree stage,
# and the earliest of them, the stream's output registers behind their clock gate, were the
# early end of the skew over both levels (131.1 ps, routed) and of the stream outputs' hold
# at FF (-4.7 ps). The engine's own tree is trimmed to a window of its registers, so the
# core flops are brought into a window round the engines' register arrival here: a subtree
# whose mean lies more than half a delay buffer after it skips one of its delay buffers,
# then every subtree with a flop below the window takes a delay buffer at its input as long
# as its latest flop stays inside, and a leaf's early flops take one of their own. The trunk
# to the engine pins takes none.
set trim_pad_delay 14.0                         ;# ps, a delay buffer before it is measured
set trim_below 12.0                             ;# ps under the engines' register arrival
set trim_above 14.0                             ;# ps over it
set trim_rounds 6
# Advancing (a late subtree skipping a buffer that feeds it) is left out here. Skipping the
# delay buffers of REGISTER ARRIVAL removed eleven of them from the gates' chains, lowered the
# mean by 2 ps without touching the late end, and the timer's next hold search then failed
# (signal 11 once, STA-0511 once). Skipping the tree builder's buffers put their loads on the
# clock gates' outputs and took whole gate trees to 580 to 600 ps.
set advance_rounds 0
set advance_pattern {^$}
set trim_buffer_cell BUFx2_ASAP7_75t_SL         ;# ahead of a clock buffer or gate
set trim_sink_cell BUFx4_ASAP7_75t_SL           ;# driving a leaf's early flops
set ::trim_protected {}
foreach inst $clock_structure {
  if {[regexp {^clk_(root|trunk[0-9]+|branch[0-9]+|leaf[0-9]+)$} [$inst getName]]} {
    lappend ::trim_protected [$inst getName]
  }
}
source $::env(FLOW_DIR)/clock_trim.tcl

set trim_sinks [flop_clock_pins clk]
set trim_root_net [[$block findBTerm clk] getNet]
set trim_report [list [sink_summary "before" $trim_sinks]]
for {set round 0} {$round < $advance_rounds} {incr round} {
  set before $advanced
  set ::trim_spans [dict create]
  subtree_span $trim_root_net
  advance_net $trim_root_net $register_target
  remove_unloaded
  estimate_parasitics -placement
  lappend trim_report "[sink_summary "advance $round" $trim_sinks]  subtrees advanced [expr {$advanced - $before}]"
  if {$advanced == $before} {
    break
  }
}
set trim_floor [expr {$register_target - $trim_below}]
set trim_ceiling [expr {$register_target + $trim_above}]
for {set round 0} {$round < $trim_rounds} {incr round} {
  set before $trim_pads
  set ::trim_spans [dict create]
  subtree_span $trim_root_net
  trim_net $trim_root_net $trim_floor $trim_ceiling
  detailed_placement
  foreach inst $clock_structure {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
  lappend trim_report "[sink_summary "trim $round" $trim_sinks]  buffers added [expr {$trim_pads - $before}]"
  if {$trim_pads == $before} {
    break
  }
}
set handle [open $report_dir/cts_trim.txt w]
puts $handle "Late clock arrival at SS (ps) over the core flops, estimated from placement."
puts $handle [format "Window %.1f to %.1f ps round the engines' register arrival (%.1f ps); %d subtrees advanced, %d delay buffers added." \
  $trim_floor $trim_ceiling $register_target $advanced $trim_pads]
puts $handle [join $trim_report "\n"]
puts $handle "\nEarliest leaves after trimming: driver, cell, flops, earliest and latest flop (ps)"
foreach row [lrange [lsort -real -index 3 [leaf_rows $trim_sinks 100000]] 0 11] {
  puts $handle [format "%-44s %-22s %4d %7.1f %7.1f" {*}$row]
}
puts $handle "\nLatest leaves after trimming"
foreach row [leaf_rows $trim_sinks 12] {
  puts $handle [format "%-44s %-22s %4d %7.1f %7.1f" {*}$row]
}
close $handle

# SCAN HOPS
# A chain that steps from a register of the band or a gate to one behind the trunk (a spine
# tap or an engine) goes from a branch of cells to one with the trunk's wire in it, and that
# branch is relatively later at FF than at SS. In R14 such steps failed hold at FF by up to
# 32.7 ps after the ECO's reroute had slowed the trunk by 25 ps. Each such scan input takes
# delay cells of its own until its hold slack covers that shift, so that the functional paths
# into the same registers keep their timing.
set scan_delay_cell BUFx2_ASAP7_75t_L           ;# about 15 ps at FF
set scan_hold_margin 25.0                       ;# ps, the trunk's shift after routing
set scan_delay_limit 6                          ;# cells at one scan input
set behind_trunk [dict create]
set nets [lmap tap $spine_taps {output_net [$block findInst $tap]}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_flop $inst]} {
      dict set behind_trunk [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend nets [output_net $inst]
    }
  }
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set scan_inputs {}
foreach name [dict keys $behind_trunk] {
  set input [[$block findInst $name] findITerm SI]
  if {$input ne "NULL"} {
    lappend scan_inputs $input
  }
}
dict for {slot budget} $engine_budgets {
  foreach iterm [[$block findInst [dict get $budget instance]] getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend scan_inputs $iterm
    }
  }
}
set scan_hops {}
foreach input $scan_inputs {
  set source [scan_source $input]
  if {$source ne "NULL" && ![dict exists $behind_trunk [$source getName]]} {
    lappend scan_hops [list [[$input getInst] getName]/[[$input getMTerm] getName] [inst_center [$input getInst]]]
  }
}

set scan_delays 0
set delayed_hops [dict create]
for {set round 0} {$round < $scan_delay_limit} {incr round} {
  set short 0
  foreach hop $scan_hops {
    lassign $hop name location
    set pin [get_pins $name]
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq "" || [get_property $path slack] >= $scan_hold_margin} {
      continue
    }
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $pin -location $location \
      -buffer_name scan_delay -net_name scan_delay_net
    dict set delayed_hops $name 1
    incr scan_delays
    incr short
  }
  estimate_parasitics -placement
  if {$short == 0} {
    break
  }
}
puts "Scan hops from the band or a gate to behind the trunk: [llength $scan_hops],\
  [dict size $delayed_hops] with $scan_delays delay cells"

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the built tree now sets.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# INPUT PORT BUFFERS
# The floorplan buffers the ports before scan stitching, when the scan inputs drive nothing,
# and skips scan_en, which is under case analysis. The stitcher then joins each scan input
# straight to its first flop. Every input that drives anything but a single buffer gets
# one here, beside its pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]])} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {[microns [[$block getCoreArea] yMin]] + 0.5 * $row_height}]
  set load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pins -location [list $x $y] \
    -buffer_name input_buffer -net_name input_buffer_net
  incr input_buffers
}
puts "Input port buffers: $input_buffers"
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
source $::env(FLOW_DIR)/bagworm_spec/scan_hold.tcl
set scan_hold [scan_hold_delays $scan_input_margin $scan_input_cell $scan_input_rounds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] || [string match scan_delay* [$inst getName]]} {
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

proc latency_row {label pins} {
  set times [arrivals $pins]
  return [format "%-18s %6d  %6.1f  %6.1f  %6.1f  %6.1f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [spread $times]]
}

set core_flop_pins [flop_clock_pins clk]
set spine_pins {}
foreach tap $spine_taps {
  lappend spine_pins {*}[tap_flops $tap]
}
set handle [open $report_dir/cts_latency.txt w]
puts $handle "Late rising clock arrival at SS (ps) from the clock port, estimated from placement."
puts $handle [format "%-18s %6s  %6s  %6s  %6s  %6s" sinks count min max mean spread]
puts $handle [latency_row "engine pins" $engine_clock_pins]
puts $handle [latency_row "core flops" $core_flop_pins]
puts $handle [latency_row "  spine" $spine_pins]
puts $handle [latency_row "  band, ungated" [tap_flops clk_band]]
set gated_pins {}
foreach {name sinks} $gate_taps {
  lappend gated_pins {*}[tap_flops $name]
}
puts $handle [latency_row "  gated" $gated_pins]
puts $handle [latency_row "fabric flops" [flop_clock_pins hclk]]
puts $handle ""
puts $handle [format "%-32s %6.1f" "engine latency, budgeted" $engine_latency]
puts $handle [format "%-32s %6.1f" "core flop target" $register_target]
puts $handle [format "%-32s %6.1f" "core flops, mean" [mean [arrivals $core_flop_pins]]]
set register_times [concat [arrivals $core_flop_pins] [lmap time [arrivals $engine_clock_pins] {expr {$time + $engine_latency}}]]
puts $handle [format "%-32s %6.1f" "core flops and engines, spread" [spread $register_times]]
puts $handle [format "%-32s %6.1f" "core flops and engines, latest" [tcl::mathfunc::max {*}$register_times]]
set clock_slews [lmap pin [concat $core_flop_pins [flop_clock_pins hclk]] {get_property $pin slew_max_rise}]
puts $handle [format "%-32s %6.1f" "flop clock slew, worst" [tcl::mathfunc::max {*}$clock_slews]]
puts $handle [format "%-32s %6d" "clock buffers beyond leaves" $reach_buffers]
puts $handle [format "%-32s %6d" "  hung again for the target" $reach_moves]
puts $handle [format "%-32s %6d" "scan hops behind the trunk" [llength $scan_hops]]
puts $handle [format "%-32s %6d" "  with delay cells" [dict size $delayed_hops]]
puts $handle [format "%-32s %6d" "  delay cells" $scan_delays]
puts $handle [format "%-32s %6d" "scan inputs" [lindex $scan_hold 0]]
puts $handle [format "%-32s %6d" "  under the scan hold margin" [lindex $scan_hold 1]]
puts $handle [format "%-32s %6d" "  scan hold delay cells" [lindex $scan_hold 2]]
puts $handle [format "%-32s %6d" "  still under the margin" [lindex $scan_hold 3]]
set gate_delays 0
dict for {group count} $delay_counts {
  if {$group in {band spine}} {
    puts $handle [format "%-32s %6d" "delay buffers, $group" $count]
  } else {
    incr gate_delays $count
  }
}
puts $handle [format "%-32s %6d" "delay buffers, [llength $clock_gates] clock gates" $gate_delays]
puts $handle ""
puts $handle "slot  instance   pin arrival  budget  pin slew"
dict for {slot budget} $engine_budgets {
  set pin [get_pins [dict get $budget instance]/$engine_clock_pin]
  puts $handle [format "%4d  %-9s  %11.1f  %6.1f  %8.1f" $slot [dict get $budget instance] \
    [get_property $pin arrival_max_rise] [dict get $budget pin_arrival_ps] [get_property $pin slew_max_rise]]
}
puts $handle ""

# The fabric clock's tree, found from its port through buffers and clock gates.
set nets [list [[$block findBTerm hclk] getNet]]
set fabric_tree {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend fabric_tree $inst
      lappend nets [output_net $inst]
    }
  }
}
set highest [tcl::mathfunc::max {*}[lmap inst $fabric_tree {microns [[$inst getBBox] yMax]}]]
puts $handle [format "fabric clock tree: %d cells, highest at %.1f um, south band up to %.1f um" \
  [llength $fabric_tree] $highest $band_top]
close $handle

report_to cts_skew.txt \
  {report_clock_skew -setup -scenes SS -digits 1} \
  {report_clock_skew -hold -scenes FF -digits 1} \
  {report_clock_latency -scenes SS -include_internal_latency -digits 1}

report_to cts_timing.txt \
  {report_wns -max -digits 1} {report_tns -max -digits 1} \
  {report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes SS -group_path_count 3 -digits 1} \
  {report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# BOUNDARY
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}
set handle [open $report_dir/cts_boundary.txt w]
puts $handle "Worst slack (ps) of the paths into and out of each engine."
puts $handle "slot  into setup  into hold  out of setup  out of hold"
dict for {slot budget} $engine_budgets {
  set name [dict get $budget instance]
  set ends [get_pins -of_objects [get_cells $name] -filter "direction == input && name != $engine_clock_pin"]
  set clock_pin [get_pins $name/$engine_clock_pin]
  puts $handle [format "%4d  %10.1f  %9.1f  %12.1f  %11.1f" $slot \
    [worst_slack -to $ends -path_delay max] [worst_slack -to $ends -path_delay min] \
    [worst_slack -from $clock_pin -path_delay max] [worst_slack -from $clock_pin -path_delay min]]
}
close $handle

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
set handle [open $report_dir/hold_buffers_cts.txt w]
foreach inst $hold_buffers {
  puts $handle [$inst getName]
}
close $handle
report_to cts_area.txt {report_design_area}

save_stage 6_cts
