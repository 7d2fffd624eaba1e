# Parasitics of a routed database, written as SPEF. A session of its own, since
# extract_parasitics drops the router's patches from the database it reads.
read_db $::env(EXTRACT_IN)
source flow/setup.tcl
source flow/port_nets.tcl
puts "extract: [rename_port_nets [ord::get_db_block]] port nets renamed"
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
