# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_LIB_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_256x32.lib]

set threshold_voltages {LVT RVT SLVT}
set flop_voltage LVT

proc cell_libs {corner {voltages {}}} {
  global lib_dir threshold_voltages
  if {$voltages eq ""} {
    set voltages $threshold_voltages
  }
  set libs {}
  foreach vt $voltages {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Weak cells are kept out to ease congestion. Flops without a scan twin, latches and
# flops with an asynchronous set or reset are kept out so that every flop can be swapped
# to SDFH.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQN*
  DHLx*
  DLLx*
}

set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set clock_gate_cell ICGx1_ASAP7_75t_R
