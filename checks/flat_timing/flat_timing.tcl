set out $::env(FLAT_OUT)
set engine_design $::env(FLAT_ENGINE_DESIGN)
set engine_count $::env(FLAT_ENGINE_COUNT)
file mkdir $out

proc record {name value} {
  global summary
  puts $summary [format "%-28s %s" $name $value]
  flush $summary
}

set summary [open $out/summary.txt w]
record mode $::env(FLAT_MODE)
record corner $::env(FLAT_CORNER)

# LIBRARIES
suppress_msg 1212
# The SRAMs have only a typical view, which serves every corner.
foreach lib [concat $::env(FLAT_CELL_LIBERTY) $::env(FLAT_SRAM_LIBERTY)] {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */$engine_design]]} {
  error "a Liberty view of $engine_design is loaded; the engines must be timed from their netlist"
}

# NETLISTS
# Taps and fill have no Liberty view, so their empty modules are read first.
read_verilog $::env(FLAT_PHYSICAL_CELLS)
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP_DESIGN)

set engines {}
foreach engine [get_cells -filter "ref_name == $engine_design"] {
  lappend engines [get_full_name $engine]
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != $engine_count} {
  error "found [llength $engines] instances of $engine_design, not $engine_count"
}
record engines [llength $engines]
set handle [open $out/engines.txt w]
puts $handle [join $engines \n]
close $handle

# PARASITICS
# The nets that cross an engine's ports are read last, each joined across both levels by
# stitch_spef.py, because read_spef -path keeps the levels' pieces of a net apart.
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}
read_spef $::env(FLAT_CROSSING_SPEF)

# CONSTRAINTS
# The SDC takes its port budgets from the built tree's mean arrival, so it is read after
# the parasitics. Its output loads are timed wrongly until the top's parasitics are read
# again.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set objects {}
    foreach object [lindex $args end] {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        lappend objects [get_name $object]
      } else {
        lappend objects "*"
      }
    }
    set values [lsearch -all -inline -not -regexp [lrange $args 0 end-1] {^-}]
    if {[llength $values] != 1} {
      error "cannot read the limit of set_max_transition $args"
    }
    lappend clock_slew_limits [list [lindex $values 0] [lsort -unique $objects]]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_CROSSING_SPEF)
set_propagated_clock [all_clocks]

# The specification's derates, whatever the SDC set.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet $::env(FLAT_SRAM_CELLS)]
if {[llength $sram_cells] != [llength $::env(FLAT_SRAM_CELLS)]} {
  error "SRAM cells found: [get_name $sram_cells], expected $::env(FLAT_SRAM_CELLS)"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set sram_instances [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
record sram_instances [llength $sram_instances]

# CLOCK GATES HELD OPEN
# With SE held at 1 (scan shift), OpenSTA disables the clock gate's unconditional CLK to GCLK
# arc and passes only the falling edge, which leaves every flop behind a gate unclocked. The
# gate then passes its clock unchanged, so such SE pins are made don't-care, and their
# gating checks, which a held pin never exercises, are disabled. The warning that the
# propagated 1 differs from the don't-care is expected on each of them.
sta::worst_slack_cmd max
set held_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held_gates $cell $enable
  }
}
suppress_msg 1521
set handle [open $out/held_clock_gates.txt w]
foreach {cell enable} $held_gates {
  set_logic_dc $enable
  set_disable_timing -from CLK -to SE $cell
  puts $handle [get_full_name $enable]
}
close $handle
record held_clock_gates [expr {[llength $held_gates] / 2}]

# SLACK
proc slack_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}
record setup_slack_ps [slack_ps max]
record hold_slack_ps [slack_ps min]
record setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
record setup_failing_endpoints [sta::endpoint_violation_count max]
record hold_failing_endpoints [sta::endpoint_violation_count min]
foreach {check min_max} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    record ${check}_worst_startpoint -
    record ${check}_worst_endpoint -
  } else {
    record ${check}_worst_startpoint [get_full_name [get_property $path startpoint]]
    record ${check}_worst_endpoint [get_full_name [get_property $path endpoint]]
  }
}
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/hold_paths.txt

