# The stock detailed placement step reads the platform's RC table after loading the
# design, over the one fitted to this block, so the fitted table is read again here.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SETUP
# Repair aims at the placement stage margin of +0.60 ns, which the clock tree and
# routing use up later. Up to the tree the clocks are ideal, so port budgets count
# from the clock edge. On place-4 the worst paths crossed the label table on
# single-strength gates with a nanosecond of wire each, and sizing two of them
# took the worst slack from -0.76 to +0.19 ns without a margin.
# The platform holds sizing to cells of the same footprint, which leaves most cells
# no stronger twin, and detailed placement below legalizes the larger ones.
# Buffering is left out. The buffers that repair inserts are not timed as they are
# until the cells move: on route-10's placement repair ended at -0.19 ns, and the
# same netlist read -1.34 ns once legalized, with a chain of 50 one-fanout buffers
# on the divider's remainder. Sizing, pin swaps and cloning alone ended at -0.11 ns
# after legalizing.
# Repair works on every endpoint under the margin. On the worst tenth alone,
# route-14's placement ended at +0.10 ns with 273 endpoints under +0.60 ns, most on
# the fanout trees of one-strength buffers that timing-driven global placement
# keeps; on all 581 the same placement ended at +0.33 ns with 25 under it, after
# 45 s of repair (trial r, margin check).
# Repair aims 0.05 ns above the stage margin, for the legalization below: in route-15
# repair ended at +0.601 ns and the margin check read +0.571 ns on the legalized block.
set ::env(TNS_END_PERCENT) 100
set ::env(MATCH_CELL_FOOTPRINT) 0
# Small gates on long wires of the failing paths first get a buffer at their pin,
# which sizing cannot give them (drive_procs.tcl); the buffer stands at the driver,
# so legalization moves it little.
source flow/scripts/drive_procs.tcl
mend_setup_drive_at place 0.65
repair_timing_helper -setup -setup_margin 0.65 -max_iterations 400 -skip_buffering
detailed_placement
estimate_parasitics -placement

# A second round on the legalized cells. On trial b's placement the first round
# ended at +0.61 ns and legalizing its resized cells and driver buffers left
# +0.41 ns at the map update's queue on mwr_ready. The second round took that
# database back to +0.65 ns, moving cells 12 um at most, and a third changed nothing.
mend_setup_drive_at place 0.65
repair_timing_helper -setup -setup_margin 0.65 -max_iterations 400 -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
