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
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
# In the test view scan_en is timed for setup against the 1 ns func clocks, which shift mode
# times at 10 ns, so every scan_en path reads as a setup miss and hold repair would refuse
# to delay one (the first round's ECO left 7 scan_en pins at -9 to -11 ps so).
test_view 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -allow_setup_violations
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
