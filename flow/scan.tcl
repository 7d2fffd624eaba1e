# Scan insertion on the database: flop swap before global placement, stitching after it
set scan_chain_count 24

# Clock source of a register: the port reached back through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Swap every plain flop of clk_core and clk_ctrl for the scan flop of the same threshold.
# The TAP's flops (tck) and the asynchronous-reset flops of the reset synchronizers stay out.
# odb cannot swap masters with different pins, so each flop is made again under its name.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    if {[clock_source [$inst findITerm CLK]] ni {clk_core clk_ctrl}} continue
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"
}

# Stitch the scan flops into balanced chains in placement order. Flops are taken band by band
# from the south, alternating west-east and east-west, and cut into chains of equal length.
# clk_ctrl's flops sit in the south band and join the first chain where it passes them, so
# every scan port meets a clk_core flop and one chain changes clock twice. At each change a
# DLLx1 latch on the source clock holds the bit for half a cycle.
proc stitch_scan_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_en [[$block findBTerm scan_en] getNet]

  set flops {ctrl {} core {}}
  set ctrl_x 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    set domain [expr {$source eq "clk_ctrl" ? "ctrl" : "core"}]
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend flops $domain [list $band $key $inst $source]
    if {$domain eq "ctrl"} {
      set ctrl_x [expr {$ctrl_x + $x}]
    }
  }
  set ctrl [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops ctrl]]]
  set core [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops core]]]
  set last_split [expr {([llength $core] + [llength $ctrl]) / $chain_count - [llength $ctrl] - 1}]
  set split 1
  if {[llength $ctrl] > 0} {
    set ctrl_x [expr {$ctrl_x / [llength $ctrl]}]
    while {$split < $last_split && [lindex $core $split 1] < $ctrl_x} {
      incr split
    }
  }
  set order {}
  foreach entry [concat [lrange $core 0 $split-1] $ctrl [lrange $core $split end]] {
    lappend order [lrange $entry 2 3]
  }

  set total [llength $order]
  set chains {}
  set listing [open $::env(BUILD)/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    # A synchronizer's first stage must feed only its second stage and scan flops' SI pins,
    # so it may neither end a chain (scan_out) nor come just before a lockup latch. Such a
    # stage swaps places with the nearest flop ahead of it that shares its clock and is not
    # a first stage itself.
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] inst source
      if {[lindex $members $index+1 1] eq $source || ![regexp {\.meta} [$inst getName]]} continue
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        lassign [lindex $members $other] other_inst other_source
        if {$other_source eq $source && [lindex $members $other+1 1] eq $source
            && ![regexp {\.meta} [$other_inst getName]]} {
          set members [lreplace $members $other $other [lindex $members $index]]
          set members [lreplace $members $index $index [list $other_inst $other_source]]
          break
        }
      }
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set latches 0
    foreach member $members {
      lassign $member inst source
      if {$previous_clock ne "" && $source ne $previous_clock} {
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$block findBTerm $previous_clock] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        puts $listing "$chain [$latch getName]"
        incr latches
      }
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_en
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
      set previous_clock $source
      puts $listing "$chain [$inst getName]"
    }

    # scan_out leaves its tie cell for the chain's last output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    lappend chains $chain [llength $members] $latches
  }
  close $listing
  global_connect
  return $chains
}
