# Cells swapped to SLVT

# Read the level
puts "plant_slvt: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# Swap every LVT and RVT cell that has an SLVT twin, until a third of the cells are swapped
set insts [$block getInsts]
set limit [expr {[llength $insts] / 3}]
set swapped 0
foreach inst $insts {
  if {$swapped >= $limit} {
    break
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "plant_slvt: swapped $swapped cells to SLVT"

# Write the damaged copy
odb::write_db $db $::env(OUT)
puts "plant_slvt: wrote $::env(OUT)"
