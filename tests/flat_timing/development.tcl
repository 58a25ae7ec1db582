# Development netlist and parasitics

# Read the placed database
foreach name {ODB NETLIST SPEF LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "development: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "development: FAIL, $::env(ODB) does not exist"
  exit 1
}
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
puts "development: reading $::env(ODB)"
read_db $::env(ODB)

# Write the netlist without cells that only have a layout
# The routed level's final netlist leaves out taps and fill in the same way.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "development: wrote $::env(NETLIST)"

# Estimate wire parasitics from placement
# Both levels built their trees from M5 estimates, so the clock nets are
# estimated on M5 here too.  The result is an estimate from placement, never
# a substitute for the extracted parasitics of the routed level.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "development: wrote placement estimate $::env(SPEF)"
