# Stage margins, RC correlation and current density, judged by the project's own scripts

FLOW_VARIANT ?= base
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/cmd/$(FLOW_VARIANT)
CHECKS_OUT ?= build/checks/$(FLOW_VARIANT)
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
CHECKS_PYTHON = openroad -python -no_init -no_splash -threads 2 -exit

# A check passes when the tool exits 0, prints a PASS line and prints no FAIL line.
# $(1) log file
checks_verdict = status=$$?; grep -E "^(PASS|FAIL|INFO)" $(1); \
	if [ $$status -ne 0 ] || grep -q "^FAIL" $(1) || ! grep -q "^PASS" $(1); then \
		grep -q "^FAIL" $(1) || { echo "FAIL no verdict in $(1), exit $$status"; tail -5 $(1); }; exit 1; fi

# STAGE MARGINS
# STAGE_DBS holds stage=database pairs. By default every stage database of the variant
# that exists is judged, the routed block both before the timing ECO (5_2_route) and
# after it. The global route stage is the database that detailed routing starts from,
# 5_1_grt_sized once the resizing before detailed routing has written it. The routed ones are extracted again for each corner, because the flow's
# final SPEF is nominal.
STAGE_DBS ?= $(if $(wildcard $(CHECKS_RESULTS)/3_place.odb),place=$(CHECKS_RESULTS)/3_place.odb) \
	$(if $(wildcard $(CHECKS_RESULTS)/4_cts.odb),cts=$(CHECKS_RESULTS)/4_cts.odb) \
	$(if $(wildcard $(CHECKS_RESULTS)/5_1_grt_sized.odb),grt=$(CHECKS_RESULTS)/5_1_grt_sized.odb,$(if $(wildcard $(CHECKS_RESULTS)/5_1_grt.odb),grt=$(CHECKS_RESULTS)/5_1_grt.odb)) \
	$(if $(wildcard $(CHECKS_RESULTS)/5_2_route.odb),route=$(CHECKS_RESULTS)/5_2_route.odb) \
	$(if $(wildcard $(CHECKS_RESULTS)/6_final.odb),route=$(CHECKS_RESULTS)/6_final.odb,$(if $(wildcard $(CHECKS_RESULTS)/5_route.odb),route=$(CHECKS_RESULTS)/5_route.odb))
RC_FILE ?= $(firstword $(wildcard flow/layer_rc.tcl) build/platform/ihp-sg13g2/setRC.tcl)

.PHONY: check-margins
check-margins:
	@mkdir -p $(CHECKS_OUT)/margin
	@test -n "$(strip $(STAGE_DBS))" || { echo "FAIL no stage database in $(CHECKS_RESULTS)"; exit 1; }
	@failed=0; for pair in $(STAGE_DBS); do \
		stage=$${pair%%=*}; db=$${pair#*=}; log=$(CHECKS_OUT)/margin/$$(basename $$db .odb).log; \
		MARGIN_DB=$$db MARGIN_STAGE=$$stage MARGIN_OUT=$(CHECKS_OUT)/margin RC_FILE=$(RC_FILE) \
			$(CHECKS_OPENROAD) flow/scripts/stage_margin.tcl >$$log 2>&1; \
		( $(call checks_verdict,$$log) ) || failed=1; \
	done; exit $$failed

# RC FIT AND CORRELATION
# The routed block is extracted once, and the SPEF, its net and slack tables and the
# estimate's layer lengths are kept until their database changes. The routed database
# is the one before the timing ECO, which holds the global-routed netlist.
RC_DB_STAGE ?= 5_2_route
RC_DB ?= $(CHECKS_RESULTS)/$(RC_DB_STAGE).odb
RC_GRT_DB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/5_1_grt_sized.odb) $(CHECKS_RESULTS)/5_1_grt.odb)
RC_OUT_DIR = $(CHECKS_OUT)/rc
RC_SPEF = $(RC_OUT_DIR)/$(basename $(notdir $(RC_DB))).spef
RC_EXTRACTED = $(RC_OUT_DIR)/$(basename $(notdir $(RC_DB))).nets.tsv
RC_ENDPOINTS = $(RC_OUT_DIR)/$(basename $(notdir $(RC_DB))).endpoints.tsv
RC_LENGTHS = $(RC_OUT_DIR)/$(basename $(notdir $(RC_GRT_DB))).lengths.tsv
RC_FIT_OUT ?= flow/layer_rc.tcl
# Named in the table's header, for example RC_RUN=route-6
RC_RUN ?=
RC_SETTINGS = RC_DB=$(RC_DB) RC_GRT_DB=$(RC_GRT_DB) RC_SPEF=$(RC_SPEF) RC_EXTRACTED=$(RC_EXTRACTED) \
	RC_ENDPOINTS=$(RC_ENDPOINTS) RC_LENGTHS=$(RC_LENGTHS)

