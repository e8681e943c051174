# READ CAPTURE REGISTERS
# The macro's clock-to-output leaves about 1.2 ns of the period at the slow corner.
# Each capture register is therefore put in front of its output pin, just outside
# the halo, and held there through both global placements, so that its enable
# logic is placed between the pin and the register and the long wires move to the
# register's output, which has the whole cycle. Even bits take the first row,
# odd bits and the read flag the second. capture_release.tcl lets them go again
# before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
lassign $::env(CAPTURE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set held 0
puts "Read capture registers"

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]

    # Output pin centres by bit
    set pin_x [dict create]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} { continue }
        set box [$iterm getBBox]
        dict set pin_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set outline [$macro getBBox]

    # Two rows in front of the pin edge, on the core's row grid
    if {$pin_y > ([$outline yMin] + [$outline yMax]) / 2} {
        set first [expr {[$core yMin] + int(ceil(double([$outline yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
        set second [expr {$first + $row_height}]
    } else {
        set first [expr {[$core yMin] + int(floor(double([$outline yMin] - $halo - [$core yMin]) / $row_height)) * $row_height - $row_height}]
        set second [expr {$first - $row_height}]
    }
    set centre [expr {([tcl::mathfunc::min {*}[dict values $pin_x]] + [tcl::mathfunc::max {*}[dict values $pin_x]]) / 2}]

    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $wrapper. $name] != 0 || ![[$inst getMaster] isSequential]} { continue }
        set local [string range $name [string length $wrapper.] end]
        if {[regexp {^read_data(?:_held)?\\?\[(\d+)\\?\]} $local -> bit]} {
            set x [dict get $pin_x $bit]
            set y [expr {$bit % 2 ? $second : $first}]
        } elseif {[string match read_issued* $local]} {
            set x $centre
            set y $second
        } else {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {$x - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr count
    }
    if {$count == 0} { error "no read capture registers found for $wrapper" }
    incr held $count
    puts [format "  %-45s %3d registers" $wrapper $count]
}
puts "  $held registers held in front of the SRAM outputs"

source [file join [file dirname [info script]] port_place.tcl]
