source $::env(FLOW_DIR)/common.tcl

# One session per corner: with several corners loaded, the fast view would take the slow
# clock-to-output.
set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

load_stage $build_dir/5_place.odb $corner
read_constraints
estimate_parasitics -placement

set model $abstract_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}

# Before the tree is built the model's arcs count from ideal clocks, but its clock tree path
# is the delay of the unbuffered clock net (over a nanosecond). That path is set to zero to
# match the arcs, so that the top sees the engine with ideal clocks too.
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set tree_path 0
set rewritten {}
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set tree_path 1
  } elseif {[regexp {timing_type :} $line]} {
    set tree_path 0
  }
  if {$tree_path && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"0.0\");"
  }
  lappend rewritten $line
}
set handle [open $model w]
puts -nonewline $handle [join $rewritten "\n"]
close $handle
