source [file dirname [info script]]/../../flow/platform.tcl

set engine_count 8
set sample_bits 16
set word_bits 128
set latency 4                ;# registers from the bin select output register to the u_ct write, both included
set level_limit 16
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# LIBRARIES AND NETLISTS
foreach lib [concat [cell_libs TT] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bagworm_spec

foreach cell [all_registers -cells -edge_triggered] {
  set is_register([get_full_name $cell]) 1
}
foreach cell [all_registers -cells -level_sensitive] {
  set is_latch([get_full_name $cell]) 1
}

# ENGINES AND THEIR CORNER-TURN SRAMS
for {set engine 0} {$engine < $engine_count} {incr engine} {
  set instance [get_cells -quiet u_engine$engine]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "zoom_engine"} {
    fail "no zoom_engine instance u_engine$engine in the top"
    continue
  }
  set srams {}
  foreach cell [get_cells -quiet u_engine$engine/*u_ct*] {
    if {[get_property $cell ref_name] eq "fakeram_256x128"} {
      lappend srams $cell
    }
  }
  if {[llength $srams] != 1} {
    fail "engine $engine: [llength $srams] fakeram_256x128 instances match u_ct, not one"
    continue
  }
  set sram([get_full_name [lindex $srams 0]]) $engine
}
foreach cell [get_cells -quiet u_engine*] {
  if {![regexp {^u_engine[0-9]+$} [get_full_name $cell]] || [get_property $cell ref_name] ne "zoom_engine"} {
    fail "unexpected instance [get_full_name $cell] beside the engines"
  }
}

# BIN SELECT OUTPUT REGISTERS
# Synthesis names a register after the net that it drives, so the bin select's output register
# carries the name of the top's smp_data net or its own.
set pattern {^(u_channelizer\.(u_bin_select\.)?)?smp_data\[([0-9]+)\]_reg$}
foreach cell [get_cells -quiet *smp_data*] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name -> - - bit]} {
    continue
  }
  if {[info exists start($bit)]} {
    fail "bin select bit $bit has two registers, $start($bit) and $name"
  }
  if {![info exists is_register($name)]} {
    fail "$name is not an edge-triggered register"
  }
  set start($bit) $name
}
set start_count [array size start]
puts "bin select output registers: $start_count"
if {$start_count != $engine_count * $sample_bits} {
  fail "found $start_count bin select output registers, expected [expr {$engine_count * $sample_bits}]"
}

# FANOUT OF A REGISTER
# Each register's outputs are traced through combinational cells and the engines' ports to the
# next timing endpoints. Scan inputs are not part of the sample path.
proc endpoints {register} {
  global fanout_of is_register is_latch sram
  if {[info exists fanout_of($register)]} {
    return $fanout_of($register)
  }
  set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
  foreach cell [get_fanout -from $outputs -flat -only_cells] {
    if {[info exists is_latch([get_full_name $cell])]} {
      fail "latch [get_full_name $cell] in the fanout of $register"
    }
  }
  set result {}
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set port [get_name $pin]
    if {[info exists sram($cell)]} {
      lappend result [list sram $cell $port]
    } elseif {[info exists is_register($cell)]} {
      switch -- $port {
        D {lappend result [list register $cell $port]}
        SI - SE {}
        default {lappend result [list other $cell $port]}
      }
    } else {
      lappend result [list other $cell $port]
    }
  }
  set fanout_of($register) $result
  return $result
}

# PATHS
# The sample paths are followed register by register, counting the paths that reach each register
# at each depth. A register that feeds its own input holds its value and adds no path.
for {set engine 0} {$engine < $engine_count} {incr engine} {
  set target ""
  foreach {name owner} [array get sram] {
    if {$owner == $engine} {
      set target $name
    }
  }
  if {$target eq ""} {
    continue
  }
  array unset reached
  set paths 0
  set depths {}
  set others {}
  set wrong_bits {}
  for {set sample_bit 0} {$sample_bit < $sample_bits} {incr sample_bit} {
    set bit [expr {$engine * $sample_bits + $sample_bit}]
    if {![info exists start($bit)]} {
      continue
    }
    set level [dict create $start($bit) 1]
    set bit_paths 0
    set chain $start($bit)
    for {set depth 1} {[dict size $level] > 0} {incr depth} {
      if {$depth > $level_limit} {
        fail "engine $engine: the path of bin select bit $bit passes more than $level_limit registers or a loop"
        break
      }
      set next [dict create]
      dict for {register count} $level {
        foreach endpoint [endpoints $register] {
          lassign $endpoint kind cell port
          switch -- $kind {
            register {
              if {$cell ne $register} {
                dict incr next $cell $count
              }
            }
            sram {
              if {$cell ne $target} {
                fail "engine $engine: bin select bit $bit reaches $cell/$port of engine $sram($cell)"
              } elseif {![regexp {^wd_in\[([0-9]+)\]$} $port -> data_bit]} {
                fail "engine $engine: bin select bit $bit reaches $cell/$port"
              } else {
                if {$data_bit % $sample_bits != $sample_bit} {
                  fail "engine $engine: bin select bit $bit reaches $port, which holds sample bit [expr {$data_bit % $sample_bits}]"
                }
                lappend reached($data_bit) $depth
                if {$depth != $latency} {
                  lappend wrong_bits $bit
                }
                dict lappend depths $depth $count
                incr bit_paths $count
              }
            }
            other {
              lappend others "$cell/$port"
            }
          }
        }
      }
      if {[dict size $next] > 0 && [llength $chain] == $depth} {
        lappend chain [lindex [dict keys $next] 0]
      }
      set level $next
    }
    if {$bit_paths == 0} {
      fail "engine $engine: no path from $start($bit) to $target"
    }
    incr paths $bit_paths
    if {$sample_bit == 0} {
      puts "engine $engine bit 0: [join $chain { > }] > $target"
    }
  }

  # VERDICT OF THE ENGINE
  set missing {}
  for {set data_bit 0} {$data_bit < $word_bits} {incr data_bit} {
    if {![info exists reached($data_bit)]} {
      lappend missing $data_bit
    }
  }
  if {[llength $missing] > 0} {
    fail "engine $engine: no sample path reaches [llength $missing] of the $word_bits data pins of $target\
      (wd_in bits [lrange $missing 0 7])"
  }
  set counts {}
  dict for {depth numbers} $depths {
    lappend counts "$depth registers on [tcl::mathop::+ {*}$numbers] paths"
  }
  set others [lsort -unique $others]
  if {[llength $others] > 0} {
    puts "note: engine $engine: [llength $others] other loads of the sample path, not followed: [lrange $others 0 4]"
  }
  if {[dict size $depths] == 0} {
    fail "engine $engine: no sample path reaches $target"
  } elseif {[dict size $depths] == 1 && [dict exists $depths $latency]} {
    puts "engine $engine: $latency registers on each of $paths paths to $target/wd_in"
  } else {
    fail "engine $engine: [join $counts {, }], expected $latency registers on every path\
      (bin select bits [lsort -integer -unique $wrong_bits])"
  }
}

if {$failures > 0} {
  puts "FAIL sample latency: [expr {$failures == 1 ? "1 fault" : "$failures faults"}]"
  exit 1
}
puts "PASS sample latency: $latency registers on every path of all $engine_count engines"
