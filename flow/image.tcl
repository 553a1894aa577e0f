# Rottnest-RSC placement picture

source flow/common.tcl

read_db [stage_path 4_place.odb]

# Show cells, macros, pins and blockages, leave out the supply mesh
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pin Markers" visible true
file mkdir [stage_path reports]
save_image -width 1600 [stage_path reports/4_place.png]
exit
