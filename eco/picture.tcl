# Layout picture of the counter ECO

# Read the patched database
puts "picture: reading $::env(ODB)"
read_db $::env(ODB)

# Show the cells as outlines, without wiring or the supply grid
# The ECO's cells are highlighted in the first group and its new nets, with
# their wires, in the second, so that they stand out over the rest.
set view {
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  puts "picture: [select -type Inst -name eco_* -highlight 0] ECO cells highlighted"
  puts "picture: [select -type Net -name eco_net* -highlight 1] ECO nets highlighted"
  gui::fit
}

# Save it off screen
puts "picture: writing $::env(PNG)"
gui::show "$view; save_image -width 1800 $::env(PNG)" false
