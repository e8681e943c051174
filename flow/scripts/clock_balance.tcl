# CLOCK ARRIVAL TARGETS
# The tree builder hangs the clock gates and the SRAMs on a tree of their own and
# balances it against the registers without the branch below each gate, so gated
# branches landed up to 0.33 ns late and SRAM clock pins hung on long nets.
# After the tree:
# * a late gate moves up its chain of tree buffers until its branch's mean
#   arrival meets the free tree's
# * an SRAM is clocked ahead of the registers by half the difference between its
#   input and read slacks, at most 1.0 ns, through a buffer of its own placed
#   beside the free-tree net whose arrival meets that target
# Buffers left without a load are removed. The delay of each SRAM buffer and its
# wire is fitted to what each pass measures, and three passes move the buffers
# that are still off by more than 20 ps.
set max_advance 1.0
set ::max_fanout 7
set ::max_added 2
set ::tap_delay {0.15 0.25}
set ::tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::tap_count 0

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_gate {inst} { string match sg13g2_*lgcp* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# Clock gate nearest above a net, or free
proc branch_of {net} {
    set name [$net getName]
    if {[info exists ::branch_cache($name)]} { return $::branch_cache($name) }
    set branch free
    set driver [driver_of $net]
    if {$driver ne "" && [is_gate $driver]} {
        set branch [$driver getName]
    } elseif {$driver ne "" && [is_buffer $driver]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} { set branch [branch_of $input] }
    }
    set ::branch_cache($name) $branch
    return $branch
}

proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Whether a net of the tree reaches a register, rather than only gates and SRAMs
proc reaches_register {net} {
    if {$net eq "NULL"} { return 0 }
    set name [$net getName]
    if {[info exists ::reach_cache($name)]} { return $::reach_cache($name) }
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set reach [reaches_register [[$inst findITerm X] getNet]]
        } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
            set reach 1
        }
        if {$reach} { break }
    }
    set ::reach_cache($name) $reach
    return $reach
}

# Buffers left without a load are removed up the tree
proc remove_dangling {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        if {[llength [$net getBTerms]]} { return }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} { return }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::removed_buffers
        set net $input
    }
}

# FREE TREE
# Taps are the inputs of clk's buffers on the free tree, on nets with room for one
# more load under the fanout limit of 8
set clk_port [$block findBTerm clk]
set free_sinks {}
set ::taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    if {[branch_of $net] ne "free" || ![reaches_register $net]} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_name [get_property $pin clocks]] ne "clk"} { continue }
        set master [[$iterm getInst] getMaster]
        if {[is_buffer [$iterm getInst]] && [llength $loads] <= $::max_fanout} {
            lappend ::taps [list $net [arrival $iterm] {*}[location $iterm]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]] && ![$master isBlock]} {
            lappend free_sinks [arrival $iterm]
        }
    }
}
if {![llength $free_sinks] || ![llength $::taps]} {
    error "clock balance: no free clk sinks or no taps"
}
set free_mean [expr {[tcl::mathop::+ {*}$free_sinks] / [llength $free_sinks]}]
puts [format "clock balance: %d free sinks, mean arrival %.3f ns; %d taps" \
    [llength $free_sinks] $free_mean [llength $::taps]]

