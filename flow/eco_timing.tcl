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
# the test view with the scan ports' hold, which shift times from their input and output delays
test_view 1
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
puts [format "test_and_scan_port_hold_wns_fast_routed %.1f" [sta::worst_slack -min -corner fast]]
puts [format "test_and_scan_port_hold_wns_slow_routed %.1f" [sta::worst_slack -min -corner slow]]
foreach corner {slow fast} {
  puts "== test hold $corner"
  report_checks -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
}
test_view 0
# setup in the BIST view (BIST select on) and the capture view (test mode on, the BIST
# select free, the test modes' reset input delays), at SS
set_case_analysis 0 [get_pins u_mbist.selected/QN]
puts [format "bist_setup_wns_slow_routed %.1f" [sta::worst_slack -max -corner slow]]
puts "== bist setup slow"
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
unset_case_analysis [get_pins u_mbist.selected/QN]
set_case_analysis 0 [get_pins test_mode/QN]
source flow/sdc/test_resets.sdc
puts [format "capture_setup_wns_slow_routed %.1f" [sta::worst_slack -max -corner slow]]
puts "== capture setup slow"
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
set_case_analysis 1 [get_pins test_mode/QN]
set_case_analysis 1 [get_pins u_mbist.selected/QN]
puts "== slew and capacitance"
report_check_types -max_slew -max_capacitance -violators
