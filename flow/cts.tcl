# Clock trees, macro clocks, and timing repair at both corners
set build $::env(BUILD)
read_db $build/place.odb
source flow/setup.tcl
read_sdc flow/sdc/func.sdc
source flow/modes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the SRAMs a macro tree of their own and clock them well apart
# from their flops. Their clock pins are taken off here and joined to the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# Clock trees
# Clock wires are estimated on M5 (setup). The non-default rule goes on after repair, which
# can fail on nets that carry one.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Registers far from their clock driver
# A gated group can spread over the die (the 14 write-data registers of one tenant entry
# lay 130 um apart on the seventh run), and the tree builder then drives it from one or two
# buffers over long wires: 163 ps of clock slew at TT against 60. A lone register can also
# hang on a trunk net (a BIST register 116 um from its trunk buffer, 151 ps at SS). Registers
# farther than twice the radius from their driver are grouped around seeds, and each group
# gets a buffer of its own at its centre.
proc split_far_leaves {radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $radius * $dbu}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {CLOCK SIGNAL}} continue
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
    if {![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex [lsort -real -index 0 $far] 0] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach sink $group {
        lassign $sink x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [$iterm getName]]
      }
      set size [llength $group]
      incr count
      puts [format "cts: %s, %d registers at %.1f %.1f um get a leaf buffer" [$net getName] $size \
        [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name clkbuf_leaf_$count \
        -location [list [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]]
    }
  }
  return $count
}
set leaf_buffers [split_far_leaves 20]

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement

