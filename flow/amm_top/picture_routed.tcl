# amm_top routed picture

read_db $::env(PICTURE_ODB)

# Show the signal wiring over the cells, without fill, tracks, supplies or heat maps
gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
  -width 1000 $::env(PICTURE_PNG)
exit
