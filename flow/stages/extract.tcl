# Extraction of a routed database in a session of its own, since extraction changes the router's
# patches in memory, which a later detailed route in the same session then reads as
# non-orthogonal wires (DRT-1010). Reads EXTRACT_DB, writes EXTRACT_SPEF.

source flow/stages/kit.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