# Port registers' clock arrivals
# Sign-off holds the registers on port paths within 50 ps of their mean arrival (flow/modes.tcl).
# The tree builder balances all sinks as one, and a leaf at the die's edge can hang on a long
# wire from its parent: on the eighth run the leaf buffer of u_ingress.g_tree[0].any[11], at
# the west edge, took its clock over 77 um of wire from a buffer 50 um to the north and
# clocked its registers 55 ps after the port registers' mean at SS, on the placed estimate as
# after routing. Each leaf buffer that clocks a port register more than the limit from the
# mean is tried on up to six tree buffers within 80 um whose arrival, with the wire's, comes
# nearest what it needs, and keeps the parent that brings its port registers nearest the
# mean; if they are still beyond the limit, a larger leaf buffer is tried. Only buffers under
# the same clock port or clock gate are tried, and none below the leaf.
proc worst_off {registers mean} {
  set worst 0.0
  foreach pair [clock_arrivals $registers] {
    set worst [expr {max($worst, abs([lindex $pair 0] - $mean))}]
  }
  return $worst
}
# The buffers above a clock net, and last the first driver that is not a buffer (the clock
# port's net or a clock gate's output)
proc clock_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend path [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
      return $path
    }
    lappend path [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc balance_port_leaves {limit reach tries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set arrivals [clock_arrivals $registers]
  set mean [mean_of $arrivals]
  # leaf buffers that clock a port register beyond the limit
  set leaves [dict create]
  foreach pair $arrivals {
    lassign $pair arrival inst
    if {abs($arrival - $mean) <= $limit} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  # tree buffers: clock buffers that drive other clock buffers
  set nodes {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nodes $inst
        break
      }
    }
  }
  set moved 0
  foreach leaf [dict values $leaves] {
    set input [$leaf findITerm A]
    set home [$input getNet]
    set own {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend own [$iterm getInst]
      }
    }
    set mine {}
    foreach inst $own {
      if {[lsearch -exact $registers $inst] >= 0} {
        lappend mine $inst
      }
    }
    set best [list [worst_off $mine $mean] $home]
    set offsets [lmap pair [clock_arrivals $mine] {expr {[lindex $pair 0] - $mean}}]
    puts [format "cts: leaf %s clocks %d port registers %.1f to %.1f ps from the mean" \
      [$leaf getName] [llength $mine] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    lassign [$input getAvgXY] found x y
    set source [lindex [clock_path $home] end]
    # Each tree buffer under the same source within reach, ranked by the arrival that it
    # would give the leaf's input: its own output's arrival plus the wire's, about
    # 0.008 ps per um squared on M5 (77 um of wire took 50 ps on the eighth run).
    set arrival_home [get_property [get_pins [$input getName]] arrival_max_rise]
    set offsets [lmap pair [clock_arrivals $mine] {expr {[lindex $pair 0] - $mean}}]
    set aim [expr {$arrival_home - ([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}]
    set near {}
    foreach node $nodes {
      set output [$node findITerm Y]
      set net [$output getNet]
      if {$node eq $leaf || $net eq $home} continue
      lassign [$output getAvgXY] found node_x node_y
      set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu)}]
      if {$distance > $reach} continue
      set path [clock_path $net]
      if {[lindex $path end] ne $source || [lsearch -exact $path [$leaf getName]] >= 0} continue
      set arrival [get_property [get_pins [$output getName]] arrival_max_rise]
      set guess [expr {$arrival + 0.008 * $distance * $distance}]
      lappend near [list [expr {abs($guess - $aim)}] $net]
    }
    puts "cts: [llength $near] tree buffers within $reach um"
    # Candidates in the order of their guess, until one brings the leaf's port registers
    # within half the limit; then a larger leaf buffer if they are still beyond the limit.
    # Each try is timed on the placed estimate, which takes about 15 s here.
    set db [ord::get_db]
    set home_master [[$leaf getMaster] getName]
    set best [list [lindex $best 0] $home $home_master]
    foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$tries - 1}]] {
      if {[lindex $best 0] <= $limit / 2.0} break
      $input disconnect
      $input connect [lindex $candidate 1]
      estimate_parasitics -placement
      set off [worst_off $mine $mean]
      if {$off < [lindex $best 0]} {
        set best [list $off [lindex $candidate 1] $home_master]
      }
    }
    $input disconnect
    $input connect [lindex $best 1]
    if {[lindex $best 0] > $limit && $home_master ne "BUFx12_ASAP7_75t_L"} {
      $leaf swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
      estimate_parasitics -placement
      set off [worst_off $mine $mean]
      if {$off < [lindex $best 0]} {
        set best [list $off [lindex $best 1] BUFx12_ASAP7_75t_L]
      } else {
        $leaf swapMaster [$db findMaster $home_master]
      }
    }
    if {[lindex $best 1] ne $home || [lindex $best 2] ne $home_master} {
      incr moved
    }
    puts [format "cts: leaf %s as %s on %s, %.1f ps from the mean" [$leaf getName] \
      [lindex $best 2] [[lindex $best 1] getName] [lindex $best 0]]
  }
  estimate_parasitics -placement
  return $moved
}
set port_skew_built [port_skew]
# A second pass takes the leaves that the first one's moves pushed beyond the limit (a try on
# the eighth run's tree took the worst from 54.8 to 28.8 ps in one pass, 13 leaves moved).
set port_leaves_moved 0
for {set pass 0} {$pass < 2 && [port_skew] > 25.0} {incr pass} {
  incr port_leaves_moved [balance_port_leaves 25.0 80.0 6]
}

# Macro clocks
# A macro input needs 50 ps of hold and a flop's clock-to-output at the fast corner is about
# 40 ps, so each SRAM is clocked about 20 ps before its flops. Early arrivals (min) are the
# fast corner's, which hold sees.
set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set flop_sum [expr {$flop_sum + [get_property $pin arrival_min_rise]}]
  incr flop_count
}
set flop_mean [expr {$flop_sum / $flop_count}]
set macro_lead 20.0

set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} continue
  if {![string match *clk_core_regs [[$output getNet] getName]]} continue
  lassign [$output getAvgXY] found x y
  set arrival [get_property [get_pins [$output getName]] arrival_min_rise]
  if {$arrival ne ""} {
    lappend taps [list [$output getNet] $x $y $arrival]
  }
}

