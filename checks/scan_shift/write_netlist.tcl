read_db $::env(SCAN_SHIFT_ODB)

# Fill cells have no logic and no simulation model.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(SCAN_SHIFT_VERILOG)
