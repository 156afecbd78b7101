read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STDCELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins; wires and straps hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Regions" visible false

# the window of a session without a screen has no size yet, so the area is given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(RESOLUTION) \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  $::env(IMAGE)
