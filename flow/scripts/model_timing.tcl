# Run with MODEL_DB, MODEL_SPEF, MODEL_LIBS, MODEL_SDC, MODEL_LOADS (pF) and MODEL_OUT,
# which is written as a table of port, clock, check, edge, load and ns
source [file join [file dirname [info script]] check_inputs.tcl]

set libs [setting MODEL_LIBS]
if {![llength $libs]} { fail "input: no Liberty files for the corner" }
foreach lib $libs { read_liberty [need_file $lib Liberty] }
read_db [need_file [setting MODEL_DB] database]
read_spef [need_file [setting MODEL_SPEF] SPEF]

# CONSTRAINTS
# The mode is read as its model was written, without the driver. Its port budgets and
# latency-free bounds are left out, because the model carries neither: each input is
# then timed from 0 at each clock in turn, as write_timing_model does. The budgets
# also refer to register clock pins, and OpenSTA cannot replace such a delay later.
set sdc [need_file [setting MODEL_SDC] SDC]
foreach command {set_input_delay set_output_delay set_max_delay} {
    rename $command ::model_timing_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $sdc
foreach command {set_input_delay set_output_delay set_max_delay} {
    rename $command {}
    rename ::model_timing_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The model's arcs hold no uncertainty, which the chip top adds for itself
set_clock_uncertainty 0 [all_clocks]

set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
set clocks [lsort $clocks]
# Inputs held by case analysis have no arc
set inputs {}
set constant {}
foreach port [all_inputs] {
    if {[get_name $port] in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
        lappend constant [get_name $port]
    } else {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# Only paths launched and captured by one clock make an arc of the model
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch ne $capture} { set_false_path -from [get_clocks $launch] -to [get_clocks $capture] }
    }
}

# PORT TIMING, ONE CLOCK AT A TIME
# Setup is the period less the setup slack, hold the negated hold slack, and clock
# to output the period less the slack against an output delay of 0, at each load.
# The mode's derates stay in, as sign-off times the block with them.
set loads [setting MODEL_LOADS]
foreach load $loads {
    if {![string is double -strict $load] || $load < 0} { fail "input: load '$load' is not a capacitance" }
}
proc finite {slack} { expr {[string is double -strict $slack] && abs($slack) < 1e6} }

set handle [open [setting MODEL_OUT] w]
puts $handle "port\tclock\tcheck\tedge\tload\tns"
set rows 0
proc row {port clock check edge load value} {
    puts $::handle "[get_name $port]\t$clock\t$check\t$edge\t$load\t[format %.5f $value]"
    incr ::rows
}
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    foreach port $inputs {
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {[finite $slack]} { row $port $clock setup $edge - [expr {$period - $slack}] }
            set slack [get_property $port slack_min_$edge]
            if {[finite $slack]} { row $port $clock hold $edge - [expr {-$slack}] }
        }
    }
    foreach load $loads {
        set_load $load $outputs
        foreach port $outputs {
            set pin [sta::get_port_pin $port]
            foreach edge {rise fall} {
                set slack [get_property $port slack_max_$edge]
                if {![finite $slack]} continue
                row $port $clock output $edge $load [expr {$period - $slack}]
                row $port $clock transition $edge $load [get_property $pin slew_max_$edge]
            }
        }
    }
    unset_input_delay $inputs
    unset_output_delay $outputs

    # Shortest and longest arrival at the clock pins of the clock's registers, early
    # and late. Both clocks have the default waveform, with the fall at half the period.
    set clock_port [get_property [get_clocks $clock] sources]
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} { fail "input: no register on $clock" }
    foreach edge {rise fall} offset [list 0 [expr {$period / 2}]] {
        set shortest 1e9
        set longest -1e9
        foreach pin $sinks {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {[finite $early]} { set shortest [expr {min($shortest, $early - $offset)}] }
            if {[finite $late]} { set longest [expr {max($longest, $late - $offset)}] }
        }
        row $clock_port $clock tree_min $edge - $shortest
        row $clock_port $clock tree_max $edge - $longest
    }
}
close $handle
puts "INFO [llength $inputs] inputs and [llength $outputs] outputs on [join $clocks { and }], $rows figures,\
    outputs at [join $loads {, }] pF, constant [join $constant {, }]"
