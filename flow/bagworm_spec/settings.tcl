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
set strap7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
# The M9 straps run under the bumps' columns, VDD at x = 22.5 + 50i and VSS at 47.5 + 50i, and
# the M8 straps along their rows, VDD at y = 15.5 + 50j and VSS at 40.5 + 50j. A second set with
# the rails swapped lies 12.5 um before each, so that straps stand 12.5 um apart as before.
# Offsets run from the core's edge, 1.08 um inside the die, to a strap's center line.
set strap8 {
  {-width 1.6 -spacing 23.4 -pitch 50.0 -offset 14.42 -starts_with POWER}
  {-width 1.6 -spacing 23.4 -pitch 50.0 -offset 1.92 -starts_with GROUND}
}
set strap9 {
  {-width 1.6 -spacing 23.4 -pitch 50.0 -offset 21.42 -starts_with POWER}
  {-width 1.6 -spacing 23.4 -pitch 50.0 -offset 8.92 -starts_with GROUND}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# The spine carries the trunk and every bus between the band and the stations. At a quarter
# of its tracks held back, global routing needed 40 to 50 rounds there and detoured the
# spine's nets by hundreds of microns.
set routing_adjustment 0.15                      ;# share of each layer's tracks held back at global route
set min_clock_routing_layer M4                  ;# clock wires on the wider layers, as the tree was priced

# REPAIR
set setup_margin 10.0
set hold_margin 5.0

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
