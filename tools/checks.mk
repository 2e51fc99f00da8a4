# Project checks beyond sign-off

# Line break for recipes built by foreach
define newline


endef

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_PORT := $(BUILD)/mxs_port
CHECK_TOP := $(BUILD)/erinome_mxs

# A negative case passes only when its check fails with the expected line.
# Arguments: log, expected line (grep pattern), case file.
define negative_verdict
	@if grep -q "$(2)" $(1); then echo "$@: PASS, the check failed on $(notdir $(3)) as it must"; \
	else echo "$@: FAIL, the check did not fail on $(notdir $(3)) with '$(2)', log in $(1)"; exit 1; fi
endef

# Four-state simulation of the top RTL with the simulator (poppy)
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_FILES := tb/mxs_soft_error_pkg.sv $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/xcheck/erinome_mxs_xcheck.sv
XCHECK_TIMEOUT ?= 900

# Run the check on a copy of the RTL, patched by a case file if one is given.
# The status is written beside the log, so that a negative case can read it.
# Arguments: run name, patch.
define xcheck_run
	@rm -rf $(XCHECK_BUILD)/$(1) && mkdir -p $(XCHECK_BUILD)/$(1)/rtl
	@cp $(RTL_FILES) $(XCHECK_BUILD)/$(1)/rtl/
	$(if $(2),@echo "xcheck: applying $(notdir $(2)) to a copy of the RTL" && patch -s -p0 -d $(XCHECK_BUILD)/$(1) < $(2))
	@printf '%s\n' $(addprefix $(XCHECK_BUILD)/$(1)/rtl/,$(notdir $(RTL_FILES))) $(XCHECK_FILES) > $(XCHECK_BUILD)/$(1)/files.f
	@echo "xcheck: $(1), log in $(XCHECK_BUILD)/$(1)/xcheck.log"
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT) poppy sim -f $(XCHECK_BUILD)/$(1)/files.f --top erinome_mxs_xcheck --seed 1 \
	  --threads 3 --cache $(XCHECK_BUILD)/cache > $(XCHECK_BUILD)/$(1)/xcheck.log 2>&1; \
	status=$$?; echo $$status > $(XCHECK_BUILD)/$(1)/status; \
	grep -h "^xcheck:\|XCHECK" $(XCHECK_BUILD)/$(1)/xcheck.log; \
	echo "xcheck: simulator exit $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: xcheck xcheck-negative
xcheck:
	$(call xcheck_run,rtl,)
	@if [ "$$(cat $(XCHECK_BUILD)/rtl/status)" = 0 ] && grep -q "^XCHECK PASS" $(XCHECK_BUILD)/rtl/xcheck.log \
	  && ! grep -q "XCHECK FAIL" $(XCHECK_BUILD)/rtl/xcheck.log; then echo "xcheck: PASS"; \
	else echo "xcheck: FAIL"; exit 1; fi

xcheck-negative:
	$(call xcheck_run,unreset_port_risen,tests/cases/xcheck/unreset_port_risen.patch)
	$(call negative_verdict,$(XCHECK_BUILD)/unreset_port_risen/xcheck.log,XCHECK FAIL: unknown control outputs,unreset_port_risen.patch)

# Scan shift through the stitched netlists of both levels, in Verilator
SCAN_BUILD := $(CHECKS_BUILD)/scan
scan_shift = $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR)

.PHONY: scan-shift scan-shift-negative
scan-shift:
	@$(scan_shift) --level mxs_port --layout $(CHECK_PORT) --out $(SCAN_BUILD)/mxs_port
	@$(scan_shift) --level erinome_mxs --layout $(CHECK_TOP) --partition-layout $(CHECK_PORT) \
	  --partition-result $(SCAN_BUILD)/mxs_port/chains.json --out $(SCAN_BUILD)/erinome_mxs

scan-shift-negative:
	@mkdir -p $(SCAN_BUILD)
	@$(scan_shift) --level mxs_port --layout $(CHECK_PORT) --out $(SCAN_BUILD)/swapped_link \
	  --case tests/cases/scan/swapped_link.py > $(SCAN_BUILD)/swapped_link.log 2>&1; \
	  status=$$?; grep "^scan shift: \(chain\|FAIL\|mxs_port\|swapped\)\|^swapped" $(SCAN_BUILD)/swapped_link.log; \
	  test $$status -ne 0 || { echo "$@: FAIL, the scan shift passed a swapped link"; exit 1; }
	$(call negative_verdict,$(SCAN_BUILD)/swapped_link.log,^scan shift: mxs_port FAIL,swapped_link.py)

# Flat timing across both levels with the router's timer
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TIMEOUT ?= 1800
CHECK_THREADS ?= 3
TIMER ?= laypnr

