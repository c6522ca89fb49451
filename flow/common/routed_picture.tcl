foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires on every routing layer and the cells, without the supply
# nets, whose grid would cover the rest.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$v / double($dbu)}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
