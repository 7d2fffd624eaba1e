# Views of the test modes inside func's session, for repair and figures at every stage

# Hold of every mode at once
# Shift mode times clk_ctrl against clk_core, which func leaves unrelated for hold, leaves
# scan_en free and times the scan ports from their input and output delays. Capture and BIST
# mode set test mode and the BIST select. With all of these free, every hold check of shift,
# capture and bist is timed, and some that none of them times, which only costs buffers.
# The scan ports' minimum delays are 0 in func as in shift, so dropping func's hold
# exceptions on them gives shift's checks.
proc test_view {on} {
  if {$on} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins test_mode/QN]
    unset_case_analysis [get_pins u_mbist.selected/QN]
    unset_case_analysis [get_pins u_mbist.line_selected/QN]
    unset_path_exceptions -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
    unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_pins test_mode/QN]
    set_case_analysis 1 [get_pins u_mbist.selected/QN]
    set_case_analysis 1 [get_pins u_mbist.line_selected/QN]
    set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
  }
}

# BIST mode's setup: the selects on (their flops' QN low)
proc bist_view {on} {
  set_case_analysis [expr {$on ? 0 : 1}] [get_pins u_mbist.selected/QN]
  set_case_analysis [expr {$on ? 0 : 1}] [get_pins u_mbist.line_selected/QN]
}

# Capture mode's setup: test mode on, the BIST select free
proc capture_view {on} {
  if {$on} {
    unset_case_analysis [get_pins u_mbist.selected/QN]
    unset_case_analysis [get_pins u_mbist.line_selected/QN]
    set_case_analysis 0 [get_pins test_mode/QN]
  } else {
    set_case_analysis 1 [get_pins test_mode/QN]
    set_case_analysis 1 [get_pins u_mbist.selected/QN]
    set_case_analysis 1 [get_pins u_mbist.line_selected/QN]
  }
}

# Setup in func, BIST and capture in turn, and func once more, since a repair in one view
# can cost slack in another. The BIST write data fan out to every macro in one core cycle,
# and func holds the select off, so only the BIST and capture views see them.
proc repair_setup_views {args} {
  repair_timing -setup {*}$args
  bist_view 1
  repair_timing -setup {*}$args
  bist_view 0
  capture_view 1
  repair_timing -setup {*}$args
  capture_view 0
  repair_timing -setup {*}$args
}

# Hold in the merged test view, then in func
# In the test view scan_en is timed for setup against the 1 ns clocks, where shift mode
# times it at 10 ns, so its paths read as setup misses and the repair must be allowed to
# delay them. The kit's delay cells are freed for hold only.
proc repair_hold_views {args} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  test_view 1
  repair_timing -hold -allow_setup_violations {*}$args
  test_view 0
  repair_timing -hold {*}$args
  set_dont_use {HB*xp67_ASAP7_75t_*}
}

# Slew, capacitance and fanout in func, then in the test view, since a net that func holds
# constant (scan_en and its tree) has no slew there
proc repair_design_views {args} {
  repair_design {*}$args
  test_view 1
  repair_design {*}$args
  test_view 0
}

# Worst slack of each view at both corners
proc figures {report when} {
  foreach {view check corner} {func max slow func max fast func min fast func min slow
      bist max slow bist max fast capture max slow capture max fast
      test min fast test min slow} {
    if {$view ne "func"} {
      ${view}_view 1
    }
    set slack [sta::worst_slack -$check -corner $corner]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts $report [format "%s_%s_wns_%s_%s %.1f" $view $name $corner $when $slack]
    if {$check eq "max" && $view eq "func"} {
      puts $report [format "func_setup_tns_%s_%s %.1f" $corner $when \
        [sta::total_negative_slack -max -corner $corner]]
    }
    if {$view ne "func"} {
      ${view}_view 0
    }
  }
  flush $report
}

# Worst clock-pin slew of the registers and macros at the slow corner
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Registers on port paths
# Sign-off holds the clock arrival of every register on a port path within 5% of the period
# (50 ps) of their mean at each corner ('clocks'). These are the registers whose D pin an
# ingress data port reaches through logic alone, and those that reach an egress data port
# that way: the AXI-stream ports, which are timed against clk_core. The control port, the
# TAP, the scan ports, the resets and the clocks are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set front {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$bterm getIoType] eq $direction
          && [regexp {^(s_axis|m_axis)_} [$bterm getName]]} {
        lappend front $net
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
              dict set registers [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $registers]
}

# Clock arrivals of registers, as {arrival inst} pairs: the latest rising arrival over the
# corners, which is the slow corner's
proc clock_arrivals {registers} {
  set arrivals {}
  foreach inst $registers {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals [list $arrival $inst]
  }
  return $arrivals
}

proc mean_of {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return [expr {$sum / max(1, [llength $pairs])}]
}

# Largest distance of a port register's clock arrival from their mean at the slow corner
proc port_skew {} {
  set arrivals [clock_arrivals [port_registers]]
  set mean [mean_of $arrivals]
  set worst 0.0
  foreach pair $arrivals {
    set worst [expr {max($worst, abs([lindex $pair 0] - $mean))}]
  }
  return $worst
}
