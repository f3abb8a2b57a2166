# The session loads the stage and then sources this file again inside an offscreen GUI,
# which save_image needs.
if {![info exists ::picture_file]} {
  source $::env(FLOW_DIR)/common.tcl
  set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
  load_stage $build_dir/$stage.odb
  set ::picture_file $report_dir/${design}_[string range $stage 2 end].png
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set box [[ord::get_db_block] getBBox]
  set longest [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  set resolution [expr {$longest / 800.0}]
  # Where a row is thinner than a pixel the cells are not drawn, so their density is.
  if {$resolution > [microns [[site_master $site_name] getHeight]]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
  }
  save_image -resolution $resolution $::picture_file
}
