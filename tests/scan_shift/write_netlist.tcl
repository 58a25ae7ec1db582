# Netlist and scan flip-flop places of a database

read_db $::env(SCAN_ODB)

# Write the netlist
if {[info exists ::env(SCAN_NETLIST)]} {
  write_verilog $::env(SCAN_NETLIST)
  puts "write_netlist: $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
}

# Write the centre and clock net of every scan flip-flop, in database order
# The stitch breaks ties in this order, so the check reads it from here.
if {[info exists ::env(SCAN_PLACES)]} {
  set block [ord::get_db_block]
  set band 0
  if {[llength [$block getRows]]} {
    set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  }
  set places [open $::env(SCAN_PLACES) w]
  puts $places "units [$block getDbUnitsPerMicron] band $band"
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Tell a clock gate's branch from the free clock
    set net [[$inst findITerm CLK] getNet]
    set clock NULL
    set gated 0
    if {$net ne "NULL"} {
      set clock [$net getName]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    puts $places "$x $y [$inst getPlacementStatus] $gated $clock [$inst getName]"
    incr count
  }
  close $places
  puts "write_netlist: $count scan flip-flop places in $::env(SCAN_PLACES) from $::env(SCAN_ODB)"
}
