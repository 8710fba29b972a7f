# Sign-off mode shift

set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 10000
set pclk_period 10000
source [file join $constraints_dir clocks.sdc]

# Test mode bypasses the reset synchronizers. scan_en selects the chains and opens the clock
# gates in shift, and falls for capture, so it is timed as an input like the others.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir boundary.sdc]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# The tester drives every port 4 ns into the 10 ns shift cycle and samples them 4 ns before its end.
# The resets are ordinary inputs here, because test_mode routes them around the synchronizers.
set core_inputs [get_ports {rst_n scan_en s_axis_tvalid s_axis_tdata[*] s_axis_tid[*] s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready credit_valid credit_run[*] m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan_en reaches the APB registers and their clock gates too
set_input_delay {*}$apb_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

set scan_input_delay 4000
set scan_output_delay 4000
source [file join $constraints_dir scan.sdc]

source [file join $constraints_dir crossings.sdc]

# scan_en is one tester input, timed against clk and against pclk. Its paths are bounded to
# the 10 ns shift cycle, clock latency aside, as the flow bounds them: without this, the
# crossings' one-period bound (1.111 ns) applied from its pclk timing to every clk register's
# SE pin and failed by 5.5 ns at SS. The bound from the port takes precedence over the bound
# between the clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