# Take a level's routed netlist and parasitics, or else estimate the wires on its placed
# checkpoint. Arguments: level, LEFs besides the kit's.
define flat_level
	@rm -rf $(FLAT_BUILD)/$(1) && mkdir -p $(FLAT_BUILD)/$(1)
	@if [ -f $(BUILD)/$(1)/final.v ] && [ -f $(BUILD)/$(1)/final.spef ]; then \
	  echo "flat timing: $(1) routed, final.v and final.spef"; \
	  ln -s $(abspath $(BUILD)/$(1)/final.v) $(FLAT_BUILD)/$(1)/netlist.v; \
	  ln -s $(abspath $(BUILD)/$(1)/final.spef) $(FLAT_BUILD)/$(1)/parasitics.spef; \
	  if [ -f $(BUILD)/$(1)/final_reference.txt ]; then \
	    ln -s $(abspath $(BUILD)/$(1)/final_reference.txt) $(FLAT_BUILD)/$(1)/reference.txt; fi; \
	  echo routed > $(FLAT_BUILD)/$(1)/stage; \
	elif [ -f $(BUILD)/$(1)/6_place.def ]; then \
	  echo "flat timing: $(1) not routed, wires estimated on 6_place.def"; \
	  DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_DEF=$(BUILD)/$(1)/6_place.def NETLIST_LEFS="$(2)" \
	    NETLIST_FILE=$(FLAT_BUILD)/$(1)/netlist.v NETLIST_SPEF=$(FLAT_BUILD)/$(1)/parasitics.spef \
	    $(VIEWER) -exit scripts/estimate_parasitics.tcl > $(FLAT_BUILD)/$(1)/estimate.log 2>&1 \
	    || { tail -5 $(FLAT_BUILD)/$(1)/estimate.log; echo "flat timing: FAIL, no estimate for $(1)"; exit 1; }; \
	  echo placed > $(FLAT_BUILD)/$(1)/stage; \
	else echo "flat timing: FAIL, no layout of $(1) in $(BUILD)/$(1)"; exit 1; fi
endef

# Run one timing session. Arguments: script, mode, corner, output folder, partition parasitics, partition SDC,
# the hand-off folder, whose views are then read in place of the levels, and a file naming the top's
# reference register in place of the routed top's.
define flat_session
	@rm -rf $(4) && mkdir -p $(4)
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
	  FLAT_HANDOFF=$(7) PORT_NETLIST=$(FLAT_BUILD)/mxs_port/netlist.v PORT_SPEF=$(5) PORT_SDC=$(6) \
	  TOP_NETLIST=$(FLAT_BUILD)/erinome_mxs/netlist.v TOP_SPEF=$(FLAT_BUILD)/erinome_mxs/parasitics.spef \
	  CLOCK_TREE_BUILT=$$(cat $(FLAT_BUILD)/clock_tree) FLAT_REFERENCE=$(or $(8),$(FLAT_BUILD)/erinome_mxs/reference.txt) \
	  timeout $(FLAT_TIMEOUT) $(TIMER) -exit scripts/$(1).tcl > $(4)/$(1).log 2>&1; \
	  echo $$? > $(4)/$(1).status; \
	  grep -h "^flat timing: .*\(WNS\|PASS\|FAIL\|clocks\|clock \|parasitics\)" $(4)/$(1).log; true
endef

.PHONY: flat-levels flat-sessions partition-sessions flat-timing flat-timing-negative budget-table budget-table-negative

# Clocks are propagated only when both levels have their trees.
flat-levels:
	$(call flat_level,mxs_port,)
	$(call flat_level,erinome_mxs,$(abspath $(CHECK_PORT))/views/mxs_port.lef)
	@if [ "$$(cat $(FLAT_BUILD)/mxs_port/stage $(FLAT_BUILD)/erinome_mxs/stage | sort -u)" = routed ]; \
	  then echo 1; else echo 0; fi > $(FLAT_BUILD)/clock_tree

flat-sessions: flat-levels
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flat_timing,$(mode),$(corner),$(FLAT_BUILD)/$(mode)_$(corner),$(FLAT_BUILD)/mxs_port/parasitics.spef,)$(newline)))

partition-sessions: flat-levels
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,partition_ports,$(mode),$(corner),$(FLAT_BUILD)/partition/$(mode)_$(corner),$(FLAT_BUILD)/mxs_port/parasitics.spef,)$(newline)))

# A session passes only with exit 0 and its own verdict line.
flat-timing: flat-sessions
	@failed=0; for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	  log=$(FLAT_BUILD)/$$session/flat_timing.log; \
	  if [ "$$(cat $(FLAT_BUILD)/$$session/flat_timing.status)" != 0 ] || ! grep -q "^flat timing: .* PASS after" $$log; then \
	    failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL in $$failed of 4 sessions, reports in $(FLAT_BUILD)"; exit 1; fi; \
	echo "flat timing: PASS in all 4 sessions"

budget-table: flat-sessions partition-sessions
	@for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	  if [ "$$(cat $(FLAT_BUILD)/partition/$$session/partition_ports.status)" != 0 ]; then \
	    echo "budget table: FAIL, the partition session $$session ended with an error"; exit 1; fi; \
	done
	@$(PYTHON) scripts/budget_table.py --flat $(FLAT_BUILD) --partition $(FLAT_BUILD)/partition --out $(FLAT_BUILD)

