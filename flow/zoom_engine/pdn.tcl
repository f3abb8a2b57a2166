# CORE GRID
# The M5 and M6 straps are the engine's supply pins. The top lands its M7 straps on the M6 ones.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap5
add_pdn_stripe -grid core -layer M6 {*}$strap6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The core's M5 straps cross the macros and drop onto their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
