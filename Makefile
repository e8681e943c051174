# Stage targets of the cmd block. The flow stages live in flow/flow.mk.
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG = signoff/cmd.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

include flow/flow.mk
include flow/checks.mk
include tests/tests.mk

.DEFAULT_GOAL := test

# FUNCTION
.PHONY: lock bench mutants coverage function
lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# IMPLEMENTATION
.PHONY: synth floorplan place cts route eco final
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
eco: flow-eco
final: flow-final

# CHECKS BEFORE ROUTING
.PHONY: early
early: flow-global-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
.PHONY: test
test: check-setup check-antenna-cases function flow-ci early

# SIGN-OFF
# From a clean checkout to GDS and the hand-off views, then the command and the
# project's own checks of what the command does not measure. Every check runs
# even after another has failed. RECORD=1 also writes the run's main figures to
# runs/signoff.csv (signoff run --record), which the command's record check reads.
OWN_CHECKS = check-setup scan-shift four-state flow-check-floorplan check-margins rc-refit check-rc check-current \
	check-models check-antenna

.PHONY: signoff own-checks rc-refit
signoff: flow-views
	@status=0; \
	$(SIGNOFF) $(if $(RECORD),--record) --out build/signoff/cmd || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# The correlation is judged on a fresh extraction of the routed block, fitted
# into the build folder so that the committed RC table stays as it is
rc-refit:
	@$(MAKE) --no-print-directory rc-fit RC_FIT_OUT=$(CHECKS_OUT)/rc/layer_rc_refit.tcl

# CELL COUNT OF THE FIRST SYNTHESIS, PER UNIT
.PHONY: count
count:
	@mkdir -p build/count/engines_1 build/count/engines_2
	UPDATE_ENGINES=1 COUNT_REPORT=build/count/engines_1/cells.txt TMPDIR=/tmp yosys -q -c flow/scripts/count_cells.tcl >build/count/engines_1/yosys.log 2>&1 & \
	UPDATE_ENGINES=2 COUNT_REPORT=build/count/engines_2/cells.txt TMPDIR=/tmp yosys -q -c flow/scripts/count_cells.tcl >build/count/engines_2/yosys.log 2>&1 & \
	wait
	@paste build/count/engines_1/cells.txt build/count/engines_2/cells.txt | awk '{printf "%-18s %8s %8s %8s %8s\n", $$1, $$2, $$3, $$5, $$6}'
