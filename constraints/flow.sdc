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

# The flow times the resets as shift mode does, where test_mode routes them around the
# synchronizers: release is checked against the clock (removal) with a minimum delay of 0,
# so hold repair gives the reset paths their delay. In functional use rst_n reaches only the
# synchronizer's clear pins, which keep the one-period bound of the interfaces. Every other
# path from rst_n passes the test-mode bypass and switches at the shift rate.
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 0 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
set_max_delay 10000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
  -to [get_pins {u_core_reset.stage_first_reg/RESETN u_core_reset.stage_second_reg/RESETN}]
