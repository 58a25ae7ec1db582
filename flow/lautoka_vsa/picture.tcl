# Layout picture

# Read the database
puts "picture: reading $::env(ODB)"
read_db $::env(ODB)

# Show cells and partitions without the supply grid and wiring
set view {
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Layers/M7} visible false
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Detailed view} visible true
  gui::fit
}

# Show the signal wiring and M7 on a routed database
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  append view {
    gui::set_display_controls {Layers/M7} visible true
    gui::set_display_controls {Shape Types/Routing/*} visible true
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
  }
}

# Save it off screen
puts "picture: writing $::env(PNG)"
gui::show "$view; save_image -width 1800 $::env(PNG)" false