$(RC_DB) $(RC_GRT_DB):
	@echo "FAIL input: no database $@"; exit 1

$(RC_SPEF) $(RC_EXTRACTED) $(RC_ENDPOINTS) &: $(RC_DB)
	@mkdir -p $(RC_OUT_DIR)
	@rm -f $(RC_SPEF) $(RC_EXTRACTED) $(RC_ENDPOINTS)
	@env $(RC_SETTINGS) RC_STEP=extract $(CHECKS_PYTHON) flow/scripts/rc_fit.py >$(RC_OUT_DIR)/rc_extract.log 2>&1; \
	$(call checks_verdict,$(RC_OUT_DIR)/rc_extract.log)

$(RC_LENGTHS): $(RC_GRT_DB)
	@mkdir -p $(RC_OUT_DIR)
	@rm -f $(RC_LENGTHS)
	@env $(RC_SETTINGS) RC_STEP=lengths $(CHECKS_PYTHON) flow/scripts/rc_fit.py >$(RC_OUT_DIR)/rc_lengths.log 2>&1; \
	$(call checks_verdict,$(RC_OUT_DIR)/rc_lengths.log)

.PHONY: rc-fit
rc-fit: $(RC_EXTRACTED) $(RC_LENGTHS)
	@env $(RC_SETTINGS) RC_STEP=fit RC_OUT=$(RC_FIT_OUT) RC_RUN="$(RC_RUN)" $(CHECKS_PYTHON) flow/scripts/rc_fit.py \
		>$(RC_OUT_DIR)/rc_fit.log 2>&1; \
	$(call checks_verdict,$(RC_OUT_DIR)/rc_fit.log)
	@sed -n '/^layer /,/^wire clock/p' $(RC_OUT_DIR)/rc_fit.log

.PHONY: check-rc
check-rc: $(RC_EXTRACTED) $(RC_ENDPOINTS) $(RC_LENGTHS)
	@env $(RC_SETTINGS) RC_FILE=$(RC_FILE) RC_OUT_DIR=$(RC_OUT_DIR) \
		$(CHECKS_OPENROAD) flow/scripts/rc_correlation.tcl >$(RC_OUT_DIR)/rc_correlation.log 2>&1; \
	$(call checks_verdict,$(RC_OUT_DIR)/rc_correlation.log)

# CURRENT DENSITY
# The supply currents are sign-off's grid analysis of the final layout at the power of
# the sustained workload, which the specification names as the activity for power.
# CURRENT_CSV_DIR=none judges OpenROAD's own analysis of CURRENT_DB at a vectorless
# activity instead (runs/em-1.rst).
CURRENT_SIGNOFF ?= build/signoff/cmd
CURRENT_CSV_DIR ?= $(CURRENT_SIGNOFF)/ir
CURRENT_DB ?= $(if $(filter none,$(CURRENT_CSV_DIR)),$(RC_DB),$(CURRENT_SIGNOFF)/layout/final.odb)
CURRENT_SPEF ?= $(if $(filter none,$(CURRENT_CSV_DIR)),$(wildcard $(RC_SPEF)),$(CURRENT_SIGNOFF)/parasitics/typ_1p20V_25C.spef)

.PHONY: check-current
check-current:
	@mkdir -p $(CHECKS_OUT)/current
	@CURRENT_DB=$(CURRENT_DB) CURRENT_SPEF=$(CURRENT_SPEF) CURRENT_CSV_DIR=$(CURRENT_CSV_DIR) \
		CURRENT_OUT=$(CHECKS_OUT)/current RC_FILE=$(RC_FILE) $(CHECKS_PYTHON) flow/scripts/current_density.py >$(CHECKS_OUT)/current/current_density.log 2>&1; \
	$(call checks_verdict,$(CHECKS_OUT)/current/current_density.log)

