# Hold repair may only insert the platform's hold cells. The delay cells are
# released for the repair, and every other buffer is held back.
proc with_hold_cells_only {args} {
    set hold_cells [get_lib_cells $::env(HOLD_BUF_CELLS)]
    set held_back {}
    foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
        if {[get_name $cell] ni $::env(HOLD_BUF_CELLS)} { lappend held_back $cell }
    }
    unset_dont_use $hold_cells
    set_dont_use $held_back
    uplevel 1 $args
    unset_dont_use $held_back
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}
