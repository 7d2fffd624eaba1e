# Crossings between the TAP clock and the core. Mode bits, the BIST run level and the BIST
# status pass two-flop synchronizers or stay static while read, so one core period bounds
# the skew between bits; hold does not apply across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Nothing passes from tck to clk_ctrl: the test-mode bit, which bypasses the register port's
# reset synchronizer, is held by case analysis in every mode.

# Between the register port and the core, the toggle handshakes pass two-flop synchronizers
# and the address, data and read data stay still while their toggle crosses, so one core
# period bounds them. In shift mode both clocks come from one source and are timed together.
if {$ctrl_period != $core_period} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
}
