# ECO on the routed design: port buffers, slew, setup and hold in every mode repaired in
# place, then a detailed route of the whole die from the global routes
set build $::env(BUILD)
read_db $::env(ECO_IN)
source flow/setup.tcl
set block [ord::get_db_block]
# the same port net names as in the SPEF (flow/extract.tcl)
source flow/port_nets.tcl
puts "eco: [rename_port_nets $block] port nets renamed"

set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# Parasitics of the routed wires, extracted in a session of their own (flow/extract.tcl),
# since extraction here would drop the router's patches from the database written below.
# The extraction rules hold one corner, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

source flow/modes.tcl

set report [open $build/eco.rpt w]
file delete -force $build/eco_placed.odb
figures $report before

# Ports that meet logic directly, with no buffer or inverter between
proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  if {[llength [get_clocks -quiet [$bterm getName]]] > 0} continue
  foreach iterm [$net getITerms] {
    if {![is_buffer [[$iterm getInst] getMaster]]} {
      lappend bare_ports $bterm
      break
    }
  }
}

# Residue
# A routed database that meets every view, with no slew or capacitance miss and a buffer at
# every port, is kept as it is, since a new route of the whole die would only move its
# slack. The routing session then writes it out unchanged. Fanout is left out: its
# violation count crashes this OpenSTA (signal 11 in CheckFanouts), and the kit's cells and
# the SDC set no fanout limit.
set worst {}
foreach {view check corner} {func max slow bist max slow capture max slow
    func min fast func min slow test min fast test min slow} {
  if {$view ne "func"} {
    ${view}_view 1
  }
  lappend worst [sta::worst_slack -$check -corner $corner]
  if {$view ne "func"} {
    ${view}_view 0
  }
}
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical [electrical_misses]
test_view 1
incr electrical [electrical_misses]
test_view 0
puts $report [format "residue worst_slack %.1f electrical %d bare_ports %d" \
  [tcl::mathfunc::min {*}$worst] $electrical [llength $bare_ports]]
if {[tcl::mathfunc::min {*}$worst] >= 0 && $electrical == 0 && [llength $bare_ports] == 0} {
  puts $report "residue none: the routed database is kept"
  close $report
  exit 0
}

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Port buffers
# Every port meets a buffer or an inverter before any logic: a buffer beside each bare port
# drives everything that the port drove (an input), or the port and the driver's other loads
# (an output).
set core [$block getCoreArea]
set port_buffers 0
foreach bterm $bare_ports {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set units [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name "port_buf_[incr port_buffers]"
}
puts $report "port_buffers $port_buffers"

# Repair
# Setup is repaired by resizing and Vt swap only: new buffers, clones and removed buffers
# need a buffer tree built from the global routes, which the incremental global route of a
# routed database does not hold for every net (RSZ-0074 on the seventh run). The margins
# cover the new detailed route of the whole die, which moved setup by up to 19 ps on the
# seventh run's first ECO.
# Slew margin: on the eighth run, at a margin of 10, one pin (wire2898/A, driven by a flop
# over 29 um, 323.3 ps on the first detailed route) was still 2.5 ps over the limit after the
# ECO's new route.
repair_design_views -slew_margin 25 -cap_margin 20
repair_setup_views -setup_margin 20 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 10
repair_hold_views -hold_margin 10 -max_buffer_percent 10
figures $report repaired

# Cells that repair neither added nor resized stay where they are, so that legalisation
# moves only the new ones.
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] || $start($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts $report "cells_changed $changed"
set overflow 0
if {[file exists $build/eco_congestion.rpt]} {
  set file [open $build/eco_congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "global_route_overflow_cells $overflow"
flush $report

# Every signal and clock wire is dropped, and the routing session (flow/eco_route.tcl) routes
# the whole die afresh from the global routes. On the seventh run, a detailed route that kept
# the old wires ran 31 minutes an iteration (against 17 for a first one) and stopped on a
# pin without access point (DRT-1231) next to a changed cell; a first route from the guides
# converged in 66 minutes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
write_db $build/eco_placed.odb
