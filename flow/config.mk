export DESIGN_NAME = cmd
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = build/platform/ihp-sg13g2

DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
ifneq ($(UPDATE_ENGINES),)
export VERILOG_TOP_PARAMS = UPDATE_ENGINES $(UPDATE_ENGINES)
endif

# Per-layer R and C fitted to an OpenRCX extraction of the routed block (make rc-fit)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

export SDC_FILE = flow/constraints/cmd_flow.sdc
# SDC_FILE is unset once the flow is past synthesis, and the SDC is read again after the tree
export CMD_SDC_FILE = $(SDC_FILE)

# VIEWS
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
# The SRAMs are characterized at -55 C, the nearest the kit has to the cells' -40 C
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export CORNERS = slow fast
# Synthesis maps against the setup corner
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Flat: ABC sees paths across module boundaries, and instance names keep their
# hierarchical path (u_accumulator.u_acc_row.u_macro), which is all the later steps need
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -flatten
export ABC_CLOCK_PERIOD_IN_PS = 8700
# On this kit the area script, which maps for delay, gives faster logic than the speed script
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is frozen: 6,742 sites by 504 rows, derived in the plan (Floorplan
# and sizes). Without CORE_SIZE the PRE_FLOORPLAN hook derives it from the
# synthesized area, which it prints either way.
export CORE_SIZE ?= 3236.16 1905.12
export CORE_GROWTH = 1.30
export CORE_TARGET_UTILIZATION = 0.52
export CORE_ASPECT = 1.7
export CORE_TO_DIE = 7.0
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl

export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_CHANNEL = 40
# Planned orientation of each SRAM, by instance name. MX turns the pins north.
export MACRO_ORIENTATIONS = *u_acc_row* R0 *u_feature0* R0 *u_feature1* R0 *u_feature2* MX \
	*u_parent* R0 *u_run_list1* R0 *u_run_list0* MX *u_thr_row* MX *u_map_hi* MX *u_map_lo* MX
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export PDN_TCL = flow/scripts/pdn.tcl

# PLACEMENT
# Below the stock 0.65, so that logic spreads over the channels between the macros
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/capture_place.tcl
# The flow hides the floorplan's settings from the placement steps
export CAPTURE_HALO = $(MACRO_PLACE_HALO)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
# Port registers are placed again at the placed pins
export PRE_GLOBAL_PLACE_TCL = flow/scripts/port_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/capture_release.tcl
export PRE_IO_PLACEMENT_TCL = flow/scripts/pins.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_detail_place.tcl
# South pins from west, each bus LSB first. The four groups fill the pin channels
# west of thr_row, between thr_row and map_hi, between map_hi and map_lo and east of map_lo.
export PINS_SOUTH = smp_valid smp_sweep smp_data smp_azimuth smp_offset \
	| mrd_valid mrd_ready mrd_data | clk mwr_valid mwr_ready mwr_data | plot_valid plot_ready plot_data
export PINS_WEST = ring_in ring_in_frame ring_out ring_out_frame ring_clk ring_rst_n rst_n \
	scan_en test_mode scan_in scan_out
export PLACE_PINS_ARGS = -exclude top:* -exclude right:*
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_RING_CLK = 1

# CLOCK TREE
# Leaf clusters of at most 8 sinks, since Liberty's fanout limit of 8 binds the tree
# too. Buffers 200 um apart on the trunks, where 100 um strung six buffers on each
# first-level branch. Levels are balanced so that branches behind the clock gates
# land with the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 100 -distance_between_buffers 200 -balance_levels \
	-buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = flow/scripts/sram_inputs.tcl
# Port budgets follow the built tree, so timing is repaired only after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
# The stock metric reports take minutes a step at this size, and the project's own
# margin and sign-off reports take their place
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/scripts/pre_detail_route.tcl
# Hold is repaired again on the global routes. Detailed routing took up to 0.055 ns
# of hold from the global route's +0.051 ns in route-15, so the margin is 0.08 ns.
export GRT_HOLD_MARGIN = 0.08
# SRAM inputs lose more: route-16 lost 0.083 ns of hold at the median SRAM input pin
# between global route and routing, and up to 0.129 ns on the 38 pins that global
# route read under +0.20 ns, while no SRAM pin read above that missed +0.10 ns routed.
export GRT_SRAM_HOLD_MARGIN = 0.20

# ECO
# Setup and hold misses of the routed block are repaired on its extraction before fill.
# The route stage clears HOLD_SLACK_MARGIN, so the margins have names of their own.
export PRE_FILLCELL_TCL = flow/scripts/route_eco.tcl
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN = 0.05
