# Antenna check, detailed route and fill, from the repaired global routes
set build $::env(BUILD)
read_db $build/route_global.odb
source flow/setup.tcl
global_connect
set report [open $build/route.rpt a]

# ASAP7 has neither antenna rules nor a diode cell, so the check stands in for repair.
check_antennas -report_file $build/route_antennas.rpt

# Detailed route
# The routing layers (M2 to M7 for signals) come from set_routing_layers in the setup.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $build/route_drc.rpt]} {
  set file [open $build/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "router_violations $violations"

# Fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
close $report
source flow/report.tcl
layout_report route
