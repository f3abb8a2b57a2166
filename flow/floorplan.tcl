source $::env(FLOW_DIR)/common.tcl

read_kit_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Ports get their buffers before placement, so that these stand beside the port registers.
buffer_ports -inputs -outputs

source $level_dir/floorplan.tcl

# REPORTS
cell_summary floorplan_cells.txt
report_to floorplan_area.txt {report_design_area}
save_stage 2_floorplan
