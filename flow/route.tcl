# Global route, with slew, setup and hold repaired on the global routes
# (flow/detail_route.tcl continues from route_global.odb)
set build $::env(BUILD)
read_db $build/cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/modes.tcl

# Layer RC of the extraction rules
# The kit's layer table reads 4 to 18% low in capacitance on M2 to M7 and 36% high in
# resistance on M2 against the extraction rules, so the global-route estimate takes the
# rules' values, fitted to the seventh run's routed nets (runs/route_movement.rst). With
# them, the seventh run's worst setup movement to the detailed route fell from 64 to 36 ps.
# Placement and the tree keep the kit's values through set_wire_rc.
set_layer_rc -layer M2 -resistance 2.973E-02 -capacitance 1.920E-01
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 1.638E-01
set_layer_rc -layer M4 -resistance 1.802E-02 -capacitance 2.036E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.846E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 2.006E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.733E-01
set_layer_rc -via V1 -resistance 1.76E-02
set_layer_rc -via V2 -resistance 1.77E-02
set_layer_rc -via V3 -resistance 1.77E-02
set_layer_rc -via V4 -resistance 1.22E-02
set_layer_rc -via V5 -resistance 1.22E-02
set_layer_rc -via V6 -resistance 8.6E-03

estimate_parasitics -placement
set setup_wns [sta::worst_slack -max -corner slow]

# Clock leaf nets take the default rule and the trunks keep the double one. M2 and M3 are
# rectangle-only, and double-width wires at the flops' clock pins made 33,453 Rect Only
# markers on M2 in the first detailed route.
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|INV)} [$master getName]]} {
      $net setNonDefaultRule NULL
      incr leaf_nets
      break
    }
  }
}
puts "route: $leaf_nets clock leaf nets on the default rule"

# Global route
# M2 and M3 lose most of their capacity to pin access and the macros' channels, and the
# upper layers to the power straps, which the router sees as blockages already.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set congestion $build/route_congestion.rpt
file delete -force $congestion
set routed [expr {![catch {global_route -congestion_iterations 50 -congestion_report_file $congestion} message]}]

# The congestion report holds one marker for each overflowing global-routing cell.
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

set report [open $build/route.rpt w]
puts $report [format "setup_wns_slow_cts %.1f" $setup_wns]
puts $report "global_route_overflow_cells $overflow"

# Repair on the global routes
# Long nets lose up to 300 ps at SS once their real layers and detours are known, so slew,
# setup and hold are repaired again here, in every mode. The margins cover what the
# detailed route moves with the rules' layer RC: on the seventh run, up to 36 ps of setup
# (29 ps at the 99th percentile) and 8 ps of hold, mostly coupling on full parser tracks.
set setup_margin 40
set hold_margin 10
set setup_global_wns ""
if {$routed} {
  estimate_parasitics -global_routing
  puts $report [format "setup_wns_slow_global %.1f" [sta::worst_slack -max -corner slow]]
  puts $report [format "setup_tns_slow_global %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $report [format "hold_wns_fast_global %.1f" [sta::worst_slack -min -corner fast]]
  # The clock tree on its global routes, apart from the signal detours: skew and latency
  # of each clock at each corner.
  # A report only: a failure here is printed and the run goes on.
  if {[catch {
    report_clock_skew -setup -scenes slow -digits 1 > $build/route_global_clock.rpt
    report_clock_skew -hold -scenes fast -digits 1 >> $build/route_global_clock.rpt
    report_clock_latency -scenes slow -digits 1 >> $build/route_global_clock.rpt
  } message]} {
    puts "route: clock report failed: $message"
  }
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/route_global_hold_paths.rpt
  flush $report

  figures $report global

  # The repairs run on the global routes as they stand, and only legalisation runs inside
  # the incremental global route. With the repairs inside it, hold repair in the test view
  # (4,713 endpoints) had not finished its first pass after 30 minutes.
  # Slew margin: on the eighth run, 32 pins that this repair left under 90% of the limit
  # on the global routes (margin 10) came out of the detailed route up to 49 ps (15%) over
  # it, most of them long nets from one small inverter (an INVx1 driving 87 um to
  # beat_in[136]/D, 369 ps against 320), and called for the ECO and a second route of the
  # whole die. A margin of a quarter of the limit holds such pins 48 ps further below it,
  # which covers the largest overshoot seen there if the route moves them no more.
  set_dont_use {*_ASAP7_75t_SL}
  repair_design_views -slew_margin 25 -cap_margin 20
  unset_dont_use {*_ASAP7_75t_SL}
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  estimate_parasitics -global_routing
  repair_setup_views -setup_margin $setup_margin -skip_pin_swap -max_passes 10
  repair_hold_views -hold_margin $hold_margin -max_buffer_percent 30
  # Nets that setup and hold repair made or resized since the pass above, then hold again
  # where that sped a path up
  set_dont_use {*_ASAP7_75t_SL}
  repair_design_views -slew_margin 25 -cap_margin 20
  unset_dont_use {*_ASAP7_75t_SL}
  repair_hold_views -hold_margin $hold_margin -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  set overflow 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  estimate_parasitics -global_routing
  set setup_global_wns [sta::worst_slack -max -corner slow]
  puts $report "global_route_overflow_cells_repaired $overflow"
  puts $report [format "setup_wns_slow_repaired %.1f" $setup_global_wns]
  puts $report [format "setup_tns_slow_repaired %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $report [format "hold_wns_fast_repaired %.1f" [sta::worst_slack -min -corner fast]]
  figures $report repaired
  puts $report [format "clock_pin_slew_slow_repaired %.1f" [worst_clock_slew]]
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build/route_global_paths.rpt
}

# Detailed routing starts only with setup within 50 ps on the repaired global routes.
set setup_limit -50.0
if {!$routed || $overflow > 0 || $setup_global_wns <= $setup_limit} {
  puts $report "detailed_route not started"
  if {!$routed} {
    puts $report "global_route: $message"
  }
  close $report
  write_db $build/route_global.odb
  puts "route: stopped before detailed routing, see $build/route.rpt"
  exit 1
}

global_connect
write_db $build/route_global.odb
close $report
