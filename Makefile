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
	@echo "make handoff    the hand-off views in build/handoff, checked against each other"
	@echo "make handoff-timing  flat timing of the hand-off views against make flat-timing"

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

# Routed levels: no router violation, and negative slack only within a row of signoff/pending
# that names its check, mode and corner
.PHONY: check-route check-route-negative check-floorplan-routed
check-route: route
	$(PYTHON) scripts/check_route.py --build $(BUILD) --pending signoff/pending $(LEVELS)

# Run the route check on a bad case: it must fail, and on the item that the case spoils.
# Arguments: case folder, open items, expected message.
ROUTE_CASES := tests/cases/route
define route_negative
	@echo "== $(1) under $(2) must fail"
	@if $(PYTHON) scripts/check_route.py --build $(ROUTE_CASES)/$(1) --pending $(ROUTE_CASES)/$(2) erinome_mxs \
	  > $(BUILD)/checks/route/$(1)-$(basename $(2)).log 2>&1; then cat $(BUILD)/checks/route/$(1)-$(basename $(2)).log; \
	  echo "$@: FAIL, the check passed $(1) under $(2)"; exit 1; fi
	@cat $(BUILD)/checks/route/$(1)-$(basename $(2)).log
	$(call negative_verdict,$(BUILD)/checks/route/$(1)-$(basename $(2)).log,$(3),$(1) under $(2))
endef

check-route-negative:
	@mkdir -p $(BUILD)/checks/route
	$(call route_negative,unlisted_hold,no_slack_row.pending,FAIL. hold/func/FF WNS -3.500 ps.* which no open item names)
	$(call route_negative,wide_misses,bare_slack_row.pending,FAIL. setup/func/SS WNS -8.100 ps.* which no open item names)
	$(call route_negative,wide_misses,setup_row.pending,FAIL. hold/func/FF WNS -60.000 ps.* which no open item names)
	$(call route_negative,shift_hold,setup_row.pending,FAIL. hold/shift/FF WNS -12.400 ps.* which no open item names)
	$(call route_negative,setup_beyond_row,setup_row.pending,FAIL. setup/func/SS WNS -15.200 ps is worse than the -8.1 ps)
	$(call route_negative,setup_within_row,setup_row_without_figure.pending,FAIL. erinome_mxs:slack:setup/func/SS names setup/func/SS but gives no)
	@echo "== setup_within_row under setup_row.pending must pass"
	@$(PYTHON) scripts/check_route.py --build $(ROUTE_CASES)/setup_within_row --pending $(ROUTE_CASES)/setup_row.pending erinome_mxs

# Recorded sign-off figures: the top's power counts each partition copy at the
# partition's own power
.PHONY: check-record check-record-negative
record_check = $(PYTHON) scripts/check_record.py --record $(1) --top erinome_mxs --top-rtl rtl/erinome_mxs.sv \
  --block mxs_port

check-record:
	$(call record_check,runs/signoff.csv)

# A record whose top power leaves out the copies must fail
RECORD_CASE := tests/cases/record/top_power_without_copies.csv

