source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
load_stage $build_dir/$stage.odb
read_constraints
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# A pattern in the SDC that matches nothing is reported by the timer while the SDC is read,
# so the recipe also scans this session's log for it.
report_to unconstrained.txt {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks}
set handle [open $report_dir/unconstrained.txt]
set lines [string trim [read $handle]]
close $handle
if {$lines ne ""} {
  fail "check_setup reports problems, see unconstrained.txt"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/checks_pdn_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

source $::env(FLOW_DIR)/facts.tcl
write_floorplan_facts $report_dir/floorplan_facts.json

set handle [open $report_dir/checks.txt w]
puts $handle "stage $stage"
puts $handle "failures [llength $failures]"
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle
if {[llength $failures] > 0} {
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
