# Partition moved to widen a channel

# Read the placed top
puts "plant_channel: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# Move the second partition of the south row 1 um east
set inst [$block findInst u_slice1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$db getDbuPerMicron]}] $y
puts "plant_channel: moved [$inst getName] 1 um east"

# Write the damaged copy
odb::write_db $db $::env(OUT)
puts "plant_channel: wrote $::env(OUT)"
