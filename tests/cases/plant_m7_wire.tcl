# Signal wire on a reserved M7 track

# Read the routed top
puts "plant_m7_wire: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set m7 [[$db getTech] findLayer M7]

# Find the tenth track of the second reserved band
set tracks [[$block findTrackGrid $m7] getGridX]
set x [lindex $tracks [expr {96 + 10}]]
set die [$block getDieArea]

# Route a new net along it across the middle of the die
set net [odb::dbNet_create $block planted_m7_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$die yMin] + [$die dy] / 3}]
$encoder addPoint $x [expr {[$die yMin] + 2 * [$die dy] / 3}]
$encoder end
puts "plant_m7_wire: wire on M7 at x = [expr {double($x) / [$db getDbuPerMicron]}] um"

# Write the damaged copy
odb::write_db $db $::env(OUT)
puts "plant_m7_wire: wrote $::env(OUT)"
