# Usage: CHECK_DB=routed.odb REPORT_DIR=folder, inside the flow's environment
read_db $::env(CHECK_DB)
set name [file rootname [file tail $::env(CHECK_DB)]]
set folder $::env(REPORT_DIR)

# PICTURES
if {![ord::openroad_gui_compiled] || ![gui::enabled]} {
    puts "FAIL no GUI to draw with"
    exit 1
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
# The TopMetal1 straps would hide the signal routing beneath
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 800 $folder/$name.layout.png
save_image -area $area -width 600 $folder/$name.layout_small.png
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 800 $folder/$name.rudy.png
exit
