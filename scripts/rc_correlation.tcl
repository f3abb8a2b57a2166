foreach name {FLOW_DIR PLATFORM_LIB_DIR DESIGN SDC_FILE ENGINE_ABSTRACT_DIR LEVEL_DIR RC_ODB THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
}
foreach file [list $::env(RC_ODB) $::env(SDC_FILE) $::env(FLOW_DIR)/common.tcl] {
  if {![file readable $file]} {
    error "rc_correlation: cannot read $file"
  }
}
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(LEVEL_DIR)
set rules $platform_dir/rcx_patterns.rules
if {![file readable $rules]} {
  error "rc_correlation: cannot read $rules"
}

# DESIGN
# One corner only, so that the slew and load counts are those of SS.
read_db $::env(RC_ODB)
foreach lib [concat [cell_libs SS] $macro_libs [level_libs SS]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# NETS
set signal_nets {}
set handle [open $out_dir/nets.tsv w]
puts $handle "net\tpins\thpwl_um"
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set box [$net getTermBBox]
  set hpwl [microns [expr {[$box dx] + [$box dy]}]]
  puts $handle [format "%s\t%d\t%.3f" [$net getName] $pins $hpwl]
  lappend signal_nets [$net getName]
}
close $handle

# ROUTED LENGTH BY LAYER
proc layer_lengths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set previous {}
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
      set previous {}
      set layer ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne "" && $layer ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

set routed {}
set handle [open $out_dir/layers.tsv w]
puts $handle "net\tlayer\tlength_um"
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set total 0
  dict for {layer length} [layer_lengths $wire] {
    puts $handle [format "%s\t%s\t%.3f" [$net getName] $layer [microns $length]]
    incr total $length
  }
  lappend routed [list [$net getName] [microns $total]]
}
close $handle

# TIMING UNDER ONE ESTIMATE
proc count_violators {check} {
  global out_dir
  report_check_types $check -violators > $out_dir/violators.txt
  set handle [open $out_dir/violators.txt]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

proc timing_row {label} {
  global out_dir
  # Path ends are freed by the next report, so the name is taken at once.
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$worst pin]]
  set handle [open $out_dir/timing.tsv a]
  puts $handle [format "%s\t%.1f\t%.1f\t%d\t%d\t%s" $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [count_violators -max_slew] [count_violators -max_capacitance] $endpoint]
  close $handle
}

proc worst_paths {label count} {
  global out_dir
  set handle [open $out_dir/paths_$label.tsv w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set nets {}
    foreach pin [[$path_end path] pins] {
      if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
        break
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL" && [lsearch -exact $nets [get_full_name $net]] < 0} {
        lappend nets [get_full_name $net]
      }
    }
    puts $handle [format "%s\t%.1f\t%s" [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}] \
      [join $nets " "]]
  }
  close $handle
}

set handle [open $out_dir/timing.tsv w]
puts $handle "estimate\tsetup_ps\ttns_ps\tslew_violations\tcap_violations\tworst_endpoint"
close $handle

# PLACEMENT AND GLOBAL ROUTE ESTIMATES
estimate_parasitics -placement -spef_file $out_dir/placement.spef
timing_row placement

# The guides stored with the database give the global route back to the router.
if {![grt::have_routes]} {
  error "rc_correlation: $::env(RC_ODB) holds no global route guides"
}
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
timing_row global_route

# TRIAL WIRE RC
# Each trial is a list of set_wire_rc or set_layer_rc commands and the estimate to run.
if {[info exists ::env(RC_TRIALS)] && [file exists $::env(RC_TRIALS)]} {
  source $::env(RC_TRIALS)
  foreach {label estimate commands} $rc_trials {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    foreach command $commands {
      eval $command
    }
    estimate_parasitics -$estimate -spef_file $out_dir/$label.spef
    timing_row $label
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
} elseif {[info exists ::env(RC_TRIALS)] && $::env(RC_TRIALS) ne ""} {
  error "rc_correlation: cannot read $::env(RC_TRIALS)"
}

# EXTRACTION
# The timer does not take extract_parasitics' result until the SPEF is written and read
# back, so the slack is read on both sides of that step.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
timing_row extracted_unread
write_spef $out_dir/extracted.spef
read_spef $out_dir/extracted.spef
timing_row extracted
worst_paths extracted 20

# SAMPLE NETS
set sample {}
set handle [open $out_dir/paths_extracted.tsv]
foreach line [lrange [split [string trim [read $handle]] "\n"] 0 19] {
  foreach net [lindex [split $line "\t"] 2] {
    lappend sample $net
  }
}
close $handle
# The database escapes bus brackets in net names and the timer does not.
foreach entry [lrange [lsort -real -decreasing -index 1 $routed] 0 29] {
  lappend sample [string map {\\ ""} [lindex $entry 0]]
}
set sample [lsort -unique $sample]
tee -quiet -file $out_dir/sample_lengths.txt [list report_wire_length -net $sample -global_route -verbose]

set handle [open $out_dir/sample_pins.tsv w]
puts $handle "net\tpin\tdirection\tcap_ff"
foreach net_name $sample {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set port [$pin liberty_port]
    set cap 0.0
    if {$port ne "NULL" && $port ne ""} {
      set cap [get_property $port capacitance]
    }
    puts $handle [format "%s\t%s\t%s\t%s" $net_name [get_full_name $pin] [get_property $pin direction] $cap]
  }
  foreach port [get_ports -quiet -of_objects [get_nets $net_name]] {
    puts $handle [format "%s\t%s\t%s\t0.0" $net_name [get_full_name $port] [get_property $port direction]]
  }
}
close $handle
