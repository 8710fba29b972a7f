# Setup repair on the legal placement, then legalization again
# The stage runs with the copy of the constraints that synthesis wrote, so we read the
# project's own file again to repair against exactly what sign-off reads.
read_sdc $::env(PROJECT_SDC)

# The platform bars every scan flop from sizing, because synthesis must not map to them.
# Here they are the only flops left, so repair may size them up and use their SLVT versions.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFHx*]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup \
  -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -repair_tns $::env(PLACE_REPAIR_TNS) \
  -verbose

# legalization, as in the stage
detailed_placement
optimize_mirroring
utl::info FLW 730 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# supply pins of the buffers and resized cells that placement and repair added
global_connect