# Bad inputs: a partition extraction cut off halfway, no file naming the top's reference register, and
# configuration inputs that claim the whole cycle
flat-timing-negative: flat-levels
	@mkdir -p $(FLAT_BUILD)/case
	@$(PYTHON) tests/cases/flat/truncated_spef.py $(FLAT_BUILD)/mxs_port/parasitics.spef $(FLAT_BUILD)/case/mxs_port.spef
	$(call flat_session,flat_timing,func,slow,$(FLAT_BUILD)/truncated,$(FLAT_BUILD)/case/mxs_port.spef,)
	@test "$$(cat $(FLAT_BUILD)/truncated/flat_timing.status)" != 0 || { echo "$@: FAIL, the session passed"; exit 1; }
	$(call negative_verdict,$(FLAT_BUILD)/truncated/flat_timing.log,^flat timing: FAIL. wires missing,truncated_spef.py)
	$(call flat_session,flat_timing,func,slow,$(FLAT_BUILD)/unreferenced,$(FLAT_BUILD)/mxs_port/parasitics.spef,,,$(FLAT_BUILD)/case/no_reference.txt)
	@test "$$(cat $(FLAT_BUILD)/unreferenced/flat_timing.status)" != 0 || { echo "$@: FAIL, the session passed"; exit 1; }
	$(call negative_verdict,$(FLAT_BUILD)/unreferenced/flat_timing.log,^flat timing: FAIL. no reference register,no reference file)

budget-table-negative: flat-sessions
	$(call flat_session,partition_ports,func,slow,$(FLAT_BUILD)/greedy/partition/func_slow,$(FLAT_BUILD)/mxs_port/parasitics.spef,tests/cases/budget/greedy_budget.sdc)
	@$(PYTHON) scripts/budget_table.py --flat $(FLAT_BUILD) --partition $(FLAT_BUILD)/greedy/partition \
	  --modes func --corners slow --out $(FLAT_BUILD)/greedy > $(FLAT_BUILD)/greedy/budget_table.log 2>&1; \
	  status=$$?; grep "^budget table: \(worst\|FAIL\|PASS\)" $(FLAT_BUILD)/greedy/budget_table.log; \
	  test $$status -ne 0 || { echo "$@: FAIL, the table passed"; exit 1; }
	$(call negative_verdict,$(FLAT_BUILD)/greedy/budget_table.log,^budget table: worst setup margin .* at u_port./cfg_,greedy_budget.sdc)

# Targets that sign-off does not measure: SLVT share, and the floorplan check's utilization and channels
TARGETS_BUILD := $(CHECKS_BUILD)/targets

.PHONY: targets targets-negative
targets:
	@mkdir -p $(TARGETS_BUILD)
	@$(call floorplan_check,mxs_port,$(CHECK_PORT)/6_place.def,,) > $(TARGETS_BUILD)/floorplan_mxs_port.log 2>&1; true
	@$(call floorplan_check,erinome_mxs,$(CHECK_TOP)/6_place.def,$(CHECK_PORT)/views/mxs_port.lef,) \
	  > $(TARGETS_BUILD)/floorplan_erinome_mxs.log 2>&1; true
	@line=$$(grep -h "utilization:" $(TARGETS_BUILD)/floorplan_mxs_port.log) \
	  || { echo "targets: FAIL, no utilization in the floorplan check of mxs_port"; exit 1; }; \
	  echo "targets: partition $$line"
	@line=$$(grep -h "channels:" $(TARGETS_BUILD)/floorplan_erinome_mxs.log) \
	  || { echo "targets: FAIL, no channel widths in the floorplan check of erinome_mxs"; exit 1; }; \
	  echo "targets: top $$line"
	@failed=0; \
	$(PYTHON) scripts/slvt_share.py --level mxs_port --layout $(CHECK_PORT) || failed=1; \
	$(PYTHON) scripts/slvt_share.py --level erinome_mxs --layout $(CHECK_TOP) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "targets: FAIL"; exit 1; fi; echo "targets: PASS"

targets-negative:
	@mkdir -p $(TARGETS_BUILD)
	@$(PYTHON) tests/cases/targets/slvt_swap.py $(CHECK_PORT)/6_place.def $(TARGETS_BUILD)/slvt_swap.def
	@$(PYTHON) scripts/slvt_share.py --level mxs_port --def $(TARGETS_BUILD)/slvt_swap.def \
	  > $(TARGETS_BUILD)/slvt_swap.log 2>&1; status=$$?; cat $(TARGETS_BUILD)/slvt_swap.log; \
	  test $$status -ne 0 || { echo "$@: FAIL, the share passed"; exit 1; }
	$(call negative_verdict,$(TARGETS_BUILD)/slvt_swap.log,^slvt share: mxs_port FAIL,slvt_swap.py)

# All checks and their negative cases
.PHONY: checks checks-negative
checks: xcheck scan-shift flat-timing budget-table targets macro-landings
checks-negative: xcheck-negative scan-shift-negative flat-timing-negative budget-table-negative targets-negative macro-landings-negative \
  bench-negative
