# Runs a command with a larger hold requirement at every SRAM input pin.
#
# The SRAMs' clock pins get the SDC's hold uncertainty plus extra (ns) for the
# command's length, and lose it again after. A pin's clock uncertainty replaces the
# clock's own in OpenSTA, for setup as well as hold, so both of the SDC's values are
# read from the constraints file, which must set each once for all clocks, and the
# pins get the setup value too. With the hold value alone the pins had no setup
# uncertainty, and in route-22 hold repair, whose setup guard then saw 0.26 ns too
# much, put two delay cells on the parent SRAM's A_ADDR[0] and left +0.002 ns.
proc sdc_uncertainty {kind} {
    # The flow SDC sources the functional one, which defines the clocks
    set files [list $::env(CMD_SDC_FILE)]
    set values {}
    while {[llength $files]} {
        set files [lassign $files path]
        set channel [open $path]
        set text [read $channel]
        close $channel
        foreach {line sourced} [regexp -all -inline {(?n)^\s*source\s+(\S+)} $text] { lappend files $sourced }
        set pattern [format {(?n)^\s*set_clock_uncertainty\s+-%s\s+([0-9.]+)\s+\[all_clocks\]\s*$} $kind]
        foreach {line value} [regexp -all -inline $pattern $text] {
            lappend values $value
        }
    }
    if {[llength $values] != 1} {
        error "sram_hold: $::env(CMD_SDC_FILE) and the files it sources set the $kind uncertainty\
            of all clocks [llength $values] times, once expected"
    }
    return [lindex $values 0]
}

proc with_sram_hold_margin {extra args} {
    set macros [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
    set pins [get_pins -of_objects $macros -filter "name == A_CLK"]
    if {[llength $pins] == 0 || [llength $pins] != [llength $macros]} {
        error "sram_hold: [llength $pins] clock pins found on [llength $macros] SRAMs"
    }
    set base [sdc_uncertainty hold]
    set uncertainty [expr {$base + $extra}]
    set_clock_uncertainty -setup [sdc_uncertainty setup] $pins
    set_clock_uncertainty -hold $uncertainty $pins
    puts [format "sram_hold: hold uncertainty %.3f ns on %d SRAM clock pins, %.3f ns elsewhere" \
        $uncertainty [llength $pins] $base]
    catch {uplevel 1 $args} message options
    unset_clock_uncertainty -setup -hold $pins
    return -options $options $message
}
