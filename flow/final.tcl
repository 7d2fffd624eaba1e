# Final database, netlist and DEF for streaming
set build $::env(BUILD)
read_db $::env(FINAL_IN)
source flow/setup.tcl
set block [ord::get_db_block]

# Port nets named like their flops get the suffix _port (flow/port_nets.tcl); the ECO has
# renamed them already, the routed database without it has not.
source flow/port_nets.tcl
set renamed [rename_port_nets $block]
puts "final: $renamed port nets renamed"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
