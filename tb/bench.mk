# Testbench in Verilator

TB_BUILD ?= $(BUILD)/tb
BENCH_TESTS := latency workload fullrate reset errors timeout stall refused ordering config restart window
BENCH_PERIOD := 0.6667
BENCH_FILES := tb/mxs_soft_error_pkg.sv tb/mxs_reference_model.sv tb/mxs_peers.sv tb/mxs_scoreboard.sv tb/erinome_mxs_tb.sv

# The clock-gate cell model stands in for the kit's in these private runs only
BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -j 3 --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(TB_BUILD)/verilator/bench: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES)
	@echo "bench: building in $(@D), log in $(@D)/build.log"
	@mkdir -p $(@D)
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module erinome_mxs_tb --Mdir $(@D)/obj -o ../bench \
	  $(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 10 "%Error" $(@D)/build.log; exit 1; }

# Run every test as sign-off does, one after another, with verdict and time
.PHONY: bench
bench: $(TB_BUILD)/verilator/bench
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(TB_BUILD)/verilator/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + elapsed )); \
	  if grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then verdict=FAIL; failed=$$((failed + 1)); \
	  else verdict=PASS; fi; \
	  printf "bench: %-9s %s %6d ms  %s\n" $$test $$verdict $$elapsed "$$(grep -h '^FIGURE' $$log | grep -v ' cycles ' | sed 's/FIGURE //' | tr '\n' ' ')"; \
	done; \
	echo "bench: $$failed failed, $$total ms in all, logs in $(TB_BUILD)/verilator"; \
	test $$failed -eq 0

# Bad inputs, each with the test that must fail on it: a decoder that leaves
# one code position uncorrected fails the errors run, and a late pick that
# sends only one of two new arrivals fails the latency run
BENCH_NEGATIVE := $(TB_BUILD)/negative
BENCH_CASES := tests/cases/bench

# Build a patched copy of the RTL and run one test on it, which must fail with
# the expected line. Arguments: case, test, expected line (grep pattern).
define bench_negative_case
	@rm -rf $(BENCH_NEGATIVE)/$(1) && mkdir -p $(BENCH_NEGATIVE)/$(1)/rtl
	@cp $(RTL_FILES) $(BENCH_NEGATIVE)/$(1)/rtl/
	@echo "bench-negative: applying $(1).patch to a copy of the RTL"
	@patch -s -p0 -d $(BENCH_NEGATIVE)/$(1) < $(BENCH_CASES)/$(1).patch
	@echo "bench-negative: building in $(BENCH_NEGATIVE)/$(1), log in $(BENCH_NEGATIVE)/$(1)/build.log"
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module erinome_mxs_tb --Mdir $(BENCH_NEGATIVE)/$(1)/obj -o ../bench \
	  $(addprefix $(BENCH_NEGATIVE)/$(1)/rtl/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_NEGATIVE)/$(1)/build.log 2>&1 || { grep -m 10 "%Error" $(BENCH_NEGATIVE)/$(1)/build.log; exit 1; }
	@echo "bench-negative: running +test=$(2), log in $(BENCH_NEGATIVE)/$(1)/$(2).log"
	@$(BENCH_NEGATIVE)/$(1)/bench +verilator+seed+1 +test=$(2) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_NEGATIVE)/$(1)/$(2).log 2>&1; grep -m 3 "FAIL cycle" $(BENCH_NEGATIVE)/$(1)/$(2).log || true
	$(call negative_verdict,$(BENCH_NEGATIVE)/$(1)/$(2).log,$(3),$(1).patch)
endef

.PHONY: bench-negative
bench-negative:
	$(call bench_negative_case,uncorrected_position,errors,^FAIL cycle [0-9]*: port [0-7]: request .* left with a wrong flit)
	$(call bench_negative_case,single_late_pick,latency,FAIL cycle [0-9]*: latency: ports [0-7] and [0-7] together: the responses left in cycles)
