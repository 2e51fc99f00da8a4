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

# Bad input for the soft-error step of the errors run: a decoder that leaves
# one code position uncorrected must fail it
BENCH_NEGATIVE := $(TB_BUILD)/negative
BENCH_NEGATIVE_CASE := tests/cases/bench/uncorrected_position.patch

.PHONY: bench-negative
bench-negative:
	@rm -rf $(BENCH_NEGATIVE) && mkdir -p $(BENCH_NEGATIVE)/rtl
	@cp $(RTL_FILES) $(BENCH_NEGATIVE)/rtl/
	@echo "bench-negative: applying $(notdir $(BENCH_NEGATIVE_CASE)) to a copy of the RTL"
	@patch -s -p0 -d $(BENCH_NEGATIVE) < $(BENCH_NEGATIVE_CASE)
	@echo "bench-negative: building in $(BENCH_NEGATIVE), log in $(BENCH_NEGATIVE)/build.log"
	@verilator $(BENCH_VERILATOR_FLAGS) --top-module erinome_mxs_tb --Mdir $(BENCH_NEGATIVE)/obj -o ../bench \
	  $(addprefix $(BENCH_NEGATIVE)/rtl/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_NEGATIVE)/build.log 2>&1 || { grep -m 10 "%Error" $(BENCH_NEGATIVE)/build.log; exit 1; }
	@echo "bench-negative: running +test=errors, log in $(BENCH_NEGATIVE)/errors.log"
	@$(BENCH_NEGATIVE)/bench +verilator+seed+1 +test=errors +period_ns=$(BENCH_PERIOD) > $(BENCH_NEGATIVE)/errors.log 2>&1; \
	  grep -m 3 "FAIL cycle" $(BENCH_NEGATIVE)/errors.log || true
	$(call negative_verdict,$(BENCH_NEGATIVE)/errors.log,^BENCH FAIL,$(BENCH_NEGATIVE_CASE))
