source $::env(FLOW_DIR)/common.tcl

# Writing constraints does not depend on the thread count, so the caller's count applies
# instead of the level's.
set_thread_count $::env(THREADS)

# CORNERS
# As the final stage reads them, so that both modes' files are written alike.
read_db $build_dir/9_final.odb
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs [level_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $::env(SDC_OUTPUT)
