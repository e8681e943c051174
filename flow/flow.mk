FLOW_THREADS ?= 4
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_PLATFORM = build/platform/ihp-sg13g2
DESIGN_JSON ?= design.json

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cmd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cmd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cmd/$(FLOW_VARIANT)

# ORFS steps of one stage depend on each other through files that its Makefile
# does not name, so they run one at a time even under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(DESIGN_JSON) TMPDIR=/tmp
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# STAGE INPUTS
# A stage reads the lines of config.mk above the first heading and those under its own headings.
# Synthesis reads the top, sources and include folders of design.json, and not its bench.
DESIGN_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *(d.get("inc") or []))' $(DESIGN_JSON))
SYNTH_INPUTS = $(RTL_FILES) flow/constraints/cmd_flow.sdc flow/constraints/cmd_func.sdc \
	flow/constraints/cmd_interfaces.sdc
FLOORPLAN_INPUTS = flow/layer_rc.tcl flow/scripts/floorplan.tcl flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
	flow/scripts/scan_replace.tcl flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
GLOBAL_PLACE_INPUTS = flow/scripts/capture_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl \
	flow/scripts/capture_release.tcl flow/scripts/port_place.tcl flow/scripts/port_procs.tcl
PLACE_INPUTS = flow/scripts/post_detail_place.tcl flow/scripts/drive_procs.tcl
CTS_INPUTS = flow/scripts/sram_inputs.tcl flow/scripts/post_cts.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/hold_cells.tcl flow/scripts/clock_fanout.tcl flow/scripts/drive_procs.tcl
ROUTE_INPUTS = flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl flow/scripts/hold_cells.tcl \
	flow/scripts/sram_hold.tcl flow/scripts/drive_procs.tcl flow/scripts/grt_estimate.tcl \
	flow/scripts/pre_detail_route.tcl flow/scripts/macro_diodes.tcl flow/scripts/grt_layers.tcl
ECO_INPUTS = flow/scripts/route_eco.tcl flow/scripts/extract_spef.tcl flow/scripts/hold_cells.tcl \
	flow/scripts/drive_procs.tcl flow/scripts/macro_diodes.tcl
FINAL_INPUTS =

config_lines = awk -v wanted='$(1)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == "" || index("+" wanted "+", "+" section "+")' flow/config.mk

# Runs an ORFS stage unless the content hash of its inputs, settings and
# preceding stage equals the one stored when it last passed.
# $(1) stage, $(2) preceding stage, $(3) inputs, $(4) config.mk headings, $(5) ORFS targets, $(6) result
define flow_stage
.PHONY: flow-$(1)
flow-$(1): $(if $(2),flow-$(2),flow-platform)
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$( { cat $(3) $(if $(2),$(FLOW_STAMPS)/$(2).sha256,$(FLOW_PLATFORM)/.inputs.sha256); \
		$$(call config_lines,$(4)); echo "$(UPDATE_ENGINES) $(CORE_SIZE) $(DESIGN_SOURCES)"; \
		openroad -version; yosys -V; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(FLOW_STAMPS)/$(1).sha256 ] && [ "$$$$(cat $(FLOW_STAMPS)/$(1).sha256)" = "$$$$hash" ] \
		&& [ -f $(6) ]; then \
		echo "flow-$(1): up to date"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1).sha256; \
		start=$$$$(date +%s); \
		$(ORFS) $(5) || exit 1; \
		echo "flow-$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_STAMPS)/times.log; \
		echo $$$$hash > $(FLOW_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: flow-platform
flow-platform:
	@tclsh flow/setup_platform.tcl $(FLOW_PLATFORM)

$(eval $(call flow_stage,synth,,$(SYNTH_INPUTS),VIEWS+SYNTHESIS,clean_synth synth,$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),FLOORPLAN,do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call flow_stage,global-place,floorplan,$(GLOBAL_PLACE_INPUTS),PLACEMENT,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb))
$(eval $(call flow_stage,place,global-place,$(PLACE_INPUTS),PLACEMENT,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb))
$(eval $(call flow_stage,cts,place,$(CTS_INPUTS),CLOCK TREE,do-cts,$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call flow_stage,route,cts,$(ROUTE_INPUTS),ROUTING,do-5_1_grt do-5_2_route,$(FLOW_RESULTS)/5_2_route.odb))
$(eval $(call flow_stage,eco,route,$(ECO_INPUTS),ROUTING+ECO,do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb))
$(eval $(call flow_stage,final,eco,$(FINAL_INPUTS),ROUTING+ECO,do-final do-gds,$(FLOW_RESULTS)/6_final.gds))

