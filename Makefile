# Erinome-MXS build

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

export BUILD THREADS FLOW_HOME PLATFORM_DIR

.DEFAULT_GOAL := help
.PHONY: help FORCE

help:
	@echo "make test       the checks that CI runs"
	@echo "make place      synthesis and placement of both levels"
	@echo "make bench      every testbench run in Verilator"
	@echo "make model      the protocol models (outside CI)"
	@echo "make route      both levels to GDS"
	@echo "make signoff    both levels to GDS, the whole sign-off runs and the own checks"
	@echo "make handoff    the hand-off views in build/handoff"

# Content stamps
# A target that lists $(call content,NAME,FILES) is remade only when the
# content of FILES changes, whatever their dates.
content = $(BUILD)/.content/$(1).sha $(eval $(call content_rule,$(1),$(2)))

define content_rule
ifndef content_rule_done_$(1)
content_rule_done_$(1) := 1
$(BUILD)/.content/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endif
endef

FORCE:

RTL_PACKAGE := rtl/mxs_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))

-include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk

# Sign-off checks on the sources
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 3
LEVELS := erinome_mxs mxs_port

.PHONY: test test-function test-flow early model $(addprefix test-function-,$(LEVELS))

$(addprefix test-function-,$(LEVELS)): test-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*.function

test-function: $(addprefix test-function-,$(LEVELS))

# Sign-off's early checks on each level's placed layout
early: $(BUILD)/mxs_port/6_place.odb $(BUILD)/erinome_mxs/6_place.odb
	signoff run signoff/mxs_port.toml --early $(BUILD)/mxs_port/6_place.def --out $(SIGNOFF_OUT)/mxs_port.early
	signoff run signoff/erinome_mxs.toml --early $(BUILD)/erinome_mxs/6_place.def --out $(SIGNOFF_OUT)/erinome_mxs.early

# Routed levels: no router violation, and negative slack only where signoff/pending lists it
.PHONY: check-route check-route-negative check-floorplan-routed
check-route: route
	$(PYTHON) scripts/check_route.py --build $(BUILD) --pending signoff/pending $(LEVELS)

check-route-negative:
	@mkdir -p $(BUILD)/checks/route
	@if $(PYTHON) scripts/check_route.py --build tests/cases/route --pending tests/cases/route/pending erinome_mxs \
	  > $(BUILD)/checks/route/negative.log 2>&1; then cat $(BUILD)/checks/route/negative.log; \
	  echo "$@: FAIL, the check passed a hold miss that nothing lists"; exit 1; fi
	@cat $(BUILD)/checks/route/negative.log
	$(call negative_verdict,$(BUILD)/checks/route/negative.log,FAIL. negative hold slack that the open items do not list,tests/cases/route)

# The routed partition against the utilization target
check-floorplan-routed: route-port
	$(call floorplan_check,mxs_port,$(BUILD)/mxs_port/final.def,,)

test-flow: place check-floorplan check-floorplan-negative early route check-route check-route-negative \
  check-floorplan-routed equivalence-final

# Grid landings on the macros' supply pins
# The top's DRC run does not draw the macros inside the partition, so it
# judges these landings alone. This check stands in for it there.
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
landings = $(PYTHON) scripts/macro_landings.py --gds $(BUILD)/mxs_port/final.gds $(addprefix --lef ,$(MACRO_LEFS))

.PHONY: macro-landings macro-landings-negative
macro-landings:
	@$(landings) --def $(BUILD)/mxs_port/final.def

macro-landings-negative:
	@mkdir -p $(BUILD)/checks/landings
	@$(PYTHON) tests/cases/landings/shift_macros.py $(BUILD)/mxs_port/final.def $(BUILD)/checks/landings/shifted.def
	@if $(landings) --def $(BUILD)/checks/landings/shifted.def > $(BUILD)/checks/landings/negative.log 2>&1; then \
	  cat $(BUILD)/checks/landings/negative.log; echo "$@: FAIL, the check passed shifted macros"; exit 1; fi
	@cat $(BUILD)/checks/landings/negative.log
	$(call negative_verdict,$(BUILD)/checks/landings/negative.log,FAIL. landings off the supply pins,shift_macros.py)

# Hand-off views for chip integration: the assembled GDS, both netlists with their
# parasitics, the partition abstract and timing views, the budgets, the constraints
# and the top's pin order
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := erinome_mxs/final.gds erinome_mxs/final.v erinome_mxs/final.spef \
  mxs_port/final.v mxs_port/final.spef mxs_port/views/mxs_port.lef \
  mxs_port/views/mxs_port_slow.lib mxs_port/views/mxs_port_typical.lib mxs_port/views/mxs_port_fast.lib

