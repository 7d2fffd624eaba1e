# Detailed route of the ECO's database, the whole die from the global routes, then fill,
# with the routing stage's settings (flow/detail_route.tcl)
set build $::env(BUILD)
read_db $build/eco_placed.odb
source flow/setup.tcl
set block [ord::get_db_block]
global_connect
set report [open $build/eco.rpt a]

# The router can stop on a pin that has lost its access point (DRT-1231). The error that
# reaches Tcl holds only the message's number, so the router's output is copied to a file
# and searched for the pin; that cell's nets lose their wires and the router runs again, up
# to four times. Any other error stops the stage.
for {set attempt 1} {1} {incr attempt} {
  set log $build/eco_route_attempt$attempt.log
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $log]
  set routed [read $file]
  close $file
  if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $routed -> pin_inst]} {
    error "eco_route: detailed_route failed: $message"
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    error "eco_route: detailed_route failed on $pin_inst, which is not an instance: $message"
  }
  puts $report "router_retry $attempt $pin_inst"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $build/eco_unfilled.odb

# Every net with two or more pins must now have wires: a router that returns without
# routing fails here rather than passing with no marker.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set ends [llength [$net getBTerms]]
  set insts {}
  foreach iterm [$net getITerms] {
    dict set insts [[$iterm getInst] getName] 1
  }
  if {$ends + [dict size $insts] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {[incr unrouted] <= 10} {
      puts "eco_route: net [$net getName] has no wires"
    }
  }
}
puts $report "unrouted_nets $unrouted"
if {$unrouted > 0} {
  close $report
  error "eco_route: $unrouted nets without wires"
}

set violations 0
if {[file exists $build/eco_drc.rpt]} {
  set file [open $build/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts $report "router_violations $violations"
flush $report

filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)

# Figures after the round, from the new wires; the database is already written. Timed
# straight after extract_parasitics in this session, the first round read setup +184 ps and
# hold -34 ps, against -8.7 and -22.9 ps from a SPEF of the same database (which sign-off
# matched), so the parasitics pass through a SPEF.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/eco_views.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_after.spef
}
figures $report after
close $report
