# PORT GROUPS
# Every engine pin but the clock falls in the first group of its direction whose pattern it
# matches. The last two groups catch whatever the others miss, so no boundary path is left out.
set port_groups {
  samples_in  input  {rst_n smp_* cfg_unity}
  config_in   input  {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  ready_in    input  {rdo_ready}
  scan_in     input  {scan_en scan_in*}
  readout_out output {rdo_* cfg_done cfg_refused cfg_rdata* sts_overrun}
  scan_out    output {scan_out*}
  other_in    input  {*}
  other_out   output {*}
}

proc group_pins {engine} {
  global port_groups
  set grouped [dict create]
  set taken [dict create]
  foreach {group direction patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $engine/$pattern] {
        set name [get_full_name $pin]
        if {[dict exists $taken $name] || [get_property $pin direction] ne $direction
            || [get_name $pin] eq $::env(FLAT_ENGINE_CLOCK)} {
          continue
        }
        dict set taken $name 1
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      dict set grouped $group [list $direction $pins]
    }
  }
  return $grouped
}

# WORST PATHS THROUGH EACH GROUP
# For each engine and group, the worst setup and hold path through the group's pins and the
# count of failing endpoints behind them, with the worst path's points for the tables.
set boundary [open $out/boundary.tsv w]
puts $boundary "engine\tgroup\tdirection\tpins\tcheck\tslack_ps\tfailing_endpoints\tstartpoint\tendpoint"
set points [open $out/boundary_points.tsv w]
puts $points "engine\tgroup\tcheck\tindex\tpin\tcell\tref_name\tarrival_ps"
set boundary_rows 0
foreach engine $engines {
  dict for {group entry} [group_pins $engine] {
    lassign $entry direction pins
    foreach {check min_max} {setup max hold min} {
      set failing [llength [find_timing_paths -through $pins -path_delay $min_max -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
      set paths [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $boundary [join [list $engine $group $direction [llength $pins] $check none 0 - -] \t]
        incr boundary_rows
        continue
      }
      set path [lindex $paths 0]
      puts $boundary [join [list $engine $group $direction [llength $pins] $check \
        [format %.1f [get_property $path slack]] $failing \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      incr boundary_rows
      set index 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          set cell_name -
          set ref_name port
        } else {
          set cell_name [get_full_name $cell]
          set ref_name [get_property $cell ref_name]
        }
        puts $points [join [list $engine $group $check $index [get_full_name $pin] $cell_name $ref_name \
          [format %.2f [get_property $point arrival]]] \t]
        incr index
      }
    }
  }
}
close $boundary
close $points
record boundary_rows $boundary_rows
