# ECO on the routed design, in one round: port buffers, clock leaves split, slew, setup and
# hold repaired in place, then a detailed route of the whole die from the global routes.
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

source flow/eco_views.tcl

set report [open $build/eco.rpt w]
figures $report before

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Port buffers
# Every port meets a buffer or an inverter before any logic. Ports that the earlier stages
# left without one (on the seventh run: the register port's ctrl_ack, ctrl_rdata and
# ctrl_req, the resets, tdi and some scan ports) get a buffer beside the port, driving
# everything that the port drove (an input) or the port and the driver's other loads
# (an output).
proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  if {[llength [get_clocks -quiet [$bterm getName]]] > 0} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [[$iterm getInst] getMaster]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set units [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name "port_buf_[incr port_buffers]"
}
puts $report "port_buffers $port_buffers"

# Clock leaves
# A leaf whose registers sit far from its buffer breaks the clock slew limit (on the seventh
# run, 14 registers of one tenant-table write-data gate, 77 um from it: 163 ps at TT against
# 60). Such a leaf gets a second buffer at the centre of its registers, which then carries
# the long wire alone.
set units [$block getDbUnitsPerMicron]
set far_limit [expr {40 * $units}]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  set dname [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $dname] && ![string match ICG* $dname]} continue
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  set far 0
  set pins {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      set far 1
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {!$far || [llength $sinks] != [llength [$net getITerms]] - 1} continue
  set cx [expr {double($sx) / [llength $sinks] / $units}]
  set cy [expr {double($sy) / [llength $sinks] / $units}]
  incr clock_buffers
  puts $report "clock_leaf_split [$net getName] [llength $sinks] sinks at $cx $cy"
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list $cx $cy] -buffer_name "clkbuf_eco_$clock_buffers"
}
puts $report "clock_buffers $clock_buffers"
flush $report

# Repair
# Setup is repaired by resizing and Vt swap only: new buffers, clones and removed buffers
# need a buffer tree built from the global routes, which the incremental global route of a
# routed database does not hold for every net (RSZ-0074 on the seventh run). Slew and
# capacitance come first: repair on the global routes left one net unbuffered (an INVx1
# driving 55 macro inputs, 308 fF, 3.9 ns of slew). The margins cover the new detailed
# route of the whole die.
# Slew and capacitance in func, then in the test view, since a net that func holds constant
# (scan_en and its tree) has no slew there.
repair_design -slew_margin 10 -cap_margin 10
test_view 1
repair_design -slew_margin 10 -cap_margin 10
test_view 0
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 10
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
test_view 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
test_view 0
set_dont_use {HB*xp67_ASAP7_75t_*}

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