# CHECKS
# The checks run inside the ORFS environment, so they read the same settings and views as the flow
ORFS_RUN = $(ORFS) --eval 'flow-run: ; $$(OPENROAD_CMD) -no_splash $$(FLOW_RUN_SCRIPT)' flow-run
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_SDC = flow/constraints/cmd_flow.sdc flow/constraints/cmd_func.sdc flow/constraints/cmd_shift.sdc
FLOW_CHECKS = $(FLOW_WORK)/checks/$(FLOW_VARIANT)

.PHONY: flow-check-constraints
flow-check-constraints:
	@mkdir -p $(FLOW_CHECKS)
	@test -f $(CHECK_DB) || { echo "FAIL no database $(CHECK_DB)"; exit 1; }
	@for sdc in $(CHECK_SDC); do \
		log=$(FLOW_CHECKS)/constraints_$$(basename $$sdc .sdc).log; \
		CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(ORFS_RUN) FLOW_RUN_SCRIPT=flow/scripts/check_constraints.tcl \
			>$$log 2>&1 || { grep -E "^FAIL|ERROR|Error" $$log || tail -5 $$log; exit 1; }; \
		grep -E "^PASS" $$log || { echo "FAIL no verdict in $$log"; exit 1; }; \
	done

.PHONY: flow-check-floorplan
flow-check-floorplan:
	@mkdir -p $(FLOW_CHECKS)
	@test -f $(CHECK_DB) || { echo "FAIL no database $(CHECK_DB)"; exit 1; }
	@log=$(FLOW_CHECKS)/floorplan_$$(basename $(CHECK_DB) .odb).log; \
	CHECK_DB=$(CHECK_DB) $(ORFS_RUN) FLOW_RUN_SCRIPT=flow/scripts/check_floorplan.tcl \
		>$$log 2>&1 || { grep -E "^FAIL|ERROR|Error" $$log || tail -5 $$log; exit 1; }; \
	grep -E "^PASS" $$log || { echo "FAIL no verdict in $$log"; exit 1; }

# Timing, congestion and pictures of a placed database, for review
REPORT_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_REVIEW = $(FLOW_WORK)/review/$(FLOW_VARIANT)
ORFS_RUN_GUI = $(ORFS) --eval 'flow-run-gui: ; $$(OPENROAD_GUI_CMD) -no_splash $$(FLOW_RUN_SCRIPT)' flow-run-gui

.PHONY: flow-report-place
flow-report-place:
	@mkdir -p $(FLOW_REVIEW)
	@test -f $(REPORT_DB) || { echo "FAIL no database $(REPORT_DB)"; exit 1; }
	@CHECK_DB=$(REPORT_DB) REPORT_DIR=$(FLOW_REVIEW) $(ORFS_RUN_GUI) \
		FLOW_RUN_SCRIPT=flow/scripts/place_report.tcl >$(FLOW_REVIEW)/place_report.log 2>&1 \
		|| { tail -5 $(FLOW_REVIEW)/place_report.log; exit 1; }
	@ls $(FLOW_REVIEW)

# Insertion delay and skew of each branch of the clock tree
.PHONY: flow-report-clocks
flow-report-clocks:
	@mkdir -p $(FLOW_REVIEW)
	@test -f $(REPORT_DB) || { echo "FAIL no database $(REPORT_DB)"; exit 1; }
	@CLOCK_DB=$(REPORT_DB) $(OPENROAD) flow/scripts/clock_report.tcl >$(FLOW_REVIEW)/clock_report.log 2>&1; \
		status=$$?; cat $(FLOW_REVIEW)/clock_report.log; exit $$status

