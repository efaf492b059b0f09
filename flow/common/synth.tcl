source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# HIERARCHY
# The slang frontend gives each instance a module of its own, named
# MODULE$PARENT.INSTANCE, so a kept module matches in both forms.
set modules [tee -q -s result.string select -list-mod =*]
foreach pattern [env_var_or_empty SYNTH_KEEP_MODULES] {
  foreach module $modules {
    if { [string match $pattern $module] || [string match "$pattern\$*" $module] } {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}

set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Modules above SYNTH_MINIMUM_KEEP_SIZE keep their boundary, so registers of
# parallel lanes and ray units are not merged across the die.
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  if { [env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE] } {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Every group of enabled registers large enough gets a kit gate. Its test
# enable is tied low here and joined to the scan controls after scan
# replacement.
set gate_args [list -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TEST_PIN)]
if { [env_var_exists_and_non_empty CLOCK_GATE_MIN_REGISTERS] } {
  lappend gate_args -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
}
clockgate {*}$gate_args

# ADDERS AND LATCHES
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# REGISTERS
# Registers take the names of the wires they drive, so that equivalence and
# timing reports match the RTL.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# ABC sizes against the slow corner when SYNTH_TIMING_LIB names it.
if { [env_var_exists_and_non_empty SYNTH_TIMING_LIB] } {
  set abc_lib_args [list -liberty $::env(SYNTH_TIMING_LIB)]
} else {
  set abc_lib_args $lib_args
}
log_cmd abc -script $abc_script {*}$abc_lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
