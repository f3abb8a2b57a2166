# The session routes and then sources this file again inside an offscreen GUI, which draws
# the congestion map from the router's own grid.
if {![info exists ::congestion_picture]} {
  source $::env(FLOW_DIR)/common.tcl

  load_stage $build_dir/5_place.odb
  read_constraints
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

  # GLOBAL ROUTE
  # Overflow is reported, not fatal, since the route is where the floorplan is judged.
  report_to groute.txt \
    [list global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute_congestion.rpt]

  # REPORTS
  estimate_parasitics -global_routing
  report_to groute_timing.txt \
    {report_checks -path_delay max -group_path_count 10 -format end -digits 1} \
    {report_checks -path_delay max -digits 1 -fields {slew cap fanout}} \
    {report_wns -digits 1} {report_tns -digits 1}
  save_stage 6_groute

  set ::congestion_picture $report_dir/${design}_congestion.png
  gui::show "source [info script]" false
} else {
  # The map shows each gcell's fullest layer, so the blocks read as full where their
  # obstructions take the lower layers. Overflow is in groute.txt.
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  set box [[ord::get_db_block] getBBox]
  set longest [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  save_image -resolution [expr {$longest / 700.0}] $::congestion_picture
}
