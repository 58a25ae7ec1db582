# Die, channel and partition utilization check

set failures 0
proc fail {message} {
  puts "check_die: FAIL, $message"
  incr ::failures
}

# Read the placed top
foreach name {ODB SLICE_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_die: FAIL, no database in $name"
    exit 1
  }
}
puts "check_die: reading $::env(ODB)"
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(ODB)
set block [[$top_db getChip] getBlock]
set dbu [$top_db getDbuPerMicron]

# Check the die aspect
# The slot beside the receiver takes a die about twice as wide as tall, within 5%.
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check_die: die %.3f x %.3f um, aspect %.3f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
if {$aspect < 1.9 || $aspect > 2.1} {
  fail [format "die aspect %.3f is not about 2:1" $aspect]
}

# Find the placed partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  fail "[llength $partitions] placed partitions, not eight"
}

# Check the channels between neighbouring partitions
# Two partitions are neighbours when they overlap along one axis and nothing lies between them.
set channels 0
foreach first $partitions {
  set a [$first getBBox]
  foreach second $partitions {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      set axis x
    } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      set axis y
    } else {
      continue
    }
    set between 0
    foreach other $partitions {
      set c [$other getBBox]
      if {$other in [list $first $second]} {
        continue
      }
      if {$axis eq "x" && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMax] > [$a yMin] && [$c yMin] < [$a yMax]} {
        set between 1
      }
      if {$axis eq "y" && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMax] > [$a xMin] && [$c xMin] < [$a xMax]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr channels
    set width [expr {double($gap) / $dbu}]
    puts [format "check_die: channel %s to %s %.3f um" [$first getName] [$second getName] $width]
    if {$width > 12.0} {
      fail [format "channel between %s and %s is %.3f um, over 12 um" [$first getName] [$second getName] $width]
    }
  }
}
if {$channels != 10} {
  fail "$channels channels between partitions, not the ten of two rows of four"
}

# Read the partition's own placed database
set master_width [[[lindex $partitions 0] getMaster] getWidth]
set master_height [[[lindex $partitions 0] getMaster] getHeight]
puts "check_die: reading $::env(SLICE_ODB)"
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_ODB)
set slice [[$slice_db getChip] getBlock]

# Check that the top placed the partition's current outline
set slice_die [$slice getDieArea]
if {[$slice_die dx] != $master_width || [$slice_die dy] != $master_height} {
  fail "the top's partition view is [expr {double($master_width) / $dbu}] x [expr {double($master_height) / $dbu}] um, the partition's die [expr {double([$slice_die dx]) / $dbu}] x [expr {double([$slice_die dy]) / $dbu}] um"
}

# Check the partition utilization
# Cells, taps and macros count over the core; fill and decap cells do not.
set used 0
foreach inst [$slice getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set core [$slice getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
foreach inst $partitions {
  puts [format "check_die: %s utilization %.1f%%" [$inst getName] $utilization]
}
# The band around 52% is derived in the specification, "Partition outline".
set target 52.0
set tolerance 1.5
if {$utilization > $target + $tolerance} {
  fail [format "partition utilization %.1f%% is over %.1f%%, 52%% plus its tolerance" $utilization [expr {$target + $tolerance}]]
}
if {$utilization < $target - $tolerance} {
  fail [format "partition utilization %.1f%% is under %.1f%%, 52%% less its tolerance" $utilization [expr {$target - $tolerance}]]
}

# Report
if {$failures} {
  puts "check_die: FAIL, $failures faults"
  exit 1
}
puts "check_die: PASS"
