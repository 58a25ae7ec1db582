# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap every flip-flop for its scan twin
# The kit's scan flip-flops have only an inverted output, like the DFFHQN
# cells that synthesis maps to, so the swap keeps every connection.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan flip-flop for $name."
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# Check what is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::warn FLW 922 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    incr plain
  }
}
puts "Scan: $swapped flip-flops swapped, $plain left without scan"

# Size the macro clock gates
# An ICGx1 drives a macro's 25 fF clock pin with 134 ps of delay and a
# 314 ps slew at SS (run 24's first tree), so each gate that feeds a macro
# becomes an ICGx4 (49 ps, 84 ps).  The platform keeps every ICG out of
# repair, so the swap is made here.  The top's partitions have no such pin
# and are passed over.
set sized 0
set strong [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^ICGx1_} [[$gate getMaster] getName]]} {
      $gate swapMaster $strong
      incr sized
    }
  }
}
puts "Clock gates: $sized macro gates sized to [$strong getName]"
