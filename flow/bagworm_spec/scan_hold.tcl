# SCAN HOLD
# The kit's scan flops have one output, QN, so every scan input shares its net with the
# launching register's functional loads. The hold repair buffered such nets at the driver:
# in R16, router_cfg_wdata[0]_reg took three hold buffers (about 96 ps at SS) ahead of both its
# scan neighbour and its configuration path to station 7, and the configuration writes
# missed setup at SS.
# Scan hold is therefore mended on the scan path alone before the general hold repair: each
# scan input whose hold slack is under the margin takes delay cells of its own, placed at its
# register, one a round, until it meets the margin. The functional loads of the same net keep
# their timing, and the hold repair that follows finds no scan input to mend.
# The hold repair's own margin: at 15 ps (trial C13) the delay cells took the hold buffers
# to 11.7% of the top's cell area, over the specification's 10%. The scan hops behind the
# trunk keep their own margin for the trunk's shift after routing. A cell is about 15 ps at
# FF.
set scan_input_margin $hold_margin
set scan_input_cell BUFx2_ASAP7_75t_R
set scan_input_rounds 8

proc scan_hold_delays {margin cell max_rounds} {
  set block [ord::get_db_block]
  set scan_pins {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend scan_pins [get_pins [$inst getName]/SI]
    }
  }
  if {[llength $scan_pins] == 0} {
    error "no scan input found"
  }
  set cells 0
  set pins [dict create]
  set left 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set paths [find_timing_paths -to $scan_pins -path_delay min -slack_max $margin \
      -group_path_count [llength $scan_pins] -endpoint_path_count 1]
    set left [llength $paths]
    if {$left == 0} {
      break
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name scan_hold -net_name scan_hold_net
      dict set pins $name 1
      incr cells
    }
    estimate_parasitics -placement
    set left 0
  }
  if {$round == $max_rounds} {
    set left [llength [find_timing_paths -to $scan_pins -path_delay min -slack_max $margin \
      -group_path_count [llength $scan_pins] -endpoint_path_count 1]]
  }
  puts [format "Scan hold: %d scan inputs, %d under %.1f ps took %d delay cells, %d still under it" \
    [llength $scan_pins] [dict size $pins] $margin $cells $left]
  return [list [llength $scan_pins] [dict size $pins] $cells $left]
}