.PHONY: handoff
# The table goes into the views whether or not every margin is positive, so its
# verdict is printed and the copy fails only if the table is missing.
handoff: route
	@$(MAKE) --no-print-directory budget-table || echo "handoff: the budget table has negative margins, see $(BUILD)/checks/flat/budget_table.rst"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints
	@cp $(BUILD)/erinome_mxs/final.gds $(HANDOFF)/erinome_mxs.gds
	@cp $(BUILD)/erinome_mxs/final.v $(HANDOFF)/erinome_mxs.v
	@cp $(BUILD)/erinome_mxs/final.spef $(HANDOFF)/erinome_mxs.spef
	@cp $(BUILD)/mxs_port/final.v $(HANDOFF)/mxs_port.v
	@cp $(BUILD)/mxs_port/final.spef $(HANDOFF)/mxs_port.spef
	@cp $(BUILD)/mxs_port/views/mxs_port.lef $(BUILD)/mxs_port/views/mxs_port_*.lib $(HANDOFF)/
	@cp constraints/*.sdc $(HANDOFF)/constraints/
	@cp $(BUILD)/checks/flat/budget_table.csv $(BUILD)/checks/flat/budget_table.rst $(HANDOFF)/
	@$(PYTHON) scripts/pin_order.py --def $(BUILD)/erinome_mxs/final.def --out $(HANDOFF)/erinome_mxs_pins.csv
	@$(PYTHON) scripts/pin_order.py --def $(BUILD)/mxs_port/final.def --out $(HANDOFF)/mxs_port_pins.csv
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/SHA256SUMS))) files in $(HANDOFF)"

# Run the sign-off checks beside the flow, each target's output kept together
test: check-tools
	$(MAKE) -j 3 --output-sync=target test-function-erinome_mxs test-function-mxs_port test-flow
	$(MAKE) xcheck xcheck-negative

# Protocol models
model:
	$(MAKE) -C model

# Small pictures for the documents, made from the routed levels
.PHONY: doc-pictures
doc-pictures: $(BUILD)/erinome_mxs/erinome_mxs_routed.png $(BUILD)/mxs_port/mxs_port_routed.png
	magick $(BUILD)/erinome_mxs/erinome_mxs_routed.png -resize 900x -colors 64 -strip doc/images/erinome_mxs_routed.png
	magick $(BUILD)/mxs_port/mxs_port_routed.png -resize x600 -colors 64 -strip doc/images/mxs_port_routed.png

# Sign-off feed points from the top grid's bump sites
.PHONY: power-sources
power-sources: $(BUILD)/erinome_mxs/2_power.odb
	$(PYTHON) scripts/power_sources.py --sites $(BUILD)/erinome_mxs/bump_sites.txt --out signoff/erinome_mxs.power.toml

# Whole sign-off: both levels to GDS, then the sign-off command on both levels
# side by side, and the project's own checks and the hand-off views beside the
# top's run once the partition's run is done (the top's run takes hours, most of
# them in one single-threaded timing audit a mode). Each run's log is printed
# when it ends. SIGNOFF_OPTIONS=--record renews runs/signoff.csv from the runs.
# The top's run takes the most memory (about 16 GB at eight jobs), so it runs
# fewer checks at once by default.
SIGNOFF_JOBS_mxs_port ?= 4
SIGNOFF_JOBS_erinome_mxs ?= 2
SIGNOFF_OPTIONS ?=
.PHONY: signoff
# Only SIGNOFF PASS signs a level off, so an open item fails the target too.
signoff: route
	@mkdir -p $(SIGNOFF_OUT); \
	level_run() { signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/$$1 \
	  > $(SIGNOFF_OUT)/$$1.log 2>&1; echo "signoff: $$1 ended, $$(tail -n 1 $(SIGNOFF_OUT)/$$1.log)"; }; \
	level_run erinome_mxs $(SIGNOFF_JOBS_erinome_mxs) & top=$$!; \
	level_run mxs_port $(SIGNOFF_JOBS_mxs_port); \
	$(MAKE) -k check-route equivalence-final checks checks-negative handoff > $(SIGNOFF_OUT)/own.log 2>&1; own=$$?; \
	echo "signoff: own checks ended with status $$own, log in $(SIGNOFF_OUT)/own.log"; \
	wait $$top; status=0; \
	for level in mxs_port erinome_mxs; do \
	  cat $(SIGNOFF_OUT)/$$level.log; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	cat $(SIGNOFF_OUT)/own.log; [ $$own = 0 ] || status=1; \
	echo "signoff: $$([ $$status = 0 ] && echo 'every level and own check passed' || echo 'not signed off, see the logs above')"; \
	exit $$status
