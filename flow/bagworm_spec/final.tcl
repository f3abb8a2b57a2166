source $::env(FLOW_DIR)/common.tcl

# CORNERS
# A run without an ECO starts from the routed database.
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "8_eco"}]
read_db $build_dir/$source_stage.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the wires. Each
# threshold voltage needs fill of its own implant.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
save_stage 9_final
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc

set handle [open $report_dir/hold_buffers_[lindex [split $source_stage _] 1].txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $report_dir/hold_buffers.txt w]
foreach name $names {
  if {$name ne "" && [$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# GDS
# The DEF's cells are replaced by the kit's layouts and the engines by the engine's own
# final layout, which the DEF places mirrored in the east column. The SRAMs inside the
# engines have no layout and stay empty, as black boxes.
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cell_gds [file dirname $engine_abstract_dir]/final/$engine_master.gds
exec klayout -b -r $::env(FLOW_DIR)/stream.py \
  -rd technology_file=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] ,] \
  -rd def_file=$final_dir/$design.def \
  -rd layouts=[join $cell_gds ,] \
  -rd allow_empty=fakeram.* \
  -rd top=$design \
  -rd output=$final_dir/$design.gds \
  >@ stdout 2>@ stderr

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/${design}_SS.spef
file copy -force $final_dir/${design}_SS.spef $final_dir/${design}_TT.spef
file copy -force $final_dir/${design}_SS.spef $final_dir/${design}_FF.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}

# REPORTS
report_to final_timing.txt \
  {report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} \
  {report_tns -max -digits 1} \
  {report_checks -path_delay max -scenes SS -digits 1 -fields {slew cap fanout}} \
  {report_checks -path_delay min -scenes SS -group_path_count 3 -digits 1} \
  {report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to final_clock.txt \
  {report_clock_skew -setup -scenes SS -digits 1} \
  {report_clock_skew -hold -scenes FF -digits 1} \
  {report_clock_latency -scenes SS -digits 1}
cell_summary final_cells.txt
report_to final_area.txt {report_design_area}
