source $::env(FLOW_DIR)/common.tcl

# CORNERS
read_db $build_dir/6_cts.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
foreach {layer rc} $layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
set_wire_rc -signal {*}$signal_wire_rc
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $global_route_top_layer 1.0

# PORT BUFFERS
# The scan stitcher joins each chain's last flop straight to its scan_out port, after the
# floorplan buffered the ports. Every output port not driven by a buffer gets one.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -buffer_name output_buffer \
    -net_name output_buffer_net
  incr port_buffers
}

# STATION TAPS
# Each station register beside an engine row gets a buffer in the nearest gap of its planned
# segment (trunks.tcl), so that the segment's pins lie in the gaps alone.
source $::env(FLOW_DIR)/bagworm_spec/trunks.tcl
set station_taps [insert_station_taps $station_tap_cell]
if {$station_taps == 0} {
  error "no station tap inserted"
}
detailed_placement

# PLANNED SPINE ROUTES
# The nets that the floorplan's repeaters drive run on M7 over the engines, which the estimate
# does not know, so repair leaves them as planned.
set planned_nets [get_nets -of_objects [get_pins -quiet spine_repeater*/Y]]
if {[llength $planned_nets] == 0} {
  error "no planned spine route found"
}
set_dont_touch $planned_nets

# REPAIR
# At the top, repair on the global route's parasitics reroutes each changed net at once, and
# in the spine that took over ten minutes a pass. Slew, load and timing are therefore
# repaired on placement parasitics before the global route, and the ECO stage repairs the
# rest on extracted ones.
set_wire_rc -clock -layer M5                   ;# as the tree was priced
estimate_parasitics -placement
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
set hold_start [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set hold_start [$inst getName] 1
}
source $::env(FLOW_DIR)/bagworm_spec/scan_hold.tcl
# Scan inputs are mended to the hold margin here. The few that still miss once routed take a
# delay cell in the ECO, on extracted parasitics: a margin of 10 ps here took 1,181 delay
# cells against 263 and still left two scan inputs 0.9 ps short at FF (R22).
set scan_hold [scan_hold_delays $scan_input_margin $scan_input_cell $scan_input_rounds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement

# GLOBAL ROUTE
# Nets that the spine cannot hold are detoured around an engine, through the band's edge,
# the die's edge and a row gap: in R11, a 100 um net ran 526 um, most of it on M2 and M3. The
# router's resistance-aware layer assignment moves such long runs to the upper layers. On
# R11's placement it took setup at global route from -1,175 to -275 ps and the slew misses
# from 225 to 70, with the same overflow (none).
report_to route_global.txt \
  [list global_route -congestion_iterations 100 -resistance_aware -verbose \
    -congestion_report_file $report_dir/route_congestion.rpt]
global_connect
check_placement -verbose

# No guide may stand on the held-back layer, or detailed routing would leave the net open.
set held_back_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq $global_route_top_layer} {
      incr held_back_guides
    }
  }
}
if {$held_back_guides > 0} {
  error "$held_back_guides global-route guides on $global_route_top_layer"
}

set hold_buffers {}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  if {![dict exists $hold_start [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set handle [open $report_dir/hold_buffers_cts.txt]
set names [concat [split [string trim [read $handle]] "\n"] $hold_buffers]
close $handle
set handle [open $report_dir/hold_buffers_route.txt w]
foreach name $names {
  if {$name ne "" && [[ord::get_db_block] findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# PLANNED TRUNKS
# The global route above keeps few planned segments on M7 (probe P12). Each gets its planned
# path as guides before the detailed route, which leaves their global routes' tracks in the
# spine's foot to the other nets.
source $::env(FLOW_DIR)/bagworm_spec/trunks.tcl
lassign [plan_spine_trunks {}] planned_trunks unplanned
set handle [open $report_dir/route_trunks.txt w]
puts $handle "planned [llength $planned_trunks] of [expr {[llength $planned_trunks] + [llength $unplanned]}]"
puts $handle "planned: $planned_trunks"
puts $handle "left to the global route: $unplanned"
close $handle

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the check finds
# nothing on the engine. Should a rule appear, jumpers repair it.
if {[check_antennas -report_file $report_dir/route_antennas.txt] > 0} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 30
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.txt]

# REPORTS
estimate_parasitics -global_routing
set handle [open $report_dir/route_drc.rpt]
set router_markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set handle [open $report_dir/route_summary.txt w]
puts $handle [format "%-28s %d" port_buffers $port_buffers]
puts $handle [format "%-28s %d" station_taps $station_taps]
puts $handle [format "%-28s %d" added_cells $added]
puts $handle [format "%-28s %d" hold_buffers [llength $hold_buffers]]
puts $handle [format "%-28s %d" scan_hold_inputs [lindex $scan_hold 1]]
puts $handle [format "%-28s %d" scan_hold_cells [lindex $scan_hold 2]]
puts $handle [format "%-28s %d" scan_hold_left [lindex $scan_hold 3]]
puts $handle [format "%-28s %d" antenna_violations $antenna_violations]
puts $handle [format "%-28s %d" router_markers $router_markers]
close $handle
report_to route_timing.txt \
  {report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
cell_summary route_cells.txt
report_to route_area.txt {report_design_area}

save_stage 7_route
