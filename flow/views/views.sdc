# Constraints for the timing models of the hand-off views

# write_timing_model counts the clock port's driving cell into every arc (about 25 ps on ASAP7),
# which would make the chip read the block's hold too well. This file therefore sets no driving
# cell, and leaves out port delays and loads, which the model replaces with its own.
set constraints_dir [file normalize [file join [file dirname [info script]] .. .. constraints]]
set clk_period 1111
set pclk_period 10000
set clock_tree_built 1
source [file join $constraints_dir clocks.sdc]

# Scan shift and test mode are off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]
