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
# Twenty-four iterations: the fifth run fell from 30,447 markers to 4 in five iterations and
# then held 4 for the remaining 59, which took half an hour.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1

# The routed wires are written before anything else, so that a later step that fails does
# not lose three hours of routing.
write_db $build/route_unfilled.odb

set violations 0
if {[file exists $build/route_drc.rpt]} {
  set file [open $build/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "router_violations $violations"

# Fill
# The fillers of all three Vt: the placer fills each gap with the implant of its neighbours,
# and stops (DPL-0050) where a Vt has no filler.
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
close $report
source flow/report.tcl
layout_report route
