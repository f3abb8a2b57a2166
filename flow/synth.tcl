yosys -import
source $::env(FLOW_DIR)/platform.tcl

set design $::env(DESIGN)
set keep_modules {}
if {[file exists $::env(FLOW_DIR)/$design/synth_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/synth_settings.tcl
}
set out_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

# KIT CELLS AND MACROS
set ss_libs [cell_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs {*}$macro_libs

# RTL
set slang_args [list -D SYNTHESIS --threads $::env(THREADS) --ignore-assertions --keep-hierarchy --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $design

# A hardened block is instantiated by its ports alone. The front end records the block's
# local parameters on its instances, which the netlist readers downstream reject.
foreach module $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Modules kept whole through optimization, so that their equal registers are not merged
# with those of other instances, are flattened after mapping. The front end gives each
# instance a module of its own, named after the module and the instance path.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# COARSE
synth -top $design -flatten -booth -run :fine
opt_clean -purge

# FINE
synth -top $design -flatten -noabc -run fine: -extra-map +/choices/han-carlson.v
opt -purge

# Each enable that holds at least CLOCK_GATE_MIN flops gets an ICG. Its SE is tied low
# here and joined to scan_en by the scan stage.
# Flops behind a clock gate of the RTL keep their enable as a mux, so that no gate nests
# under another and the tree stays one gate deep. The pass ignores a partial selection,
# hence the enables are unmapped first.
if {$::env(CLOCK_GATE_MIN) > 0} {
  dffunmap -ce-only t:\$_*DFF*E* i:* %co1:+\[C\] %d
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
}

# Flops take the names of the registers they drive, so that equivalence and scan find them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_voltage}_SS_nldm_220123.lib
dfflibmap -liberty $flop_lib {*}$dont_use_args -dont_use SDF* -dont_use ICG*
opt
setundef -zero

# COMBINATIONAL MAPPING
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
# One round of choice computation and delay mapping, then buffering and sizing. The stock
# script of the abc pass left the butterfly and gain multipliers 170 to 270 ps slower.
abc -script $::env(FLOW_DIR)/abc_delay.script -constr $constr {*}$lib_args \
  {*}$dont_use_args -dont_use SDF* -dont_use ICG* -dont_use *DFF*

foreach module $keep_modules {
  setattr -mod -unset keep_hierarchy "$module\$*"
}
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L

# REPORTS
tee -o $report_dir/synth_check.txt check
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
