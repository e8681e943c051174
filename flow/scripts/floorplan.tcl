set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# SYNTHESIZED AREA
# ABC's buffers are removed right after this hook, so they are left out of the cell area
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set growth $::env(CORE_GROWTH)
set target $::env(CORE_TARGET_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set placed_area [expr {$cell_area * $growth}]
set core_area [expr {($placed_area + $macro_area) / $target}]

puts "Outline derivation"
puts [format "  synthesized standard cells  %12.0f um2  (ABC buffers of %.0f um2 left out)" $cell_area $buffer_area]
puts [format "  after scan, tree and repair %12.0f um2  (x %.2f)" $placed_area $growth]
puts [format "  SRAM macros                 %12.0f um2" $macro_area]
puts [format "  core at %.0f%% utilization    %12.0f um2" [expr {$target * 100}] $core_area]

# CORE SIZE
if {[string trim $::env(CORE_SIZE)] ne ""} {
    lassign $::env(CORE_SIZE) width height
    puts [format "  core fixed by CORE_SIZE     %8.2f x %.2f um" $width $height]
} else {
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$height * $aspect}]
    puts [format "  core at %.1f:1               %8.2f x %.2f um" $aspect $width $height]
}

# Width on the site grid and height on whole rows, both rounded up
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
# The core's corner must sit on the site and row grid counted from the die's origin
set margin_x [expr {ceil($::env(CORE_TO_DIE) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_TO_DIE) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "  core on the placement grid  %8.2f x %.2f um, %.3f mm2, utilization %.1f%%" \
    $width $height [expr {$width * $height / 1e6}] \
    [expr {100 * ($placed_area + $macro_area) / ($width * $height)}]]
puts [format "  die                         %8.2f x %.2f um" $die_width $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
