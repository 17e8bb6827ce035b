# Database with planted cells for the self-test

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TARGETS_PLANT_MASTER)]
set share $::env(TARGETS_PLANT_SHARE)

# Sum the standard cells without fill
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
}

# Plant enough cells to make the given share of the cell area, at least one
set each [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {max(1, int(ceil($share / (100.0 - $share) * $area / $each)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master [format $::env(TARGETS_PLANT_NAME) $index]
}
puts "planted $count [$master getName] named [format $::env(TARGETS_PLANT_NAME) 0]"
write_db $::env(TARGETS_OUT)
puts "wrote $::env(TARGETS_OUT)"
