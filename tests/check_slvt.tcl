# SLVT share check

# Read each level's database
if {![info exists ::env(ODB)] || [llength $::env(ODB)] == 0} {
  puts "check_slvt: FAIL, no database given (set ODB to one database for each level)"
  exit 1
}

# Count the logic cells of one level by threshold flavour
# Taps, fill and decap cells carry no logic and are left out.
proc count_flavours {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return [list [$block getName] $counts]
}

# Check each level
set failures 0
foreach file $::env(ODB) {
  if {![file exists $file]} {
    puts "check_slvt: FAIL, $file does not exist"
    exit 1
  }
  lassign [count_flavours $file] level counts
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    puts "check_slvt: FAIL, $level in $file has no standard cells"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "check_slvt: %s %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  if {$share > 28.0} {
    puts [format "check_slvt: FAIL, %s has %.1f%% SLVT cells, over 28%%" $level $share]
    incr failures
  }
}

# Report
if {$failures} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"
