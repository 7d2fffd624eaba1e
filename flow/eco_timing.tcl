# Timing of a routed database in the flow's own view: func at both corners and the test
# modes' hold view (flow/eco_views.tcl), from a SPEF extracted in a session of its own.
# Prints the figures and every failing endpoint.
read_db $::env(TIMING_IN)
source flow/setup.tcl
source flow/port_nets.tcl
puts "eco_timing: [rename_port_nets [ord::get_db_block]] port nets renamed"
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/eco_views.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
figures stdout routed
foreach corner {slow fast} {
  puts "== hold $corner"
  report_checks -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
  puts "== setup $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
}
test_view 1
foreach corner {slow fast} {
  puts "== test hold $corner"
  report_checks -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
}
test_view 0
puts "== slew and capacitance"
report_check_types -max_slew -max_capacitance -violators