# ANNOTATION AND CONSTRAINTS
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# A driver without parasitics whose net has no load, such as an unused input, is listed with
# its load count so that the verdict can tell it apart.
set handle [open $out/annotation.txt]
set report [split [read $handle] "\n"]
close $handle
set loads [open $out/unannotated_loads.tsv w]
puts $loads "driver\tloads"
foreach line $report {
  if {[regexp {^Found \d+ partially} $line]} {
    break
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    puts $loads "$name\tunknown"
    continue
  }
  puts $loads "$name\t[expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] - 1}]"
}
close $loads
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.txt

# CLOCK SINKS
# Every flop's clock pin and every SRAM's, with its clocks and the early and late arrival of
# the rising edge, which clocks them all.
set sinks [open $out/sinks.tsv w]
puts $sinks "pin\tclocks\tearly_ps\tlate_ps"
set sink_pins [all_registers -edge_triggered -clock_pins]
set sram_sinks [get_pins -quiet -of_objects $sram_instances -filter "name == clk"]
set sink_names [dict create]
foreach pin $sink_pins {
  dict set sink_names [get_full_name $pin] 1
}
if {[llength $sram_sinks] != [llength $sram_instances]} {
  error "[llength $sram_sinks] SRAM clock pins on [llength $sram_instances] SRAMs"
}
foreach pin $sram_sinks {
  if {![dict exists $sink_names [get_full_name $pin]]} {
    error "[get_full_name $pin] is not among the register clock pins"
  }
}
foreach pin $sink_pins {
  set clocks [lsort [get_name [get_property $pin clocks]]]
  puts $sinks [format "%s\t%s\t%.2f\t%.2f" [get_full_name $pin] [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $sinks
record clock_sinks [llength $sink_pins]

# CLOCK TREES
# Each clock's tree from its source, pin by pin, with the driver of each pin, the early and
# late arrival of the rising edge and the slew. Register and SRAM clock pins end it, and a
# clock gate or buffer passes it on from its input to its outputs.
set tree [open $out/clock_tree.tsv w]
puts $tree "clock\tpin\tparent\tsink\tearly_ps\tlate_ps\tslew_ps"
proc tree_row {clock pin parent sink} {
  global tree
  puts $tree [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $clock [get_full_name $pin] $parent $sink \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
set tree_pins 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set visited [dict create]
  set drivers {}
  foreach source [get_property $clock sources] {
    lappend drivers $source
    puts $tree [format "%s\t%s\t-\t0\t0\t0\t0" $clock_name [get_full_name $source]]
  }
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set driver_name [get_full_name $driver]
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      set load_name [get_full_name $load]
      if {$load_name eq $driver_name || [dict exists $visited $load_name]} {
        continue
      }
      dict set visited $load_name 1
      set sink [dict exists $sink_names $load_name]
      tree_row $clock_name $load $driver_name $sink
      incr tree_pins
      if {$sink} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $visited [get_full_name $output]]} {
          dict set visited [get_full_name $output] 1
          tree_row $clock_name $output $load_name 0
          incr tree_pins
          lappend drivers $output
        }
      }
    }
  }
}
close $tree
record clock_tree_pins $tree_pins

# CLOCK SLEW LIMITS
# The limits that the SDC set on clock paths, as its commands were run.
set limits [open $out/clock_slew_limits.txt w]
foreach limit $clock_slew_limits {
  puts $limits "[lindex $limit 0] [join [lindex $limit 1] ,]"
}
close $limits
record clock_slew_limits [llength $clock_slew_limits]

# BOUNDARY PATHS
source [file join [file dirname [info script]] boundary.tcl]

record complete 1
close $summary
