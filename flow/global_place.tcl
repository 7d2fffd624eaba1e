# Scan flops, global placement and chain stitching
set build $::env(BUILD)
read_db $build/pdn.odb
source flow/setup.tcl
source flow/scan.tcl

# Scan flops go in before placement, so that the placer sees their size.
swap_scan_flops
read_sdc flow/sdc/func.sdc

# The core is at 50%, so a target density a little above it keeps related logic together
# without crowding the channel mouths. Placement is not timing-driven here, so that the
# stage stays short enough for CI; timing is repaired in the next stage. It is
# routability-driven, with the routing stage's layer adjustments, since the parser's logic in
# the north-west left the most signal markers of detailed routing (up to 719 in a 25 um
# square); the placer then spreads cells where the global routes crowd. The adjustments are
# removed again after placement, and the routing stage sets its own.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven -routability_max_density 0.80
set_global_routing_layer_adjustment M2-M7 0.0

# chains in placement order
set core [[ord::get_db_block] getCoreArea]
set band [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $scan_chain_count}]
set scan_chains [stitch_scan_chains $scan_chain_count $band]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/global_place.odb
source flow/report.tcl
layout_report global_place
