# Timing views of the ECO, shared by its repair and routing sessions

# The test modes' hold checks, all at once: shift mode times clk_ctrl against clk_core,
# which func leaves unrelated for hold, and leaves scan_en free; capture and BIST mode set
# test mode and the BIST select. With those four set free, every hold check of shift,
# capture and bist is timed (and some that none of them times, which only costs buffers).
proc test_view {on} {
  if {$on} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins test_mode/QN]
    unset_case_analysis [get_pins u_mbist.selected/QN]
    unset_path_exceptions -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
    unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_pins test_mode/QN]
    set_case_analysis 1 [get_pins u_mbist.selected/QN]
    set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
  }
}

proc figures {report when} {
  puts $report [format "setup_wns_slow_$when %.1f" [sta::worst_slack -max -corner slow]]
  puts $report [format "setup_tns_slow_$when %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $report [format "hold_wns_fast_$when %.1f" [sta::worst_slack -min -corner fast]]
  puts $report [format "hold_wns_slow_$when %.1f" [sta::worst_slack -min -corner slow]]
  test_view 1
  puts $report [format "test_hold_wns_fast_$when %.1f" [sta::worst_slack -min -corner fast]]
  puts $report [format "test_hold_wns_slow_$when %.1f" [sta::worst_slack -min -corner slow]]
  test_view 0
  flush $report
}
