# Cells swapped to SLVT

# Read the level
puts "plant_slvt: reading $::env(ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

# Swap LVT and RVT logic cells that have an SLVT twin, until a third of the
# logic cells are swapped.  Taps, fill and decap cells are left alone, as the
# SLVT check leaves them out: a top read back from its DEF lists its fill
# cells first, and a first version of this script swapped only those.
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    lappend insts $inst
  }
}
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
