yosys -import

set top $::env(DESIGN_NAME)
set out $::env(STAGE_DIR)

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses \
  {*}$::env(LIB_FILES)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# FRONT END
# Every Liberty cell is a black box to slang, as in the flow, so that the
# clock gates instantiated in the RTL stay cells.
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
lappend slang_args {*}$::env(VERILOG_FILES) $::env(CLKGATE_MAP_FILE)
dict for {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend slang_args -G "$name=$value"
}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# GENERIC SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# TECHNOLOGY MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr

if { $::env(ABC_AREA) } {
  set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
} else {
  set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $out/netlist.v
