source [file join [file dirname [info script]] port_procs.tcl]

# SOUTH EDGE
foreach group [south_groups] {
    lassign $group ports west east
    set_io_pin_constraint -group -order -region bottom:$west-$east -pin_names $ports
}

# WEST EDGE
set_io_pin_constraint -group -order -region left:* -pin_names [ordered_ports $::env(PINS_WEST)]
