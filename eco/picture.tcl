# Layout picture of the counter ECO

# Read the patched database
puts "picture: reading $::env(ODB)"
read_db $::env(ODB)

# Show cells and signal wiring dimmed, without the supply grid
# The ECO's cells are highlighted in the first group and its new nets in the
# second, so that they stand out over the rest of the layout.
set view {
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  select -type Inst -name {eco_.*} -highlight 0
  select -type Net -name {eco_net.*} -highlight 1
  gui::fit
}

# Save it off screen
puts "picture: writing $::env(PNG)"
gui::show "$view; save_image -width 1800 $::env(PNG)" false
