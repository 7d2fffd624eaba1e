# Functional mode
set core_period 1000
set ctrl_period 4000
source flow/sdc/clocks.sdc

# Test logic off. The mode and select flops have only an inverted output (QN), so QN high
# holds test mode and both BIST selects (tables, delay line) low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins test_mode/QN]
set_case_analysis 1 [get_pins u_mbist.selected/QN]
set_case_analysis 1 [get_pins u_mbist.line_selected/QN]

source flow/sdc/ports.sdc
source flow/sdc/scan_idle.sdc
source flow/sdc/crossings.sdc
