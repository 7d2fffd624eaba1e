# Second ECO round on the ECO's routed database: the last setup and hold misses, repaired
# in place, with only the changed nets routed again (flow/eco_route.tcl, run with this
# round's build folder). The first round routed the whole die afresh, which moved slack by
# up to 10 ps and left a few misses; this round keeps every other wire as it is.
set build $::env(BUILD)
read_db $::env(ECO_IN)
source flow/setup.tcl
set block [ord::get_db_block]
source flow/port_nets.tcl
puts "eco_fix: [rename_port_nets $block] port nets renamed"
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source flow/eco_views.tcl

set report [open $build/eco.rpt w]
figures $report before

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
test_view 1
repair_design -slew_margin 10 -cap_margin 10
test_view 0
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 10

# Setup in BIST and capture mode, which func leaves out: func holds the BIST select off, so
# the BIST write data that fan out to every macro's wd_in were never repaired for setup (the
# first round's sign-off run: -186.5 ps in bist and -206.6 ps in capture at SS, from bist[1]
# and u_mbist.selected through a chain of BUFx2). BIST view: the BIST select on (its flop's
# QN low), test mode off. Capture view: test mode on, the BIST select free, and the resets'
# input delays of the test modes (flow/sdc/test_resets.sdc).
set_case_analysis 0 [get_pins u_mbist.selected/QN]
puts $report [format "bist_setup_wns_slow_before %.1f" [sta::worst_slack -max -corner slow]]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 10
puts $report [format "bist_setup_wns_slow_repaired %.1f" [sta::worst_slack -max -corner slow]]
unset_case_analysis [get_pins u_mbist.selected/QN]
set_case_analysis 0 [get_pins test_mode/QN]
source flow/sdc/test_resets.sdc
puts $report [format "capture_setup_wns_slow_before %.1f" [sta::worst_slack -max -corner slow]]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 10
puts $report [format "capture_setup_wns_slow_repaired %.1f" [sta::worst_slack -max -corner slow]]
set_case_analysis 1 [get_pins test_mode/QN]
set_case_analysis 1 [get_pins u_mbist.selected/QN]
puts $report [format "setup_wns_slow_repaired %.1f" [sta::worst_slack -max -corner slow]]
flush $report
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
# In the test view scan_en is timed for setup against the 1 ns func clocks, which shift mode
# times at 10 ns, so every scan_en path reads as a setup miss and hold repair would refuse
# to delay one (the first round's ECO left 7 scan_en pins at -9 to -11 ps so).
# The scan ports' hold, which func leaves out and shift times from their input and output
# delays (the first round's sign-off run: scan_in[2] to a counter's SI, -27.9 ps at SS in
# shift), is timed here too.
test_view 1
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -allow_setup_violations
puts $report [format "test_and_scan_port_hold_wns_fast_repaired %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "test_and_scan_port_hold_wns_slow_repaired %.1f" [sta::worst_slack -min -corner slow]]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
test_view 0
set_dont_use {HB*xp67_ASAP7_75t_*}

# Unchanged cells stay where they are; only new and resized cells are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $start($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New, moved and resized cells lose the wires of every net on their pins; the router
# takes those nets afresh and keeps every other wire.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && $start($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts $report "cells_changed $changed"
puts $report "nets_rerouted [dict size $nets]"
set overflow 0
if {[file exists $build/eco_congestion.rpt]} {
  set file [open $build/eco_congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "global_route_overflow_cells $overflow"
close $report
write_db $build/eco_placed.odb
