#!/usr/bin/env tclsh
# Usage: tclsh flow/setup_platform.tcl [OUTPUT_DIR]
# SETUP_RULES may name other rules files, read in order, in place of flow/platform.rules.

set stock $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set target [file normalize [expr {$argc ? [lindex $argv 0] : "build/platform/ihp-sg13g2"}]]
set stamp $target/.inputs.sha256
set rules_files [expr {[info exists env(SETUP_RULES)] ? $env(SETUP_RULES) : "flow/platform.rules"}]

# SOURCES

# Flow glue kept from the stock platform. Its pad, grid and update scripts are left out
# because the block has no pad ring, brings its own grid and must not fetch files.
set stock_files {
    cells_clkgate.v cells_latch.v fastroute.tcl make_tracks.tcl setRC.tcl tapcell.tcl
    sg13g2.lyt sg13g2.lyp sg13g2.map fill.json rcx_patterns.rules IHP_rcx_patterns.rules
    drc/sg13g2_minimal.lydrc drc/sg13g2_maximal.lydrc
}

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Views from the installed kit, as {source destination}
set views [list \
    [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef lef/sg13g2_tech.lef] \
    [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef lef/sg13g2_stdcell.lef] \
    [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds gds/sg13g2_stdcell.gds] \
    [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl cdl/sg13g2_stdcell.cdl] \
    [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v verilog/sg13g2_stdcell.v]]
foreach corner $corners {
    lappend views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib lib/sg13g2_stdcell_$corner.lib]
}
foreach sram $srams {
    foreach kind {lef gds cdl} {
        lappend views [list $kit/sg13g2_sram/$kind/$sram.$kind $kind/$sram.$kind]
    }
    lappend views [list $kit/sg13g2_sram/verilog/$sram.v verilog/$sram.v]
    foreach corner $sram_corners {
        lappend views [list $kit/sg13g2_sram/lib/${sram}_$corner.lib lib/${sram}_$corner.lib]
    }
}

# UP-TO-DATE CHECK

set inputs [list [file normalize [info script]] $stock/config.mk {*}$rules_files]
foreach name $stock_files { lappend inputs $stock/$name }
foreach view $views { lappend inputs [lindex $view 0] }
foreach path $inputs {
    if {![file isfile $path]} { error "missing input $path" }
}
set digest [lindex [exec sha256sum {*}$inputs | sha256sum] 0]

if {[file exists $stamp]} {
    set handle [open $stamp]
    set previous [string trim [read $handle]]
    close $handle
    if {$previous eq $digest} {
        puts "platform copy $target is up to date"
        exit 0
    }
}

# COPY

set scratch $target.partial
file delete -force $scratch
file mkdir $scratch
foreach name $stock_files {
    file mkdir [file dirname $scratch/$name]
    file copy $stock/$name $scratch/$name
}
foreach view $views {
    lassign $view source name
    file mkdir [file dirname $scratch/$name]
    file copy $source $scratch/$name
}

# CONFIG.MK

set handle [open $stock/config.mk]
set config [read $handle]
close $handle

proc edit {pattern replacement} {
    upvar config config
    if {![regsub -line -- $pattern $config $replacement config]} {
        error "stock config.mk no longer matches: $pattern"
    }
}

# The block has no pad ring, so the pad views and their hook go.
set first [string first "ifneq (\$(FOOTPRINT_TCL),)\n" $config]
set last [string first "\nendif\n" $config [string first "\nendif\n" $config $first]]
if {$first < 0 || $last < 0} { error "stock config.mk no longer has the pad block" }
set config [string replace $config $first [expr {$last + 6}]]

# The stock grid puts a ring and straps on TopMetal2, which the block leaves free.
edit {^export PDN_TCL \?= .*\n} ""

# RESTRICTIONS
set cell_kinds {dont_use DONT_USE_CELLS clock_buffer CTS_BUF_LIST hold_buffer HOLD_BUF_CELLS fill_cell FILL_CELLS}
set layer_kinds {min_routing_layer MIN_ROUTING_LAYER max_routing_layer MAX_ROUTING_LAYER
    pin_layer_vertical IO_PLACER_V pin_layer_horizontal IO_PLACER_H}
foreach {kind variable} [concat $cell_kinds $layer_kinds] { set value($kind) {} }
foreach rules_file $rules_files {
    set handle [open $rules_file]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[catch {llength $line} count] || $count != 3} { error "$rules_file:$number: not kind, name and reason" }
        lassign $line kind name reason
        if {![info exists value($kind)]} { error "$rules_file:$number: unknown kind $kind" }
        if {[dict exists $cell_kinds $kind]} { lappend value($kind) $name } else { set value($kind) $name }
    }
    close $handle
}

# The stock lists are replaced or extended, and every setting is fixed with = so
# that a design cannot loosen it. The stock don't-use list stays in force.
append config "
#---------------------------------------------------------
# Block restrictions, from [join $rules_files {, }]
#---------------------------------------------------------
"
foreach {kind variable} [concat $cell_kinds $layer_kinds] {
    if {$value($kind) eq ""} continue
    if {$kind eq "dont_use"} {
        append config "export $variable += $value($kind)\n"
    } else {
        regsub -line -- "^export $variable +\\??= .*\n" $config "" config
        append config "export $variable = $value($kind)\n"
    }
}

set handle [open $scratch/config.mk w]
puts -nonewline $handle $config
close $handle

# INSTALL

set handle [open $scratch/.inputs.sha256 w]
puts $handle $digest
close $handle
file delete -force $target
file mkdir [file dirname $target]
file rename $scratch $target
puts "platform copy written to $target"
