# Final database, netlist and DEF for streaming
set build $::env(BUILD)
read_db $::env(FINAL_IN)
source flow/setup.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