# Port buffers and first registers of the south streams, and the electrical checks at the slow corner
.PHONY: flow-report-ports
flow-report-ports:
	@mkdir -p $(FLOW_REVIEW)
	@test -f $(REPORT_DB) || { echo "FAIL no database $(REPORT_DB)"; exit 1; }
	@PORT_DB=$(REPORT_DB) PORT_OUT=$(FLOW_REVIEW) $(OPENROAD) flow/scripts/port_report.tcl \
		>$(FLOW_REVIEW)/port_report.log 2>&1 || { tail -5 $(FLOW_REVIEW)/port_report.log; exit 1; }
	@sed -n '/^ports of/,/^tables/p' $(FLOW_REVIEW)/port_report.log

# Cells, area and extent of each unit, and a picture coloured by unit
.PHONY: flow-report-units
flow-report-units:
	@mkdir -p $(FLOW_REVIEW)
	@test -f $(REPORT_DB) || { echo "FAIL no database $(REPORT_DB)"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "FAIL PYTHON_EXE is not set"; exit 1; }
	@UNIT_DB=$(REPORT_DB) UNIT_OUT=$(FLOW_REVIEW) $(OPENROAD) flow/scripts/unit_report.tcl \
		>$(FLOW_REVIEW)/unit_report.log 2>&1 || { tail -5 $(FLOW_REVIEW)/unit_report.log; exit 1; }
	@name=$$(basename $(REPORT_DB) .odb); \
	$(PYTHON_EXE) flow/scripts/unit_picture.py $(FLOW_REVIEW)/$$name.cells.tsv $(FLOW_REVIEW)/$$name.units.tsv \
		$(FLOW_REVIEW)/$$name.units.png && column -t $(FLOW_REVIEW)/$$name.units.tsv

# Each case under tests/cases damages a copy of the placed database, or the
# constraints, and names the check that must fail on it
CASES_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CASES ?= $(sort $(wildcard tests/cases/floorplan_*))
FLOW_CASES = $(FLOW_CHECKS)/cases

.PHONY: flow-check-cases
flow-check-cases:
	@mkdir -p $(FLOW_CASES)
	@test -f $(CASES_DB) || { echo "FAIL no database $(CASES_DB)"; exit 1; }
	@for case in $(filter %.tcl,$(CASES)); do \
		name=$$(basename $$case .tcl); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		CASE_DB=$(CASES_DB) CASE_SCRIPT=$$case CASE_OUT=$(FLOW_CASES)/$$name.odb \
			$(OPENROAD) flow/scripts/apply_case.tcl >$(FLOW_CASES)/$$name.apply.log 2>&1 \
			|| { echo "FAIL $$name could not be applied"; tail -3 $(FLOW_CASES)/$$name.apply.log; exit 1; }; \
		if CHECK_DB=$(FLOW_CASES)/$$name.odb $(ORFS_RUN) FLOW_RUN_SCRIPT=flow/scripts/check_floorplan.tcl \
			>$(FLOW_CASES)/$$name.log 2>&1; then echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect:" $(FLOW_CASES)/$$name.log \
			|| { echo "FAIL $$name: no $$expect failure"; tail -3 $(FLOW_CASES)/$$name.log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect:" $(FLOW_CASES)/$$name.log)"; \
		rm -f $(FLOW_CASES)/$$name.odb; \
	done
	@for case in $(filter %.sdc,$(CASES)); do \
		name=$$(basename $$case .sdc); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if CHECK_DB=$(CASES_DB) CHECK_SDC=$$case $(ORFS_RUN) FLOW_RUN_SCRIPT=flow/scripts/check_constraints.tcl \
			>$(FLOW_CASES)/$$name.log 2>&1; then echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect" $(FLOW_CASES)/$$name.log \
			|| { echo "FAIL $$name: no $$expect failure"; tail -3 $(FLOW_CASES)/$$name.log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect" $(FLOW_CASES)/$$name.log)"; \
	done

.PHONY: flow-ci
flow-ci: flow-global-place
	@$(MAKE) --no-print-directory -f flow/flow.mk flow-check-constraints flow-check-floorplan \
		CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb DESIGN_JSON=$(DESIGN_JSON) FLOW_VARIANT=$(FLOW_VARIANT)

