source $::env(FLOW_DIR)/bagworm_spec/engine_pins.tcl

# THREADS
set flow_threads 12                              ;# every stage, whatever make is given

# OUTLINE
set core_margin 1.08
set spine_width 12.0
set engine_row_gap 6.0
set south_band 35.0
set top_margin 1.08

# ENGINES
# Slots 0 to 3 stand west from south to north, 4 to 7 east. The east column is mirrored so
# that its pins face the spine too.
set engine_master zoom_engine
set engine_abstract_dir $::env(ENGINE_ABSTRACT_DIR)
set level_lefs [list $engine_abstract_dir/$engine_master.lef]
proc level_libs {corner} {
  global engine_abstract_dir engine_master
  return [list $engine_abstract_dir/${engine_master}_$corner.lib]
}
set engine_halo 0.54

# One budget file for each slot, read by the floorplan and the clock tree.
set engine_budgets [dict create]
foreach slot {0 1 2 3 4 5 6 7} {
  set budget [dict create]
  source $::env(FLOW_DIR)/bagworm_spec/budgets/slot$slot.tcl
  dict set engine_budgets $slot $budget
}

# PINS
# West to east on the south edge.
set pin_order [concat \
  scan_en [bus_bits scan_in 9] [bus_bits scan_out 9] \
  hsel hwrite hready [bus_bits haddr 16] [bus_bits htrans 2] [bus_bits hsize 3] \
  [bus_bits hwdata 32] [bus_bits hrdata 32] hreadyout hresp \
  clk rst_n hclk hresetn \
  [bus_bits adc_data 16] \
  [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready [bus_bits m_axis_tid 3] \
  [bus_bits m_axis_tuser 8]]
set pin_edge south
set pin_layer M5
set pin_length 0.4

# TAPS
set tap_distance 25.0

# POWER GRID
set rail_pitch 0.54
set strap5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# Sign-off's drop analysis sinks an engine's current at the middle of each of its M6 supply
# pins, so the offset puts a strap of each rail within 0.7 um of that line in both columns
# (x = 92.56 and 287.60 um). Width and pitch stay, to leave M7 free for the spine's nets.
set strap7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.064}
# M8 carries no signals: a dense mesh of the widest straps that the kit allows.
set strap8 {
  {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -starts_with POWER}
}

# Bumps stand on a 25 um grid centred on the die, VSS where both indices are even and VDD where
# both are odd. Sign-off sinks an engine's current on its middle line, so that line is kept 10
# and 15 um from the nearest columns of the two rails in both engine columns. Each rail's M9
# straps run under its bump columns, four under every pad. scripts/bump_sources.py reads these
# lines for the sign-off feed points.
set bump_origin {27.58 10.36}                    ;# grid's first point, die coordinates
set bump_step 25.0
set bump_columns 14
set bump_rows 20
set bump_nets {VSS VDD}                          ;# at even and odd indices
# Straps under one pad stand 2.4 um apart, since pdngen silently dropped every other one at
# 1.0 and 1.2 um.
set bump_straps {-6.6 -2.2 2.2 6.6}             ;# M9 strap centres from a pad's centre
set bump_points {-6.0 0.0 6.0}                  ;# feed points along each strap
set strap9 {}
foreach net $bump_nets column {0 1} {
  set x [expr {[lindex $bump_origin 0] + $column * $bump_step}]
  foreach shift $bump_straps {
    lappend strap9 [list -nets $net -width 2.0 -pitch [expr {2 * $bump_step}] \
      -offset [expr {$x + $shift - $core_margin}]]
  }
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# The spine carries the trunk and every bus between the band and the stations. At a quarter
# of its tracks held back, global routing needed 40 to 50 rounds there and detoured the
# spine's nets by hundreds of microns.
set routing_adjustment 0.15                      ;# share of each layer's tracks held back at global route
set min_clock_routing_layer M4                  ;# clock wires on the wider layers, as the tree was priced
# With M7 as its top layer the global router takes every layer over the engines as blocked, M7
# too, and sends the spine's overflow around them. With M8 in its range and all of M8's tracks
# held back, it routes on M7 over the engines. Detailed routing stays at M7.
set global_route_top_layer M8

# REPAIR
set setup_margin 10.0
set hold_margin 5.0
# Wire RC fitted to extraction of R14's routed top, vias included: per um of signal wire for
# placement estimates, and per layer for the global route's.
set signal_wire_rc {-resistance 0.0334 -capacitance 0.183}
set layer_rc {
  M2 {0.0356 0.165} M3 {0.0334 0.181} M4 {0.0230 0.182}
  M5 {0.0210 0.205} M6 {0.0146 0.155} M7 {0.0143 0.208}
}

# PLACEMENT
set place_density 0.60
# Over the engines the top has only M7, so the placer's congestion estimate overflows there
# and inflates the top's cells without end. Routability is judged at global route instead.
set placement_options {}

# SCAN
# Chains per clock, numbered in this order.
set scan_plan {clk 8 hclk 1}
set synchronizer_first_stage *.meta_reg
# Chain k of every engine stands in the middle of the top's chain k, up the west column and
# down the east one.
set scan_block_clock clk
set scan_block_order {u_engine0 u_engine1 u_engine2 u_engine3 u_engine7 u_engine6 u_engine5 u_engine4}

# CHECKS
set macro_orientations {R0 MY}
