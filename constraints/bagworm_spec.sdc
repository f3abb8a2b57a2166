if {![info exists core_period]} {
    set core_period 888.9
}
if {![info exists fabric_period]} {
    set fabric_period 4000
}
if {![info exists scan_delay]} {
    set scan_delay 400
}

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The engines' SRAMs have only a typical view. They are loaded only for flat timing,
# where their own delays carry 10% both ways.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# CROSSINGS
# The settings, the gain access and its answer, the applied sequence number, the overrun
# toggles and the core-in-reset flag cross through two-flop synchronizers, with the data
# held while its request or acknowledge is high. Each direction is bounded to one
# functional core cycle, so held data settles before the synchronized control selects it.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks, and the bound above covers the path.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric, bounded to one functional core cycle for the same reason.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between the asynchronous clocks, and the bound above covers the path.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ADC and core reset
set adc_inputs [get_ports {adc_data* rst_n}]
set_input_delay {*}$core -max 400 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# stream
set_input_delay {*}$core -max 440 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tid* m_axis_tuser*}]
set_output_delay {*}$core -max 440 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite and fabric reset
set ahb_inputs [get_ports {hsel hwrite hready haddr* htrans* hsize* hwdata* hresetn}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan, chains 0 to 7 on the core clock and chain 8 on the fabric clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
