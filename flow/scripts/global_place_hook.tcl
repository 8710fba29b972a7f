# After global placement: open the macro channels, then stitch the scan chains by location
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir open_channels.tcl]
source [file join $hook_dir scan_stitch.tcl]