# Tap whose arrival, with the new buffer and its wire to the pin, comes closest
# to the pin's target, on a net with room for another load
proc best_tap {target x y} {
    lassign $::tap_delay fixed per_mm
    set best ""
    set best_cost 1e9
    foreach tap $::taps {
        lassign $tap net arrival tap_x tap_y
        set name [$net getName]
        if {[info exists ::tap_loads($name)] && $::tap_loads($name) > $::max_fanout} { continue }
        if {[info exists ::tap_added($name)] && $::tap_added($name) >= $::max_added} { continue }
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set cost [expr {abs($arrival + $fixed + $per_mm * $distance - $target) + 0.3 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# Loads on a tap net, counted once and then kept up to date
proc add_load {net delta} {
    set name [$net getName]
    if {![info exists ::tap_added($name)]} { set ::tap_added($name) 0 }
    incr ::tap_added($name) $delta
    if {[info exists ::tap_loads($name)]} {
        incr ::tap_loads($name) $delta
        return
    }
    set ::tap_loads($name) 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { incr ::tap_loads($name) }
    }
}

# The buffer goes beside the tap, so that the tree above sees one short load
# whatever the distance to the pin
proc place_buffer {buffer tap} {
    lassign $tap net arrival x y
    set input [$buffer findITerm A]
    set old [$input getNet]
    if {$old ne "NULL"} {
        $input disconnect
        add_load $old -1
    }
    $input connect $net
    add_load $net 1
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
}

proc hang_on {iterm tap} {
    set old [$iterm getNet]
    set name clock_tap_[incr ::tap_count]
    set buffer [odb::dbInst_create [ord::get_db_block] $::tap_master $name]
    # The net must not share the buffer's name: SPEF readers then take the net's
    # nodes (clock_tap_5:8) for pins of the buffer and drop their parasitics
    set output [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    place_buffer $buffer $tap
    remove_dangling $old
    return $buffer
}

proc path_slack {paths} {
    if {![llength $paths]} { return 1e3 }
    return [get_property [lindex $paths 0] slack]
}

# Mean arrival of the registers below a gate, or a macro's own arrival
proc sink_mean {inst} {
    if {[[$inst getMaster] isBlock]} { return [arrival [$inst findITerm A_CLK]] }
    set arrivals {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend arrivals [arrival $iterm]
            }
        }
    }
    if {![llength $arrivals]} { return "" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_pin {inst} {
    $inst findITerm [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
}

# GATES
# A late gate moves up its own chain of tree buffers, onto the net whose arrival
# is earlier by the branch's offset. The buffers below it then drive nothing.
set ::removed_buffers 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} { continue }
    if {[get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "clk"} { continue }
    set mean [sink_mean $inst]
    if {$mean eq ""} { continue }
    set pin [$inst findITerm CLK]
    set offset [expr {$mean - $free_mean}]
    set target [expr {[arrival $pin] - $offset}]
    set best [$pin getNet]
    set best_error [expr {abs($offset)}]
    set net $best
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} { break }
        set input [$driver findITerm A]
        set net [$input getNet]
        set error [expr {abs([arrival $input] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne [$pin getNet]} {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $best
        remove_dangling $old
    }
    puts [format "  %-55s branch %+.3f ns, clock input on %s" [$inst getName] $offset [$best getName]]
}

# SRAM TARGETS
# Each SRAM's advance comes from its slacks before any of them moves
set targets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![string match */A_CLK [get_full_name $pin]]} { lappend inputs $pin }
    }
    set read_slack [path_slack [find_timing_paths -from [get_cells $name] -path_delay max]]
    set input_slack [path_slack [find_timing_paths -to $inputs -path_delay max]]
    set advance [expr {min($max_advance, max(0.0, ($input_slack - $read_slack) / 2.0))}]
    lappend targets [list $inst [expr {-$advance}]]
    puts [format "  %-55s read slack %6.3f, input slack %6.3f, ahead by %.3f ns" \
        $name $read_slack $input_slack $advance]
}

# SRAM BUFFERS
set buffers {}
foreach item $targets {
    lassign $item inst wanted
    set pin [clock_pin $inst]
    set target [expr {[arrival $pin] - ([sink_mean $inst] - $free_mean - $wanted)}]
    lassign [location $pin] x y
    lappend buffers [hang_on $pin [best_tap $target $x $y]]
}
puts "clock balance: [llength $buffers] SRAM clock pins moved, $::removed_buffers buffers without a load removed"

# CORRECTIONS
foreach pass {1 2 3} {
    estimate_parasitics -placement

    # Fit of buffer and wire delay against the distance from tap to pin
    set n 0
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    foreach buffer $buffers item $targets {
        set pin [clock_pin [lindex $item 0]]
        lassign [location [$buffer findITerm A]] bx by
        lassign [location $pin] px py
        set distance [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}]
        set delay [expr {[arrival $pin] - [arrival [$buffer findITerm A]]}]
        incr n
        set sx [expr {$sx + $distance}]
        set sy [expr {$sy + $delay}]
        set sxx [expr {$sxx + $distance * $distance}]
        set sxy [expr {$sxy + $distance * $delay}]
    }
    set per_mm [expr {($n * $sxy - $sx * $sy) / max(1e-9, $n * $sxx - $sx * $sx)}]
    set ::tap_delay [list [expr {($sy - $per_mm * $sx) / $n}] $per_mm]

    set moves 0
    set worst 0.0
    foreach buffer $buffers item $targets {
        lassign $item inst wanted
        set pin [clock_pin $inst]
        set shift [expr {[sink_mean $inst] - $free_mean - $wanted}]
        set worst [expr {max($worst, abs($shift))}]
        if {abs($shift) < 0.02} { continue }
        lassign [location $pin] x y
        place_buffer $buffer [best_tap [expr {[arrival $pin] - $shift}] $x $y]
        incr moves
    }
    puts [format "clock balance pass %d: buffer and wire %.3f ns + %.3f ns/mm, worst offset %.3f ns, %d buffers moved" \
        $pass {*}$::tap_delay $worst $moves]
}

global_connect
estimate_parasitics -placement
foreach buffer $buffers item $targets {
    lassign $item inst wanted
    puts [format "  %-55s %+.3f ns from the free tree (%+.3f wanted), %s on %s" [$inst getName] \
        [expr {[sink_mean $inst] - $free_mean}] $wanted [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
}