# Each SRAM gets a clock buffer of its own at its clock pin, which joins the net of the
# ungated register tree whose arrival is nearest its aim, counting 1 ps for every 5 um of
# wire. The buffer and the wire make the macro later than that net, so the aims move earlier
# by what each round missed, and each macro keeps the nearest miss of all rounds.
set macro_buffers {}
foreach pin $macro_pins {
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $pin $buffer [expr {$flop_mean - $macro_lead}] 1e9 NULL]
}
set_placement_padding -global -left 1 -right 1
detailed_placement

proc join_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

for {set round 0} {$round < 4} {incr round} {
  foreach entry $macro_buffers {
    lassign $entry pin buffer aim
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      set cost [expr {abs($arrival - $aim) + 0.2 * (abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    join_tap $buffer [lindex $best 1]
  }
  estimate_parasitics -placement
  set aimed {}
  foreach entry $macro_buffers {
    lassign $entry pin buffer aim best_miss best_net
    set miss [expr {[get_property [get_pins [$pin getName]] arrival_min_rise] - ($flop_mean - $macro_lead)}]
    if {abs($miss) < abs($best_miss)} {
      set best_miss $miss
      set best_net [[$buffer findITerm A] getNet]
    }
    lappend aimed [list $pin $buffer [expr {$aim - $miss}] $best_miss $best_net]
  }
  set macro_buffers $aimed
}

foreach entry $macro_buffers {
  lassign $entry pin buffer aim best_miss best_net
  join_tap $buffer $best_net
  puts [format "cts: %s on %s, %.1f ps from its aim" [[$pin getInst] getName] [$best_net getName] $best_miss]
}

# Setup repair with the tree in place, in every mode
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
set_dont_use {*_ASAP7_75t_SL}
repair_design_views -slew_margin 10 -cap_margin 10
unset_dont_use {*_ASAP7_75t_SL}
repair_setup_views -skip_pin_swap -max_passes 10
detailed_placement

# Hold repair at both corners in every mode, with a margin for the routed parasitics. The
# resizer names every cell that it adds here with the prefix hold.
estimate_parasitics -placement
repair_hold_views -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring

# Clock nets at double spacing and the default width. M2 to M5 are rectangle-only in the
# kit's rules, and double-width trunks left 5,539 Rect Only and spacing markers on 369 clock
# nets after three detailed-routing iterations.
create_ndr -name clock_spacing -spacing {*2}
assign_ndr -ndr clock_spacing -all_clocks

estimate_parasitics -placement
repair_hold_views -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# figures: setup at the slow corner, hold at both, the trees and the macro clocks
estimate_parasitics -placement
set report [open $build/cts.rpt w]
puts $report [format "setup_wns_slow %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_slow %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "hold_wns_slow %.1f" [sta::worst_slack -min -corner slow]]
puts $report "clock_leaf_buffers $leaf_buffers"
puts $report [format "port_skew_slow_built %.1f" $port_skew_built]
puts $report "port_leaves_moved $port_leaves_moved"
puts $report [format "port_skew_slow %.1f" [port_skew]]
puts $report [format "clock_pin_slew_slow %.1f" [worst_clock_slew]]
figures $report cts
foreach clock {clk_core clk_ctrl tck} {
  foreach corner {slow fast} {
    puts $report [format "latency_mean %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach pin $macro_pins {
  set arrival [get_property [get_pins [$pin getName]] arrival_min_rise]
  puts $report [format "macro_clock %s %.1f" [[$pin getInst] getName] [expr {$arrival - $flop_mean}]]
}
close $report
report_clock_skew -digits 1 >> $build/cts.rpt
report_clock_latency -digits 1 >> $build/cts.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $build/cts.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $build/cts.rpt
report_design_area >> $build/cts.rpt

global_connect
write_db $build/cts.odb
source flow/report.tcl
layout_report cts
