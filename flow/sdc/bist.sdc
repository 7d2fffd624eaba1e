# Memory BIST at speed
set core_period 1000
set ctrl_period 4000
source flow/sdc/clocks.sdc

# The macros belong to the BIST controller for its march. Its select flops (tables, delay
# line) have only an inverted output (QN), so QN low holds the selects high. The delay line's
# select rises in the cycle the march starts, as the tables' does on an idle pipe. The TAP's instructions are exclusive, so test mode
# is off while BIST runs (QN high).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_mbist.selected/QN]
set_case_analysis 0 [get_pins u_mbist.line_selected/QN]
set_case_analysis 1 [get_pins test_mode/QN]

source flow/sdc/ports.sdc
source flow/sdc/scan_idle.sdc
source flow/sdc/crossings.sdc
