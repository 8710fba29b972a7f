# Synthesis with inferred leaf clock gates and readable register names
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# leaf clock gates
# Registers are written as "if (rst) q <= 0; else if (enable) q <= d;", which
# clockgate skips. Legalizing them to reset-under-enable flops turns the enable
# into (enable | rst), so a gated register still sees the synchronous reset.
dfflegalize \
  -cell \$_SDFFCE_PP0P_ 01 -cell \$_SDFFCE_PP1P_ 01 \
  -cell \$_DFFE_PP_ 01 \
  -cell \$_SDFF_PP0_ 01 -cell \$_SDFF_PP1_ 01 \
  -cell \$_DFF_P_ 01 \
  -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
opt_merge
opt_clean

set gate_cell $::env(CLOCK_GATE_CELL)
set gates_before [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates_after [tee -q -s result.string select -list t:$gate_cell]

# inferred gates take their test pin from scan_en, like the gates in the RTL
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate $gates_after {
  if { [lsearch -exact $gates_before $gate] >= 0 } {
    continue
  }
  set name [string range $gate [string length "$::env(DESIGN_NAME)/"] end]
  connect -port $name SE scan_en
  incr inferred
}
yosys cd ..
puts "Clock gates: [llength $gates_before] in the RTL, $inferred inferred"

# registers are named after the signal that they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# technology mapping to the first flavour alone, so SLVT only comes from repair
set map_dont_use $lib_dont_use_args
foreach flavour [lrange $::env(VT_LIST) 1 end] {
  set tag [string map {VT ""} $flavour]
  lappend map_dont_use -dont_use *_ASAP7_75t_$tag
}

opt -purge
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$map_dont_use
opt
setundef -zero
log_cmd abc -script $abc_script {*}$lib_args {*}$map_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# clean up and tie cells
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
