# Usage: CHECK_DB=placed.odb CHECK_SDC=mode.sdc, inside the flow's environment.
# Fails on a constraint that matches nothing, an unconstrained endpoint or port,
# and an input without input delay that no set_max_delay bounds.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# READ
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set captured [utl::teeStringEnd]
if {$read_failed} {
    lappend failures "read_sdc stopped: $message"
}
foreach line [split $captured \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "read_sdc: $line" }
}

# CHECK_SETUP
# An input without an input delay passes when a set_max_delay bounds every path
# from it, or when it reaches no timed endpoint at all (held by case analysis)
utl::teeStringBegin
check_setup -verbose
set captured [utl::teeStringEnd]
set section ""
foreach line [split $captured \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "input port* missing set_input_delay" $section]} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained -group_path_count 100]
        set bounded 1
        foreach path $paths {
            if {![$path is_path_delay]} { set bounded 0 }
        }
        if {$bounded} {
            puts "asynchronous input $name: [llength $paths] paths, bounded by set_max_delay"
            continue
        }
    }
    lappend failures "check_setup, $section: $name"
}

# ENDPOINTS
# check_setup leaves out an output port without an output delay. Every register
# data pin and output that a signal reaches must end a constrained path.
set endpoints [concat [all_outputs] [all_registers -data_pins]]
set constrained {}
foreach path [find_timing_paths -path_delay min_max -to $endpoints -group_path_count 1000000 -endpoint_path_count 1] {
    dict set constrained [get_full_name [$path pin]] 1
}
set unconstrained {}
foreach pin $endpoints {
    if {[dict exists $constrained [get_full_name $pin]]} continue
    if {[llength [find_timing_paths -unconstrained -to $pin]]} { lappend unconstrained [get_full_name $pin] }
}
puts "[llength $endpoints] endpoints, [dict size $constrained] constrained, [llength $unconstrained] unconstrained"
foreach pin $unconstrained { lappend failures "unconstrained endpoint $pin" }

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "FAIL constraints $::env(CHECK_SDC): [llength $failures] problems"
    exit 1
}
puts "PASS constraints $::env(CHECK_SDC)"
