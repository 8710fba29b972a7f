# Mode constraints for chip integration, with the mean clock arrival written as numbers
# The committed SDC takes its port budgets from the mean clock arrival at the registers through
# at_mean_arrival, a helper of the signoff install that the chip does not have. Here the mode is
# read as sign-off reads it, at one corner on the extracted database, and written out again with
# every -reference_pin replaced by the mean arrival of its clock, which is added to an input delay
# and taken from an output delay.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set spef $::env(VIEW_STEM)_$corner.spef
set view_constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints"}]
set project_sdc [file normalize $view_constraints/$mode.sdc]
source [file join [file dirname [file normalize [info script]]] corner.tcl]
load_corner "sdc $mode $corner" $corner $odb $spef $project_sdc

set clock_tree_built 1
source $project_sdc

# mean arrival at the registers, ps
foreach clock {clk pclk} {
  set arrival($clock) [mean_clock_arrival $clock]
  if {$arrival($clock) <= 0} {
    error "sdc $mode $corner: no clock arrival measured for $clock"
  }
}

set raw $::env(VIEW_STEM)_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 3 $raw

set in [open $raw]
set text [read $in]
close $in
file delete $raw

set database [string map [list [pwd]/ ""] $odb]
set out [open $::env(VIEW_STEM)_${mode}_$corner.sdc w]
puts $out "# firenze_msu, mode $mode, corner [string toupper $corner], written by flow/views/sdc.tcl from $view_constraints/$mode.sdc"
puts $out "# Port budgets count from the mean arrival of their clock at the registers, which is added to"
puts $out "# each input delay and taken from each output delay:"
puts $out "# clk [format %.1f $arrival(clk)] ps, pclk [format %.1f $arrival(pclk)] ps, measured on $database"
puts $out "# with the parasitics of [file tail $spef]. The reasons for the exceptions are in $view_constraints/."
foreach line [split [string trimright $text] \n] {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\w+)\}\].*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
         $line -> command delay middle clock rest]} {
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line [format "%s %.1f %s %s" $command [expr {$delay + $sign * $arrival($clock)}] $middle $rest]
  }
  if {[string match *-reference_pin* $line]} {
    error "sdc $mode $corner: reference pin left in: $line"
  }
  puts $out $line
}
close $out