# HAND-OFF VIEWS
# GDS, abstract LEF, netlists, SPEF and one timing model a mode and corner, from the
# routed database. write-views alone runs on any routed VIEW_DB.
VIEWS_DIR ?= build/views/$(FLOW_VARIANT)
VIEW_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_RUN = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/write_views.tcl
VIEW_LIBS_slow = $(wildcard $(FLOW_PLATFORM)/lib/*slow_1p08V_125C.lib)
VIEW_LIBS_typ = $(wildcard $(FLOW_PLATFORM)/lib/*typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(wildcard $(FLOW_PLATFORM)/lib/*fast_1p32V_m40C.lib $(FLOW_PLATFORM)/lib/*fast_1p32V_m55C.lib)

.PHONY: flow-views write-views
flow-views: flow-final
	@$(MAKE) --no-print-directory -f flow/flow.mk write-views FLOW_VARIANT=$(FLOW_VARIANT) FLOW_THREADS=$(FLOW_THREADS)

write-views:
	@mkdir -p $(VIEWS_WORK)
	@test -f $(VIEW_DB) || { echo "FAIL no database $(VIEW_DB)"; exit 1; }
	@test -f $(VIEW_GDS) || { echo "FAIL no GDS $(VIEW_GDS)"; exit 1; }
	@VIEW_STEP=layout $(VIEW_RUN) >$(VIEWS_WORK)/layout.log 2>&1 || { tail -5 $(VIEWS_WORK)/layout.log; exit 1; }
	@python3 flow/scripts/abstract_lef.py $(VIEWS_WORK)/cmd.openroad.lef $(VIEWS_DIR)/cmd.lef
	@for mode in $(VIEW_MODES); do \
		VIEW_STEP=constraints VIEW_MODE=$$mode $(VIEW_RUN) >$(VIEWS_WORK)/constraints_$$mode.log 2>&1 \
			|| { tail -5 $(VIEWS_WORK)/constraints_$$mode.log; exit 1; }; \
		test -s $(VIEWS_DIR)/cmd_$$mode.sdc || { echo "FAIL no constraints for $$mode"; exit 1; }; \
		for corner in $(VIEW_CORNERS); do \
			name=cmd_$$corner; [ $$mode = func ] || name=cmd_$${mode}_$$corner; \
			VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_RUN) >$(VIEWS_WORK)/$$name.log 2>&1 \
				|| { tail -5 $(VIEWS_WORK)/$$name.log; exit 1; }; \
			test -s $(VIEWS_WORK)/$$name.openroad.lib || { echo "FAIL no timing model $$name"; exit 1; }; \
			libs="$(VIEW_LIBS_slow)"; [ $$corner = typ ] && libs="$(VIEW_LIBS_typ)"; \
			[ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
			loads=$$(python3 flow/scripts/fit_model.py loads $(VIEWS_WORK)/$$name.openroad.lib) || { echo "$$loads"; exit 1; }; \
			MODEL_DB=$(VIEW_DB) MODEL_SPEF=$(VIEWS_DIR)/cmd_$$corner.spef MODEL_LIBS="$$libs" \
				MODEL_SDC=flow/constraints/cmd_$$mode.sdc MODEL_LOADS="$$loads" MODEL_OUT=$(VIEWS_WORK)/$$name.flat.tsv \
				$(OPENROAD) flow/scripts/model_timing.tcl >$(VIEWS_WORK)/$$name.flat.log 2>&1 \
				|| { tail -5 $(VIEWS_WORK)/$$name.flat.log; exit 1; }; \
			python3 flow/scripts/fit_model.py fit $(VIEWS_WORK)/$$name.openroad.lib $(VIEWS_WORK)/$$name.flat.tsv \
				$(VIEWS_DIR)/$$name.lib || exit 1; \
		done; \
	done
	@cp $(VIEW_GDS) $(VIEWS_DIR)/cmd.gds
	@ls $(VIEWS_DIR)

# Pictures of a routed database, for review
.PHONY: flow-report-layout
flow-report-layout:
	@mkdir -p $(FLOW_REVIEW)
	@test -f $(REPORT_DB) || { echo "FAIL no database $(REPORT_DB)"; exit 1; }
	@CHECK_DB=$(REPORT_DB) REPORT_DIR=$(FLOW_REVIEW) $(ORFS_RUN_GUI) \
		FLOW_RUN_SCRIPT=flow/scripts/layout_report.tcl >$(FLOW_REVIEW)/layout_report.log 2>&1 \
		|| { tail -5 $(FLOW_REVIEW)/layout_report.log; exit 1; }
	@ls $(FLOW_REVIEW)
