# Top timing model for one corner

foreach name {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBS HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBS)] {
  if {![file readable $file]} {
    puts "handoff: FAIL, $file does not exist"
    exit 1
  }
}

# Load one corner only
# With a second corner loaded, every view would get the slow clock to output.
suppress_message STA 1212
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
puts "handoff: $corner, reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
puts "handoff: $corner, reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with port delays from the clock ports
# Port delays taken from a register's clock pin moved the model's clock to
# output by up to 28 ps from flat timing, so the delays here refer to the
# clock ports and the tree is propagated after them.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
# The model must not carry the clocks' source latency, which the chip adds itself.
set_clock_latency -source 0 [all_clocks]
puts "handoff: $corner, writing $::env(HANDOFF_LIB)"
write_timing_model -scene $corner $::env(HANDOFF_LIB)
puts "handoff: $corner timing model done"