# SET-UP
# The platform is built from the rules into the check's folder, and the settings in
# force are those that the flow's make reads, against the stock platform's alone.
SETUP_RULES ?= flow/platform.rules
SETUP_OUT ?= $(CHECKS_OUT)/setup
SETUP_STOCK_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: check-setup
check-setup:
	@mkdir -p $(SETUP_OUT)
	@SETUP_RULES="$(SETUP_RULES)" tclsh flow/setup_platform.tcl $(SETUP_OUT)/platform >$(SETUP_OUT)/platform.log 2>&1 \
		|| { echo "FAIL input: the platform was not built"; tail -3 $(SETUP_OUT)/platform.log; exit 1; }
	@$(MAKE) -s --no-print-directory -f $(SETUP_STOCK_DIR)/config.mk -f flow/scripts/print_setup.mk print-setup \
		PLATFORM_DIR=$(SETUP_STOCK_DIR) >$(SETUP_OUT)/stock.txt 2>$(SETUP_OUT)/stock.log \
		|| { echo "FAIL input: the stock settings were not read"; tail -3 $(SETUP_OUT)/stock.log; exit 1; }
	@$(MAKE) -s --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
		-f flow/scripts/print_setup.mk print-setup PLATFORM_DIR=$(abspath $(SETUP_OUT)/platform) \
		>$(SETUP_OUT)/flow.txt 2>$(SETUP_OUT)/flow.log \
		|| { echo "FAIL input: the flow's settings were not read"; tail -3 $(SETUP_OUT)/flow.log; exit 1; }
	@SETUP_RULES="$(SETUP_RULES)" SETUP_STOCK=$(SETUP_OUT)/stock.txt SETUP_FLOW=$(SETUP_OUT)/flow.txt \
		python3 flow/scripts/check_setup.py >$(SETUP_OUT)/check_setup.log 2>&1; \
	$(call checks_verdict,$(SETUP_OUT)/check_setup.log)

