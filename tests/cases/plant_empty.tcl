# Partition emptied below its utilization

# Read the partition
puts "plant_empty: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# Take placed cells out until a tenth of the core is free again
set core [$block getCoreArea]
set target [expr {0.1 * [$core dx] * double([$core dy])}]
set removed 0.0
set count 0
foreach inst [$block getInsts] {
  if {$removed >= $target} {
    break
  }
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  $inst setPlacementStatus UNPLACED
  incr count
}
puts "plant_empty: unplaced $count cells"

# Write the damaged copy
odb::write_db $db $::env(OUT)
puts "plant_empty: wrote $::env(OUT)"
