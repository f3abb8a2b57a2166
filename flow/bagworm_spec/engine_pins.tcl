# Engine pin order on the edge that faces the spine, south to north. The clock pin stands
# alone at the middle of the edge. Scan input and output k stand together, one pair in each
# eighth of the edge, so that each chain starts and ends beside its band of the engine.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set functional_pins [concat \
  smp_valid smp_frame smp_integ [bus_bits smp_data 16] \
  cfg_unity rst_n scan_en \
  cfg_valid cfg_write [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32] \
  cfg_done cfg_refused [bus_bits cfg_rdata 32] \
  sts_overrun \
  rdo_ready rdo_pending rdo_valid rdo_last [bus_bits rdo_seq 8] [bus_bits rdo_data 64]]

set engine_pin_order {}
set share [expr {double([llength $functional_pins]) / 8}]
for {set k 0} {$k < 8} {incr k} {
  set first [expr {round($k * $share)}]
  set last [expr {round(($k + 1) * $share) - 1}]
  set half [expr {($first + $last) / 2}]
  lappend engine_pin_order {*}[lrange $functional_pins $first $half] "scan_in\[$k\]" "scan_out\[$k\]" \
    {*}[lrange $functional_pins [expr {$half + 1}] $last]
}
set engine_clock_pin clk
