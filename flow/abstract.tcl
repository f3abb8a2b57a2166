source $::env(FLOW_DIR)/common.tcl

# One session per corner: with several corners loaded, the fast view would take the slow
# clock-to-output.
set corner $::env(CORNER)
set final_dir $build_dir/final

# EARLY VIEWS
# CI times the top's synthesized netlist against views of the placed engine, with ideal
# clocks and estimated parasitics, so that it need not route the engine first.
if {[info exists ::env(EARLY_VIEW_DIR)]} {
  set view_dir $::env(EARLY_VIEW_DIR)
  file mkdir $view_dir
  load_stage $build_dir/5_place.odb $corner
  set writing_views 1
  read_constraints
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }
  exit
}

load_stage $build_dir/9_final.odb $corner
set ::clock_tree_built 1

# The clock port is left undriven, because write_timing_model adds the driving cell's delay
# to every arc.
set writing_views 1
read_constraints
read_spef $final_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