check-record-negative:
	@mkdir -p $(BUILD)/checks/record
	@echo "== $(notdir $(RECORD_CASE)) must fail"
	@if $(call record_check,$(RECORD_CASE)) > $(BUILD)/checks/record/negative.log 2>&1; then \
	  cat $(BUILD)/checks/record/negative.log; echo "$@: FAIL, the check passed $(notdir $(RECORD_CASE))"; exit 1; fi
	@cat $(BUILD)/checks/record/negative.log
	$(call negative_verdict,$(BUILD)/checks/record/negative.log,FAIL. the top's recorded power 52.38 mW is below,$(RECORD_CASE))

# The routed partition against the utilization target
check-floorplan-routed: route-port
	$(call floorplan_check,mxs_port,$(BUILD)/mxs_port/final.def,,)

test-flow: place check-floorplan check-floorplan-negative early route check-route check-route-negative \
  check-floorplan-routed equivalence-final

# Grid landings on the macros' supply pins
# The top's DRC run does not draw the macros inside the partition, so it
# judges these landings alone, and they must be legal on their own. This
# check confirms that each still lies on a supply pin.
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

# Hand-off views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(CHECKS_BUILD)/handoff
PARTITIONS := $(addprefix u_port,0 1 2 3 4 5 6 7)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Write the top's abstract and timing views as the partition's are written
TOP_VIEW_SDC := $(TOP_PNR)/views/erinome_mxs.func.views.sdc
TOP_VIEWS := $(TOP_PNR)/views/erinome_mxs.lef $(TOP_PNR)/views/erinome_mxs_slow.lib \
  $(TOP_PNR)/views/erinome_mxs_typical.lib $(TOP_PNR)/views/erinome_mxs_fast.lib

# Drop the port drivers, which the views would count into every arc
$(TOP_VIEW_SDC): $(call content,top-view-sdc,$(TOP_SDC))
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(TOP_PNR)/views/erinome_mxs.lef: $(TOP_PNR)/final.odb \
    $(call content,top-abstract,flow/abstract.tcl $(TOP_INPUTS))
	$(call pnr_run,erinome_mxs,flow/abstract.tcl,$(TOP_SDC),slow fast,$@)

$(TOP_PNR)/views/erinome_mxs_%.lib: $(TOP_PNR)/final.odb $(TOP_VIEW_SDC) $(PORT_VIEWS) \
    $(call content,top-view,flow/timing_view.tcl $(TOP_INPUTS))
	$(call pnr_run,erinome_mxs,flow/timing_view.tcl,$(TOP_VIEW_SDC),$*,$@)

# Count the partition's port paths that start or end at a register file
$(HANDOFF_CHECKS)/register_file_paths.txt: $(PORT_PNR)/final.odb \
    $(call content,port-register-file-paths,scripts/register_file_arcs.tcl $(PORT_INPUTS))
	$(call pnr_run,mxs_port,scripts/register_file_arcs.tcl,$(PORT_VIEW_SDC),slow,$@)
	@grep -h "^register file arcs: [0-9]" $(@D)/logs/register_file_paths.log

.PHONY: handoff handoff-check handoff-timing handoff-negative handoff-check-negative handoff-timing-negative \
  pin-order-negative
# The budget table goes into the views whether or not every margin is positive,
# so its verdict is printed and only a missing table stops the copy. The check of
# the views against each other ends the target.
handoff: route $(TOP_VIEWS) $(HANDOFF_CHECKS)/register_file_paths.txt
	@$(MAKE) --no-print-directory budget-table || echo "handoff: the budget table has negative margins, see $(FLAT_BUILD)/budget_table.rst"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints/source
	@echo "handoff: assembled GDS, whole netlist and parasitics"
	@cp $(TOP_PNR)/final.gds $(HANDOFF)/erinome_mxs.gds
	@cat $(PORT_PNR)/final.v $(TOP_PNR)/final.v > $(HANDOFF)/erinome_mxs_flat.v
	@$(PYTHON) scripts/merge_spef.py --top $(TOP_PNR)/final.spef --partition $(PORT_PNR)/final.spef \
	  --instances $(PARTITIONS) --out $(HANDOFF)/erinome_mxs_flat.spef | tail -n 1
	@tclsh scripts/write_read_order.tcl $(PLATFORM_DIR) $(HANDOFF)/erinome_mxs_flat.tcl

	@echo "handoff: constraints by mode, resolved in the flat sessions and as written"
	@for session in $(FLAT_SESSIONS); do mode=$${session%_*}; corner=$${session#*_}; \
	  cp $(FLAT_BUILD)/$$session/erinome_mxs.$$mode.sdc $(HANDOFF)/constraints/erinome_mxs.$$mode.$$corner.sdc || exit 1; \
	done
	@cp constraints/*.sdc $(HANDOFF)/constraints/source/

	@echo "handoff: abstracts and timing views of both levels"
	@cp $(PORT_PNR)/views/mxs_port.lef $(TOP_VIEWS) $(HANDOFF)/
	@$(PYTHON) scripts/mark_estimates.py --paths $(HANDOFF_CHECKS)/register_file_paths.txt \
	  --commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) \
	  $(foreach corner,slow typical fast,$(PORT_PNR)/views/mxs_port_$(corner).lib $(HANDOFF)/mxs_port_$(corner).lib)

	@echo "handoff: budgets, pin order and bump sites"
	@cp $(FLAT_BUILD)/port_budgets.csv $(HANDOFF)/mxs_port_budgets.csv
	@cp $(FLAT_BUILD)/budget_table.csv $(FLAT_BUILD)/budget_table.rst $(HANDOFF)/
	@cp $(TOP_PNR)/bump_sites.txt $(HANDOFF)/erinome_mxs_bump_sites.txt
	@$(PYTHON) scripts/pin_order.py --def $(TOP_PNR)/final.def --partition-def $(PORT_PNR)/final.def \
	  --out $(HANDOFF)/erinome_mxs_pins.csv --link-out $(HANDOFF)/erinome_mxs_link_pins.csv
	@$(PYTHON) scripts/pin_order.py --def $(PORT_PNR)/final.def --out $(HANDOFF)/mxs_port_pins.csv
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/SHA256SUMS))) files in $(HANDOFF)"
	@$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# Check the views against each other without rebuilding them
handoff-check:
	@$(PYTHON) scripts/check_handoff.py $(HANDOFF)

# Bad input: a partition abstract that has lost a pin
handoff-check-negative:
	@rm -rf $(HANDOFF_CHECKS)/lost_pin
	@$(PYTHON) tests/cases/handoff/lost_pin.py $(HANDOFF) $(HANDOFF_CHECKS)/lost_pin dn_rsp_flit[17]
	@if $(PYTHON) scripts/check_handoff.py --skip-gds $(HANDOFF_CHECKS)/lost_pin > $(HANDOFF_CHECKS)/lost_pin.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/lost_pin.log; echo "$@: FAIL, the check passed an abstract without a pin"; exit 1; fi
	@grep "fault\|FAIL" $(HANDOFF_CHECKS)/lost_pin.log
	$(call negative_verdict,$(HANDOFF_CHECKS)/lost_pin.log,fault: mxs_port.lef: macro mxs_port. 1 pins differ,lost_pin.py)

# Bad input: two link pins that have traded places
pin-order-negative:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(PYTHON) tests/cases/handoff/swapped_link_pins.py $(TOP_PNR)/final.def $(HANDOFF_CHECKS)/swapped_pins.def \
	  'dn_rsp_flit[1000]' 'dn_rsp_flit[1001]'
	@if $(PYTHON) scripts/pin_order.py --def $(HANDOFF_CHECKS)/swapped_pins.def --partition-def $(PORT_PNR)/final.def \
	  --out $(HANDOFF_CHECKS)/swapped_pins.csv --link-out $(HANDOFF_CHECKS)/swapped_link_pins.csv \
	  > $(HANDOFF_CHECKS)/swapped_pins.log 2>&1; then cat $(HANDOFF_CHECKS)/swapped_pins.log; \
	  echo "$@: FAIL, the pin order passed two swapped pins"; exit 1; fi
	@grep "fault\|FAIL" $(HANDOFF_CHECKS)/swapped_pins.log
	@rm -f $(HANDOFF_CHECKS)/swapped_pins.def
	$(call negative_verdict,$(HANDOFF_CHECKS)/swapped_pins.log,^pin order: fault: port 3: 648 die pins. not the 648 signals in the link order,swapped_link_pins.py)

handoff-negative: handoff-check-negative handoff-timing-negative pin-order-negative

# Time the hand-off views alone, which must give the figures of flat timing
handoff-timing: handoff
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flat_timing,$(mode),$(corner),$(HANDOFF_CHECKS)/$(mode)_$(corner),,,$(abspath $(HANDOFF)))$(newline)))
	@$(PYTHON) scripts/compare_timing.py --flat $(FLAT_BUILD) --handoff $(HANDOFF_CHECKS) --sessions $(FLAT_SESSIONS)

# Bad input: hand-off parasitics that load one partition copy more than the layout does
handoff-timing-negative:
	@rm -rf $(HANDOFF_CHECKS)/heavier
	@$(PYTHON) tests/cases/handoff/heavier_copy.py $(HANDOFF) $(HANDOFF_CHECKS)/heavier/views u_port5
	$(call flat_session,flat_timing,func,slow,$(HANDOFF_CHECKS)/heavier/func_slow,,,$(abspath $(HANDOFF_CHECKS))/heavier/views)
	@$(PYTHON) scripts/compare_timing.py --flat $(FLAT_BUILD) --handoff $(HANDOFF_CHECKS)/heavier --sessions func_slow \
	  > $(HANDOFF_CHECKS)/heavier/compare.log 2>&1; status=$$?; cat $(HANDOFF_CHECKS)/heavier/compare.log; \
	  test $$status -ne 0 || { echo "$@: FAIL, the comparison passed"; exit 1; }
	$(call negative_verdict,$(HANDOFF_CHECKS)/heavier/compare.log,^handoff timing: func_slow: FAIL. the hand-off views differ,heavier_copy.py)

# Run the sign-off checks beside the flow, each target's output kept together
test: check-tools
	$(MAKE) -j 3 --output-sync=target test-function-erinome_mxs test-function-mxs_port test-flow
	$(MAKE) xcheck xcheck-negative check-record check-record-negative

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

# Whole sign-off: both levels to GDS, then the partition's whole run, and the
# top's run with the project's own checks and the hand-off views beside it.
# The top's power counts each partition copy at the power of the partition's
# run in $(SIGNOFF_OUT)/mxs_port, and its levels check reads that run's
# verdict, so the top starts only once that run has ended. Each run's log is
# printed when it ends. SIGNOFF_OPTIONS=--record renews runs/signoff.csv from
# the runs. The top's run takes the most memory (about 16 GB at eight jobs),
# so it runs fewer checks at once by default.
SIGNOFF_JOBS_mxs_port ?= 4
SIGNOFF_JOBS_erinome_mxs ?= 2
SIGNOFF_OPTIONS ?=
.PHONY: signoff
# Only SIGNOFF PASS signs a level off, so an open item fails the target too.
signoff: route
	@mkdir -p $(SIGNOFF_OUT); \
	level_run() { signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/$$1 \
	  > $(SIGNOFF_OUT)/$$1.log 2>&1; echo "signoff: $$1 ended, $$(tail -n 1 $(SIGNOFF_OUT)/$$1.log)"; }; \
	level_run mxs_port $(SIGNOFF_JOBS_mxs_port); \
	level_run erinome_mxs $(SIGNOFF_JOBS_erinome_mxs) & top=$$!; \
	$(MAKE) -k check-route equivalence-final checks checks-negative handoff handoff-timing handoff-negative \
	  > $(SIGNOFF_OUT)/own.log 2>&1; own=$$?; \
	echo "signoff: own checks ended with status $$own, log in $(SIGNOFF_OUT)/own.log"; \
	wait $$top; status=0; \
	for level in mxs_port erinome_mxs; do \
	  cat $(SIGNOFF_OUT)/$$level.log; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	cat $(SIGNOFF_OUT)/own.log; [ $$own = 0 ] || status=1; \
	echo "signoff: $$([ $$status = 0 ] && echo 'every level and own check passed' || echo 'not signed off, see the logs above')"; \
	exit $$status
