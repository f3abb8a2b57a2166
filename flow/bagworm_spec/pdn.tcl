# CORE GRID
# Rails and M5 and M6 straps serve the top's own rows in the south band, the spine and the
# row gaps. The engines block M1 to M6, so only M7 and above cross them. The M9 straps
# are the top's supply pins, which stand for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap5
add_pdn_stripe -grid core -layer M6 {*}$strap6
add_pdn_stripe -grid core -layer M7 {*}$strap7
foreach strap $strap8 {
  add_pdn_stripe -grid core -layer M8 {*}$strap
}
foreach strap $strap9 {
  add_pdn_stripe -grid core -layer M9 {*}$strap
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the M6 and M7 straps and between M8 and M9 keep the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# The M7 straps land on each engine's M6 supply pins.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
