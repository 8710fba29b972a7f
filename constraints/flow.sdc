# Constraints read by OpenROAD-flow-scripts

set clk_period 1111
set pclk_period 10000

# The flow also sources a copy of this file from its results folder, and then finds the shared
# files from the project root, which must be the working directory.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]]} {
  set constraints_dir [file normalize constraints]
}
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir interfaces.sdc]
source [file join $constraints_dir crossings.sdc]

# scan_en and test_mode stay live, so that the flow times shift paths and repairs their hold
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 500 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

# Both are static in functional use and switch at the 10 ns shift rate in test, so their setup is
# bounded to the shift period instead of the 1.111 ns clock. This also spares the reset and
# scan-enable trees a 900 MHz budget.
set_max_delay 10000 -from $test_inputs
