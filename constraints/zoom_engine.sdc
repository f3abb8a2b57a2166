if {![info exists core_period]} {
    set core_period 888.9
}

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# Set writing_views to leave the clock port undriven while the timing views for the top
# are written, because write_timing_model adds the driver's delay to every arc.
if {[info exists writing_views] && $writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays carry 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells] < 2} {
    error "the SRAM Liberty views are not loaded"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port is registered on both sides of the boundary. The engine owns 150 ps of
# each boundary path and the top the rest, counted from the mean clock arrival.
set outside [expr {$core_period - 150}]

# Hold at the inputs is shared. The top delivers every input at least 30 ps after the mean
# arrival (the station register's clock to Q and the hold delay that the top inserts), so
# the engine's own hold cells need not fill the whole window, which its setup cannot spare.
set top_hold_delay 30

# reset and samples
set sample_inputs [get_ports {rst_n smp_valid smp_frame smp_integ smp_data* cfg_unity}]
set_input_delay {*}$core -max $outside $sample_inputs
set_input_delay {*}$core -min $top_hold_delay $sample_inputs

# readout
set_input_delay {*}$core -max $outside [get_ports rdo_ready]
set_input_delay {*}$core -min $top_hold_delay [get_ports rdo_ready]
set readout_outputs [get_ports {rdo_pending rdo_valid rdo_last rdo_data* rdo_seq*}]
set_output_delay {*}$core -max $outside $readout_outputs
set_output_delay {*}$core -min 0 $readout_outputs

# configuration and status
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max $outside $config_inputs
set_input_delay {*}$core -min $top_hold_delay $config_inputs
set config_outputs [get_ports {cfg_done cfg_refused cfg_rdata* sts_overrun}]
set_output_delay {*}$core -max $outside $config_outputs
set_output_delay {*}$core -min 0 $config_outputs

# scan
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min $top_hold_delay [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $outside [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
