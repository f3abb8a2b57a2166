source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# DFFHQN and SDFH differ in their pin lists, so each flop is rebuilt in place under its own
# name and in its own region group. SI loops back to the flop's own QN until the chains are
# stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it adds. All of them open in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

set removed_ties [remove_unloaded_ties]

global_connect

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
set handle [open $report_dir/scan_swap.txt w]
puts $handle "flops_swapped $swapped"
puts $handle "clock_gates_joined_to_scan_en $gates"
puts $handle "tie_cells_removed $removed_ties"
puts $handle "plain_flops_left $remaining"
close $handle
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}
save_stage 4_scan
