yosys -import

set models $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set engine zoom_engine

# KIT CELLS AND MACROS
read_liberty -lib $models/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $models/fakeram_256x128.lib \
  $models/fakeram7_256x32.lib

# RTL
read_slang --threads 2 --ignore-assertions --top bagworm_spec --blackboxed-module $engine {*}$::env(RTL_FILES)
hierarchy -check -top bagworm_spec
yosys proc
opt_clean

# The front end records the engine's local parameters on its instances, which a simulator
# rejects as overrides.
set names {}
foreach line [split [tee -q -s result.string dump t:$engine] "\n"] {
  if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
    lappend names $name
  }
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:$engine
}

write_verilog -noattr $::env(OUTPUT)
