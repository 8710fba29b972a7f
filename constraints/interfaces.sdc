# Port budgets in functional use, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# records in
set record_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tid[*] s_axis_tlast}]
set_input_delay {*}$core_clock -max 500 $record_inputs
set_input_delay {*}$core_clock -min 0 $record_inputs
set_output_delay {*}$core_clock -max 445 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# credits
set credit_outputs [get_ports {credit_valid credit_run[*]}]
set_output_delay {*}$core_clock -max 555 $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# records out
set record_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}]
set_output_delay {*}$core_clock -max 445 $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs
set_input_delay {*}$core_clock -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# rst_n is asynchronous and enters through msu_reset_sync, so we bound every path from it to one
# clk period without clock latency.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# presetn is asynchronous and enters through its own msu_reset_sync, so it is bounded to one pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]

# scan ports
set scan_input_delay 500
set scan_output_delay 555
source [file join $constraints_dir scan.sdc]
