# Layout picture of the partition's clock gates

# Read the routed partition
puts "picture: reading $::env(ODB)"
read_db $::env(ODB)

# Show the cells as outlines, with the clock gates marked
# The macros' own gates are highlighted in the first group, the other gates
# in the second, and the gated clock nets of the macros in the third.
set view {
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  puts "picture: [select -type Inst -name *u_clock_gate/u_icg -highlight 0] macro clock gates highlighted"
  puts "picture: [select -type Inst -name *gate*/u_icg -highlight 1] clock gates in all highlighted"
  puts "picture: [select -type Net -name *macro_clk* -highlight 2] gated macro clock nets highlighted"
  gui::fit
}

# Save it off screen
puts "picture: writing $::env(PNG)"
gui::show "$view; save_image -width 1800 $::env(PNG)" false
