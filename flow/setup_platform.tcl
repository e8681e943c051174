#!/usr/bin/env tclsh
# Usage: tclsh flow/setup_platform.tcl [OUTPUT_DIR]

set stock $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set target [file normalize [expr {$argc ? [lindex $argv 0] : "build/platform/ihp-sg13g2"}]]
set stamp $target/.inputs.sha256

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

set inputs [list [file normalize [info script]] $stock/config.mk]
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

# Decap cells are inserted ahead of detailed routing, never as filler.
edit {^export FILL_CELLS \?= .*$} {export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2}

# Signals stay on Metal1 to Metal5. A design cannot raise the top layer.
edit {^export MAX_ROUTING_LAYER +\?= .*$} {export MAX_ROUTING_LAYER = Metal5}

append config {
#---------------------------------------------------------
# Block restrictions
#---------------------------------------------------------

# Tri-state drivers have no use in a flat block and break the sizer's buffer model
export DONT_USE_CELLS += sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
export DONT_USE_CELLS += sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
# The RTL has no latches. The scan lockup latch is instantiated by the stitch script.
export DONT_USE_CELLS += sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
# Set-and-reset scan flop, which nothing in the block maps to
export DONT_USE_CELLS += sg13g2_sdfbbp_1
# Delay cells are kept for hold repair alone (HOLD_BUF_CELLS below)
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Clock tree cells. The tree builder took sg13g2_buf_16 for every stage when it
# was allowed, and the small buffers leave little drive for the 150 ps slew limit.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# Hold repair cells, from the shortest delay to the longest
# sg13g2_buf_1: small steps, where only a few tens of ps are missing
# sg13g2_dlygate4sd1_1: the shortest delay gate
# sg13g2_dlygate4sd2_1: the middle delay gate, same area as sd1
# sg13g2_dlygate4sd3_1: the longest delay gate, for shift paths between neighbouring flops
export HOLD_BUF_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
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
