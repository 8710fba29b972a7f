# Sign-off mode func

set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 1111
set pclk_period 10000
source [file join $constraints_dir clocks.sdc]

# Scan shift and test mode are off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir interfaces.sdc]
source [file join $constraints_dir crossings.sdc]

# No hold check on either reset, because assertion is asynchronous and release is resynchronized.
set_false_path -hold -from [get_ports {rst_n presetn}]
