set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set pin_channel 100.0
set channel $::env(MACRO_CHANNEL)

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {pattern} {
    set master [[find_macro $pattern] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corner in um, snapped down to the site and row grid of the core
proc place {pattern x y} {
    global core_x0 core_y0 site_width row_height dbu
    set inst [find_macro $pattern]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    set orientation [dict get $::env(MACRO_ORIENTATIONS) $pattern]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "  %-12s %-3s at %8.2f %8.2f" [string trim $pattern *] $orientation $x $y]
    return [list $x $y]
}

lassign [macro_size *u_acc_row*] wide_width height
lassign [macro_size *u_thr_row*] narrow_width
lassign [macro_size *u_parent*] parent_width
puts "Macro placement"

# SOUTH TIER
# Pins face north. A pin channel is left west of each macro for the port groups below.
lassign [place *u_thr_row* [expr {$core_x0 + $pin_channel}] $core_y0] x
lassign [place *u_map_hi* [expr {$x + $narrow_width + $pin_channel}] $core_y0] x
place *u_map_lo* [expr {$x + $narrow_width + $pin_channel}] $core_y0

# NORTH TIER
# Flush with the north edge, pins facing south
set north_y [expr {$core_y1 - $height}]
place *u_acc_row* $core_x0 $north_y
place *u_feature1* [expr {$core_x1 - $wide_width}] $north_y
place *u_feature0* [expr {($core_x0 + $core_x1) / 2 - $wide_width / 2}] $north_y

# EAST COLUMN
# feature2 faces feature1 across the feature datapath, the run lists face each other
# across the walker, and parent faces the label logic below it
set datapath_channel 120.0
set label_channel 120.0
# The two run lists' read data and the label fields leave this channel westward,
# and at 100 um its west mouth overflowed at global route (route-8, route-10)
set walker_channel 160.0
lassign [place *u_parent* [expr {$core_x1 - $parent_width}] [expr {$north_y - $datapath_channel - $height}]] x y
place *u_feature2* [expr {$x - $channel - $wide_width}] $y
lassign [place *u_run_list1* [expr {$core_x1 - $wide_width}] [expr {$y - $label_channel - $height}]] x y
place *u_run_list0* [expr {$core_x1 - $wide_width}] [expr {$y - $walker_channel - $height}]
