# Placed netlist for flat timing

source flow/stages/kit.tcl
set database $::env(DATABASE)
set out $::env(OUT)

# Read the placed database with the slow corner
read_physical
read_timing slow
read_db $database
set block [ord::get_db_block]
puts "read $database, [llength [$block getInsts]] instances"

# Write the netlist without supplies
write_verilog $out.v
puts "wrote $out.v"

# Estimate wires from placement, as the flow does before routing
set_wire_parasitics
estimate_parasitics -placement -spef_file $out.estimate.spef
puts "wrote $out.estimate.spef"
