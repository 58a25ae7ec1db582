# Partition filled past its utilization

# Read the partition
puts "plant_utilization: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# Add placed flip-flops until a fifth of the core is taken again
set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set core [$block getCoreArea]
set target [expr {0.2 * [$core dx] * double([$core dy])}]
set added 0
for {set area 0.0} {$area < $target} {set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]} {
  set inst [odb::dbInst_create $block $master planted_flop_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  incr added
}
puts "plant_utilization: added $added flip-flops"

# Write the damaged copy
odb::write_db $db $::env(OUT)
puts "plant_utilization: wrote $::env(OUT)"
