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
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::picture_file
}
