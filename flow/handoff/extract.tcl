# Netlist and parasitics of one level

foreach name {HANDOFF_ODB HANDOFF_LIBS HANDOFF_RCX_RULES HANDOFF_NETLIST HANDOFF_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_RCX_RULES) $::env(HANDOFF_LIBS)] {
  if {![file readable $file]} {
    puts "handoff: FAIL, $file does not exist"
    exit 1
  }
}

# Read the routed database
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# Write the netlist without cells that only have a layout
# Taps, fill and decaps have no Liberty cell, as in the flow's own final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: $design netlist in $::env(HANDOFF_NETLIST), [llength $physical] physical-only masters left out"

# Extract the routed wiring
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $design parasitics in $::env(HANDOFF_SPEF)"
