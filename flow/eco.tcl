# ECO on the routed design: the last hold and setup misses, repaired in place
set build $::env(BUILD)
set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
source flow/setup.tcl
set block [ord::get_db_block]

set_thread_count $::env(THREADS)

# Shift mode leaves test mode on and scan_en and the BIST select free, so its hold checks
# hold every path of capture and bist as well; func is repaired for setup and hold.
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc

# Parasitics of the routed wires, extracted in a session of their own (flow/extract.tcl),
# since extraction here would drop the router's patches from the database written below.
# The extraction rules hold one corner, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set report [open $build/eco_$mode.rpt w]
puts $report [format "setup_wns_slow_before %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "hold_wns_fast_before %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_slow_before %.1f" [sta::worst_slack -min -corner slow]]

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
# On the routed design setup is repaired by resizing and Vt swap only: new buffers, clones and
# removed buffers need a buffer tree built from the global routes, which the incremental global
# route of a routed database does not hold for every net (RSZ-0074 on the seventh run).
# The slew and capacitance limits come first: repair on the global routes can leave a net
# unbuffered (on the seventh run an INVx1 drove 55 macro inputs, 308 fF, 3.9 ns of slew).
if {$mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_passes 10
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7_75t_*}

# Cells that repair neither added nor resized stay where they are, so that legalisation
# moves only the new ones and the fewest wires are lost.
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

# New and moved cells lose the wires of every net on their pins, so the router takes them
# afresh.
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
global_route -end_incremental
puts $report "cells_changed $changed"
puts $report "nets_rerouted [dict size $nets]"
flush $report

# The router can stop on a pin that lost its access point next to a changed cell
# (DRT-1231), on a net that was not touched. That net and the others of its cell then lose
# their wires too, and the router runs again, up to four times.
# The error that reaches Tcl holds only the message's number, so the router's output is
# caught and printed to find the pin; with_output_to_variable returns the error's text
# rather than raising it, so the output is searched for the error.
for {set attempt 1} {1} {incr attempt} {
  set routed ""
  set message [with_output_to_variable routed {
    detailed_route -output_drc $build/eco_${mode}_drc.rpt -droute_end_iter 64
  }]
  puts $routed
  if {![regexp {\[ERROR [A-Z]+-[0-9]+\]} $routed]} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $routed -> pin_inst]} {
    error "eco: detailed_route failed: $message"
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    error "eco: detailed_route failed on $pin_inst, which is not an instance: $message"
  }
  puts $report "router_retry $attempt $pin_inst"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations 0
if {[file exists $build/eco_${mode}_drc.rpt]} {
  set file [open $build/eco_${mode}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "router_violations $violations"

filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)

# Figures after the round, from the new wires; the database is already written.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts $report [format "setup_wns_slow_after %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "hold_wns_fast_after %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_slow_after %.1f" [sta::worst_slack -min -corner slow]]
close $report
