# Usage: CHECK_DB=placed.odb REPORT_DIR=folder, inside the flow's environment
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CMD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set name [file rootname [file tail $::env(CHECK_DB)]]
set folder $::env(REPORT_DIR)

# TIMING
estimate_parasitics -placement
report_worst_slack -max > $folder/$name.timing.rpt
report_worst_slack -min >> $folder/$name.timing.rpt
report_tns >> $folder/$name.timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $folder/$name.timing.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $folder/$name.timing.rpt
report_design_area >> $folder/$name.timing.rpt

# CONGESTION
global_route -allow_congestion -congestion_report_file $folder/$name.congestion.rpt -verbose

# PICTURES
if {[ord::openroad_gui_compiled] && [gui::enabled]} {
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -width 2400 $folder/$name.placement.png
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -area $area -width 2400 $folder/$name.rudy.png
}
exit
