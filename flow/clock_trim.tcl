# Clock tree trim, shared by both levels' clock-tree stages (see the TRIM sections there).
# A subtree is the part of a clock tree below the input of a clock buffer or clock gate.
# The caller sets trim_pad_delay, advance_pattern (the names of delay buffers that a late
# subtree may skip), trim_buffer_cell, trim_sink_cell, and ::trim_protected, the instances
# that take no delay buffer and are never skipped past (the top's trunk to the engines), and
# ::trim_keep_drivers, set where no buffer may be left without loads.

if {![info exists ::trim_protected]} {
  set ::trim_protected {}
}
if {![info exists ::trim_keep_drivers]} {
  set ::trim_keep_drivers 0
}
set trim_pads 0
set advanced 0
set ::trim_unloaded {}

# Removes the delay buffers that advancing left without loads, with their output nets.
# The resizer's remove_buffers and the timer's delete_instance were tried instead in the
# engine's clock-tree stage, and the next estimate_parasitics stopped on an inconsistent
# parasitics state (EST-0104).
proc remove_unloaded {} {
  foreach name [lsort -unique $::trim_unloaded] {
    set inst [[ord::get_db_block] findInst $name]
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set ::trim_unloaded {}
}

proc clock_sink_pin {iterm} {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    return ""
  }
  set mterm [[$iterm getMTerm] getName]
  if {([is_flop $inst] && $mterm eq "CLK") || ([string match fakeram* [[$inst getMaster] getName]] && $mterm eq "clk")} {
    return [get_pins [$inst getName]/$mterm]
  }
  return ""
}

# Earliest, latest, sum and count of the late arrivals below each clock buffer or gate
# input, keyed by instance in ::trim_spans.
proc subtree_span {net} {
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [clock_sink_pin $iterm]
    if {$pin ne ""} {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
    } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lassign [subtree_span [output_net $inst]] child_low child_high child_sum child_count
      if {$child_count == 0} {
        continue
      }
      dict set ::trim_spans [$inst getName] [list $child_low $child_high $child_sum $child_count \
        [[$iterm getMTerm] getName]]
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  return [list $low $high $sum $count]
}

proc advance_net {net target} {
  global advance_pattern advanced trim_pad_delay
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $::trim_spans [$inst getName]]} {
      continue
    }
    lassign [dict get $::trim_spans [$inst getName]] low high sum count pin_name
    set driver [$net getFirstOutput]
    # A subtree skips the delay buffer that feeds it where that brings its mean nearer the
    # target: by more than half the buffer's own delay, as the timer gives it now.
    set skip_gain $trim_pad_delay
    if {$driver ne "NULL" && [regexp $advance_pattern [[$driver getInst] getName]]} {
      set pad_name [[$driver getInst] getName]
      set skip_gain [expr {[get_property [get_pins $pad_name/Y] arrival_max_rise]
        - [get_property [get_pins $pad_name/A] arrival_max_rise]}]
    }
    # With ::trim_keep_drivers set, a subtree skips only a buffer that keeps other loads.
    set keeps [expr {!$::trim_keep_drivers || [llength [$net getITerms]] > 2}]
    if {$sum / $count > $target + $skip_gain / 2 && $driver ne "NULL" && $keeps
        && [regexp $advance_pattern [[$driver getInst] getName]] && [$inst getName] ni $::trim_protected} {
      puts [format "trim: %s skips %s (mean %.1f ps, target %.1f ps)" [$inst getName] \
        [[$driver getInst] getName] [expr {$sum / $count}] $target]
      incr advanced
      set earlier [[[$driver getInst] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $earlier
      # A delay buffer left without loads goes once the walk is over: destroyed in the walk,
      # it would leave this loop's list of pins pointing at freed objects.
      if {[llength [$net getITerms]] == 1} {
        lappend ::trim_unloaded [[$driver getInst] getName]
      }
    } else {
      advance_net [output_net $inst] $target
    }
  }
}

proc trim_net {net floor ceiling} {
  global trim_pad_delay trim_buffer_cell trim_sink_cell trim_pads
  set early_sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [clock_sink_pin $iterm]
    if {$pin ne ""} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $floor && $arrival + $trim_pad_delay <= $ceiling} {
        lappend early_sinks $pin
      }
      continue
    }
    if {![dict exists $::trim_spans [$inst getName]]} {
      continue
    }
    lassign [dict get $::trim_spans [$inst getName]] low high sum count pin_name
    if {$low >= $floor} {
      continue
    }
    if {$high + $trim_pad_delay <= $ceiling && [$inst getName] ni $::trim_protected} {
      lassign [$inst getLocation] x y
      puts [format "trim: delay buffer ahead of %s/%s (%d sinks, %.1f to %.1f ps)" [$inst getName] \
        $pin_name $count $low $high]
      insert_buffer -buffer_cell $trim_buffer_cell -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [microns $x] [microns $y]] -buffer_name clock_trim_pad -net_name clock_trim_delay
      incr trim_pads
    } else {
      trim_net [output_net $inst] $floor $ceiling
    }
  }
  # Early sinks on a leaf whose others are late. A sink alone is left as it is.
  if {[llength $early_sinks] > 1} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $early_sinks 0]]] getLocation] x y
    puts [format "trim: delay buffer for %d early sinks of %s" [llength $early_sinks] [$net getName]]
    insert_buffer -buffer_cell $trim_sink_cell -load_pins $early_sinks \
      -location [list [microns $x] [microns $y]] -buffer_name clock_trim_pad -net_name clock_trim_delay
    incr trim_pads
  }
}

proc leaf_rows {pins count} {
  set leaves [dict create]
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
  }
  set rows {}
  dict for {name times} $leaves {
    lappend rows [list $name [get_property [get_cells $name] ref_name] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [lrange [lsort -real -decreasing -index 4 $rows] 0 [expr {$count - 1}]]
}

proc sink_summary {label pins} {
  set times [arrivals $pins]
  return [format "%-10s earliest %6.1f  mean %6.1f  latest %6.1f  spread %5.1f" $label \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [spread_of $times]]
}

proc spread_of {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

