# Hand-off constraints of one mode

source flow/stages/kit.tcl
set_thread_count $::env(THREADS)

# Final database and its extraction at every corner
read_timing
read_db $::env(FINAL_DB)
read_extraction $::env(FINAL_SPEF)

# Read the mode's constraints on the built tree, so that each port delay takes the register that the
# layout puts nearest its clock's mean arrival as reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC) from $::env(SDC) on $::env(FINAL_DB)"