# TIMING MODELS
# Each Liberty model of the views against flat timing of the routed block at its ports,
# from the same SPEF and libraries, with the mode's derates and outputs at the budgets'
# 20 fF. MODELS_SCALE (port:timing type:factor) compares a copy with that arc scaled.
MODELS_DB ?= $(CHECKS_RESULTS)/6_final.odb
MODELS_DIR ?= build/views/$(FLOW_VARIANT)
MODELS_MODES ?= func shift
MODELS_CORNERS ?= slow typ fast
MODELS_TOLERANCE ?= 0.010
MODELS_LOAD ?= 0.020
MODELS_SCALE ?=
MODELS_OUT ?= $(CHECKS_OUT)/models
MODELS_LIBS_slow = $(wildcard build/platform/ihp-sg13g2/lib/*slow_1p08V_125C.lib)
MODELS_LIBS_typ = $(wildcard build/platform/ihp-sg13g2/lib/*typ_1p20V_25C.lib)
MODELS_LIBS_fast = $(wildcard build/platform/ihp-sg13g2/lib/*fast_1p32V_m40C.lib build/platform/ihp-sg13g2/lib/*fast_1p32V_m55C.lib)

.PHONY: check-models
check-models:
	@mkdir -p $(MODELS_OUT)
	@failed=0; for mode in $(MODELS_MODES); do for corner in $(MODELS_CORNERS); do \
		name=cmd_$$corner; [ $$mode = func ] || name=cmd_$${mode}_$$corner; \
		libs="$(MODELS_LIBS_slow)"; [ $$corner = typ ] && libs="$(MODELS_LIBS_typ)"; \
		[ $$corner = fast ] && libs="$(MODELS_LIBS_fast)"; \
		model=$(MODELS_DIR)/$$name.lib; log=$(MODELS_OUT)/$$name.log; \
		if [ -n "$(MODELS_SCALE)" ]; then \
			python3 flow/scripts/scale_arc.py $$model $(subst :, ,$(MODELS_SCALE)) $(MODELS_OUT)/$$name.lib || { failed=1; continue; }; \
			model=$(MODELS_OUT)/$$name.lib; \
		fi; \
		MODEL_DB=$(MODELS_DB) MODEL_SPEF=$(MODELS_DIR)/cmd_$$corner.spef MODEL_LIBS="$$libs" \
			MODEL_SDC=flow/constraints/cmd_$$mode.sdc MODEL_LOADS=$(MODELS_LOAD) MODEL_OUT=$(MODELS_OUT)/$$name.flat.tsv \
			$(CHECKS_OPENROAD) flow/scripts/model_timing.tcl >$$log 2>&1 \
			&& python3 flow/scripts/compare_models.py $$model $(MODELS_OUT)/$$name.flat.tsv $(MODELS_LOAD) \
				$(MODELS_TOLERANCE) "$$mode $$corner" >>$$log 2>&1; \
		( $(call checks_verdict,$$log) ) || failed=1; \
	done; done; exit $$failed

# OWN CASES
# Every case must make its check fail with the FAIL line that its expect comment names.
# A margin or current case holds settings (NAME=value lines). An RC case is an RC file,
# or settings (.env) for a whole check-rc run in a folder of its own. A set-up case holds
# rules read after flow/platform.rules, a models case settings for check-models, and a
# views case an abstract LEF for the hand-off's LEF check.
OWN_CASES ?= $(sort $(wildcard tests/cases/margin_* tests/cases/rc_* tests/cases/current_* tests/cases/setup_* \
	tests/cases/models_* tests/cases/views_*))
CASE_MARGIN_STAGE ?= $(firstword $(STAGE_DBS))
CASES_OUT = $(CHECKS_OUT)/cases

.PHONY: check-own-cases
check-own-cases:
	@mkdir -p $(CASES_OUT)
	@test -n "$(OWN_CASES)" || { echo "FAIL no case under tests/cases"; exit 1; }
	@for case in $(OWN_CASES); do \
		name=$$(basename $$case); name=$${name%.*}; log=$(CASES_OUT)/$$name.log; \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "FAIL $$name has no expect comment"; exit 1; }; \
		settings=$$(grep -E '^[A-Z_]+=' $$case | tr '\n' ' '); \
		case $$name in \
		margin_*) pair="$(CASE_MARGIN_STAGE)"; test -n "$$pair" || { echo "FAIL $$name: no stage database"; exit 1; }; \
			env MARGIN_DB=$${pair#*=} MARGIN_STAGE=$${pair%%=*} MARGIN_OUT=$(CASES_OUT) RC_FILE=$(RC_FILE) $$settings \
				$(CHECKS_OPENROAD) flow/scripts/stage_margin.tcl >$$log 2>&1 ;; \
		rc_*) if [ "$${case##*.}" = env ]; then \
				env $$settings $(MAKE) --no-print-directory check-rc CHECKS_OUT=$(CASES_OUT)/$$name >$$log 2>&1; \
			else env $(RC_SETTINGS) RC_FILE=$$case RC_OUT_DIR=$(CASES_OUT) \
				$(CHECKS_OPENROAD) flow/scripts/rc_correlation.tcl >$$log 2>&1; fi ;; \
		setup_*) $(MAKE) --no-print-directory check-setup SETUP_RULES="flow/platform.rules $$case" \
				SETUP_OUT=$(CASES_OUT)/$$name >$$log 2>&1 ;; \
		models_*) env $$settings $(MAKE) --no-print-directory check-models MODELS_OUT=$(CASES_OUT)/$$name >$$log 2>&1 ;; \
		views_*) python3 flow/scripts/abstract_lef.py $$case $(CASES_OUT)/$$name.lef >$$log 2>&1 ;; \
		current_*) env CURRENT_DB=$(CURRENT_DB) CURRENT_SPEF=$(CURRENT_SPEF) CURRENT_CSV_DIR=$(CURRENT_CSV_DIR) \
				CURRENT_OUT=$(CASES_OUT)/$$name \
				RC_FILE=$(RC_FILE) $$settings $(CHECKS_PYTHON) flow/scripts/current_density.py >$$log 2>&1 ;; \
		esac; \
		status=$$?; \
		if [ $$status -eq 0 ]; then echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect" $$log || { echo "FAIL $$name: no '$$expect' failure, exit $$status"; tail -3 $$log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect" $$log)"; \
	done

# STRICT ANTENNA RATIO
# The kit's antenna deck counts a net as protected once any diffusion joins it, at
# whatever metal layer, and sign-off's antenna item reads neither the metal nor the
# gates inside the SRAMs. This check runs a copy of the kit's deck, made at run time
# in the check's folder, in which a diffusion (a diode or a driver) protects a gate
# only from the metal layer that joins the two, on the whole GDS with the SRAMs'
# inner layout. Every marker fails it. The deck's report is kept while the GDS and
# the deck are unchanged, since a run takes over half an hour at full size.
ANTENNA_GDS ?= $(CHECKS_RESULTS)/6_final.gds
ANTENNA_TOP ?= cmd
ANTENNA_OUT ?= $(CHECKS_OUT)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_OUT)/strict_antenna.drc
ANTENNA_REPORT = $(ANTENNA_OUT)/antenna.lyrdb

.PHONY: check-antenna
check-antenna:
	@mkdir -p $(ANTENNA_OUT)
	@test -f $(ANTENNA_GDS) || { echo "FAIL input: no GDS $(ANTENNA_GDS)"; exit 1; }
	@test -f $(ANTENNA_KIT_DIR)/antenna.drc || { echo "FAIL input: no antenna deck in $(ANTENNA_KIT_DIR)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DIR)'|" $(ANTENNA_KIT_DIR)/antenna.drc >$(ANTENNA_DECK)
	@changed=$$(diff $(ANTENNA_KIT_DIR)/antenna.drc $(ANTENNA_DECK) | grep -c '^>'); \
		test "$$changed" = 4 || { echo "FAIL input: the kit's deck took $$changed of the 4 changed lines"; exit 1; }
	@stamp=$$(cat $(ANTENNA_GDS) $(ANTENNA_DECK) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ANTENNA_OUT)/antenna.sha256 ] && [ "$$(cat $(ANTENNA_OUT)/antenna.sha256)" = "$$stamp" ] \
		&& [ -f $(ANTENNA_REPORT) ]; then echo "INFO antenna: report of the same GDS and deck kept"; \
	else rm -f $(ANTENNA_REPORT) $(ANTENNA_OUT)/antenna.sha256; \
		klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
			-rd report=$(abspath $(ANTENNA_REPORT)) -rd threads=$(ANTENNA_THREADS) >$(ANTENNA_OUT)/deck.log 2>&1 \
			|| { echo "FAIL input: the deck stopped, exit $$?"; tail -3 $(ANTENNA_OUT)/deck.log; exit 1; }; \
		echo $$stamp >$(ANTENNA_OUT)/antenna.sha256; \
	fi
	@python3 flow/scripts/antenna_report.py $(ANTENNA_REPORT) $(ANTENNA_OUT)/deck.log >$(ANTENNA_OUT)/antenna.log 2>&1; \
	$(call checks_verdict,$(ANTENNA_OUT)/antenna.log)

# The check's own cases: small layouts that tests/antenna/draw_case.py draws. Each
# tests/cases/antenna_*.env names a variant and the rule that must fail on it; the
# variant with a diode that Metal1 joins must pass.
ANTENNA_CASES ?= $(sort $(wildcard tests/cases/antenna_*.env))
ANTENNA_CASES_OUT = $(CHECKS_OUT)/antenna_cases

.PHONY: check-antenna-cases
check-antenna-cases:
	@mkdir -p $(ANTENNA_CASES_OUT)
	@test -n "$(ANTENNA_CASES)" || { echo "FAIL no antenna case under tests/cases"; exit 1; }
	@for case in $(ANTENNA_CASES) pass:diode_on_metal1; do \
		if [ $${case%%:*} = pass ]; then name=antenna_$${case#*:}; variant=$${case#*:}; expect=; \
		else name=$$(basename $$case .env); variant=$$(sed -n 's/^ANTENNA_CASE=//p' $$case); \
			expect=$$(sed -n 's/^# expect: //p' $$case); \
			test -n "$$expect" -a -n "$$variant" || { echo "FAIL $$name names no variant or expected failure"; exit 1; }; fi; \
		out=$(ANTENNA_CASES_OUT)/$$name; log=$$out.log; mkdir -p $$out; \
		klayout -b -r tests/antenna/draw_case.py -rd variant=$$variant -rd out=$$out/case.gds >$$log 2>&1 \
			|| { echo "FAIL $$name: the case was not drawn"; tail -3 $$log; exit 1; }; \
		$(MAKE) --no-print-directory check-antenna ANTENNA_GDS=$$out/case.gds ANTENNA_TOP=antenna_case \
			ANTENNA_OUT=$$out ANTENNA_THREADS=1 >>$$log 2>&1; status=$$?; \
		if [ -z "$$expect" ]; then \
			[ $$status -eq 0 ] && grep -q "^PASS" $$log || { echo "FAIL $$name: the check did not pass"; tail -3 $$log; exit 1; }; \
			echo "$$name: $$(grep -m1 '^PASS' $$log)"; continue; fi; \
		if [ $$status -eq 0 ]; then echo "FAIL $$name: the check passed"; exit 1; fi; \
		grep -q "^FAIL $$expect" $$log || { echo "FAIL $$name: no '$$expect' failure, exit $$status"; tail -3 $$log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$expect" $$log)"; \
	done
