# THREADS
set flow_threads 8                               ;# every stage, whatever make is given

# OUTLINE
# The width is chosen so that the top, two columns of four engines around the 12 um spine
# above the south band, comes out 1.3 high to 1 wide. The height follows from the
# synthesized area at the target utilization.
set die_width 183.0
set core_margin 0.54

# SIZING
set target_utilization 0.53
set growth_factor 1.15                          ;# clock tree and repair after synthesis
set hold_buffers_per_sram_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R

# MACRO ROW
# West to east. Orientation MY turns a macro's pin edge to the east.
set macro_row {
  {u_pp0 MY}
  {butterfly 36.0}
  {u_pp1 R0}
  {u_ct MY}
  {main_logic}
  {u_acc R0}
}
set gain_macro u_gain
set gain_orientation MY
set gain_offset 40.0                            ;# from the east edge of u_ct
set macro_halo 1.0
set pin_edge_halo 1.5                           ;# in front of a macro's pins
set port_register_depth 10.0

# TAPS
set tap_distance 25.0

# PINS
# The top assigns the order of the engine's pins.
source $::env(FLOW_DIR)/bagworm_spec/engine_pins.tcl
set pin_order $engine_pin_order
set pin_layer M6
set pin_length 0.4
set pin_edge east

# POWER GRID
set rail_pitch 0.54
set strap5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layers {M5 M6}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25                      ;# share of each layer's tracks held back at global route
set min_clock_routing_layer M4                  ;# clock wires on the wider layers, as the tree was priced

# REPAIR
# Flat timing at the top reads hold inside the engine 4 to 6 ps worse than here, so hold is
# repaired with a margin beyond the uncertainty.
set setup_margin 10.0
set hold_margin 10.0

# PLACEMENT
set place_density 0.60
set placement_options {-routability_driven}

# SCAN
# Chains per clock, numbered in this order.
set scan_plan {clk 8}
set synchronizer_first_stage *.meta_reg
set scan_block_clock {}
set scan_block_order {}

# CHECKS
set macro_orientations {R0 MY}
